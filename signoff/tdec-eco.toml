include = "signoff/tdec.limits.toml"
# A name of its own, which the pending list cannot take for a variant of tdec.
name = "tdec_eco"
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
except = ["u_output._1738_", "u_output._1739_", "u_output._1745_", "u_output._1746_", "u_output._1747_",
  "u_output.hold8273", "u_output.hold8294", "u_output.hold8398"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 database; the excepted cells are the released input logic of u_output/word_data[31:22] and its hold cells, left without a load by the patch and removed"

# ECO TARGETS, derived in the release 1.1 run record from the patch's synthesis
[[goal]]
figure = "cells_added"
max = 406

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 1100
