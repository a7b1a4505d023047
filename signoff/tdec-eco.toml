include = "signoff/tdec.limits.toml"
design = "build/eco/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# IMPLEMENTATION
# The ECO database, compared with the synthesis of the patched copy.
[files]
synth = "build/eco/src/build/flow/p1/synth.v"
odb = "build/flow/p1-eco/final.odb"
gds = "build/flow/p1-eco/final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 8 chains after placement; scan_out is tied low in the RTL"

# START OF THE ECO
[frozen]
start = "build/flow/p1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 database"
