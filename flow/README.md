# Hogfish-TDEC physical flow

The block is synthesized by the ORFS flow at the slow corner and then taken through our own
OpenROAD stages to a placed and repaired database. Each stage is a plain Tcl script that reads the
previous database and writes its own under `build/flow/pN/`, where N is the value of `SUBBLOCKS`.
A stage runs again only when the hash of its inputs (scripts, settings, constraints, the previous
database) changes. All sizes, margins and layer choices are in `flow/settings.tcl`.

## Running

| target | stages | output | time at P = 1 |
| --- | --- | --- | --- |
| `make synth` | ORFS synthesis | `synth.v`, `synth_cells.txt` | 2.5 min |
| `make floorplan` | floorplan, power grid, scan flops | `floorplan.odb`, `pdn.odb`, `scan.odb` | 1.2 min |
| `make place` | global placement and chain stitching, placement repair, reports | `placed.odb`, `reports/` | 12 min |
| `make check-floorplan` | our floorplan and scan check on `placed.odb` | pass or fail | 10 s |
| `make check-floorplan-fault` | the same check on a copy with `ib_e[0]` moved by one track, which must fail | pass or fail | 20 s |
| `make early` | `signoff run --early` on `placed.odb` | `build/signoff/tdec.early` | 2 min |
| `make cts` | clock tree, clock slew repair, SRAM clock chains, scan order, repair | `cts.odb` | 5.5 min |
| `make route` | pin access, global route, repair, detailed route | `route.odb`, `reports/route/` | 77 min on 10 threads |
| `make eco` | extraction, clock slew, port register skew and hold repair on extracted parasitics, detailed routing of every net once a cell changed, extraction | `eco.odb`, `reports/eco/` | 4.5 min with nothing to repair, 69 to 73 min with a full detailed route (runs p1 final and p1 release, 10 threads) |
| `make signoff_eco` | input hold swaps, the misses of sign-off's one-corner view found and repaired, detailed routing of every net, extraction | `held.odb`, `signoff_eco.odb`, `reports/signoff_eco/` | 42 min on 14 threads with a full detailed route (run p1 release 1.2b) |
| `make final` | fill, final checks, netlist, DEF and GDS | `final.odb`, `final.v`, `final.gds` | 3 min |
| `make views` | abstract, Liberty at SS, TT and FF, SPEF, netlists, pin order, standalone SDC per mode and corner | `views/` | 10 min |
| `make check-views` | the abstract's M7 bands, east/west pins, standalone SDC, and the models against the block | pass or fail | |

`SUBBLOCKS` (1 or 2) picks the top's parameter, `THREADS` (default 8) is passed to every tool, and
`TAG` gives a trial its own build folder (for example `make place TAG=-stock ABC_AREA=0`). Times
were taken on 8 threads.

## Synthesis

Synthesis maps at the slow corner (`CORNER = WC`) with LVT first and SLVT allowed, keeps the
module hierarchy down to the clock-gate wrappers, and reads the RTL through slang. `DFFHQx4` joins
the platform's don't-use list on make's command line, because the platform overwrites the variable
and that flop has no scan twin. `flow/synth_canonicalize.tcl` maps the memories that the front end
makes of unpacked arrays right after reading, because `memory_share` would otherwise join two words
into one and name their flops after the joined word, which the comparison with the RTL cannot follow. We compared three mappings on the same RTL at P = 1:

| mapping | synthesized cells | cell area (um2) | placed cells | placed WNS at SS (ps) |
| --- | --- | --- | --- | --- |
| `-noabc`, no adder map, ABC delay script (`ABC_AREA = 1`) | 61,632 | 8,070 | 60,950 | +309 |
| `-noabc`, no adder map, `ABC_AREA = 0` | 55,797 | 7,644 | 54,466 | +273 |
| stock (adder map, `ABC_AREA = 0`) | 50,738 | 6,980 | 50,083 | +50 |

The stock mapping leaves ripple adders of `FAx1` cells in the inner SISO's branch metrics, which
set its worst path. We use the second mapping, which keeps most of the slack for the clock tree and
routing at 11% fewer cells than the first.

## Floorplan

The core is sized so that cells and macros fill 53% of it. Flops are counted at the size of their
scan twins, which replace them before placement. The die width is rounded to a whole number of
24 um band pitches, so that every copy in the row carries the same M7 bands, and the height then
follows from the area. At P = 1 this gives:

| item | value |
| --- | --- |
| cells with scan flops | 8,752 um2 |
| macros | 9,822 um2 |
| die | 240.000 x 149.580 um |
| core | 1.080 to 238.896 by 1.080 to 148.500 um |
| utilization at the floorplan | 53.4% |

The macros are placed by master and hierarchical name, flush with the core's north edge.

| instance | macro | orientation | lower left (um) |
| --- | --- | --- | --- |
| `u_fb0` | fakeram7_256x256 | MY | 1.080, 64.464 |
| `u_fb1` | fakeram7_256x256 | R0 | 62.330, 64.464 |
| `u_ws0` | fakeram7_64x256 | MY | 95.580, 101.664 |
| `u_ws1` | fakeram7_64x256 | R0 | 205.646, 101.664 |
| `u_xb0`, `u_xb1` | fakeregfile_128x64 | R0, MY | 158.878 and 167.238, 114.864 |
| `u_xb2`, `u_xb3` | fakeregfile_128x64 | R0, MY | 158.878 and 167.238, 81.264 |

The frame buffers face a 28 um load channel. `u_fb1` and `u_ws0` stand back to back, and the four
banks form two back-to-back pairs in the middle of the SISO area, which leaves 30 um to the west and
30 um to the east of them at P = 1. Every other channel is at least 14 um. Macro origins sit on a
48 nm step so that their M4 pins meet the M4 tracks. The floorplan script stops if a SISO channel
falls under 14 um or the pin band reaches the frame buffers.

## Pins

- `ib_w`, `ob_w` are on M4 at the west edge and `ib_e`, `ob_e` on M4 at the east edge, one pin
  every 0.384 um from y = 8 um up (93 pins, to about 44 um). Bit i of an east bus takes exactly the
  track of bit i of its west partner, and both pins are 0.240 by 0.024 um.
- `clk`, `rst_n`, `scan_en` and `id` are on M5 at the middle of the south edge. `scan_in[i]` and
  `scan_out[i]` sit under the strip of chain i.
- M7 carries a routing blockage of 8 um at a 24 um pitch over the full height, centred in each
  pitch (x = 8 to 16 um, 32 to 40 um and so on), which is one third of its tracks.

## Power grid

| layer | use | width (um) | spacing (um) | pitch (um) |
| --- | --- | --- | --- | --- |
| M1, M2 | rails | 0.018 | | 0.54 |
| M5 | straps, also over the SRAMs' M4 pins | 0.120 | 0.072 | 2.7 |
| M6 | straps | 0.288 | 0.096 | 2.7 |
| M7 | two pairs in each gap between bands | 0.544 | 2.0 | 24 |
| M8 | straps | 1.6 | 2.0 | 7.2 |
| M9 | straps and block pins | 1.6 | 2.0 | 7.2 |

The M6 to M7 vias use a cut pitch of 78 nm and the M8 to M9 vias 114 nm, because the default
arrays break the V6 and V8 spacing rules. We started from the platform's 5.4 um M5 and M6 pitch
with one M7 pair per gap and 12 um M8 and M9 pitch, which gave 3.6% of static drop, mostly under
the register files. Halving the M5 and M6 pitch, adding the second M7 pair and tightening M8 and M9
brought it to the values below. The estimate (`flow/ir.tcl`) feeds every M9 pin, takes the
SRAMs' budgets from the specification (2.5 mW for each frame buffer, 1.5 mW for each other SRAM)
and the cells' power from default switching activity at the slow corner.

| P | total power (mW) | worst drop, VDD | worst drop, VSS |
| --- | --- | --- | --- |
| 1 | 45.0 | 0.57% | 0.55% |
| 2 | 55.9 | 0.99% | 0.95% |

## Scan

`flow/scan.tcl` rebuilds every `DFFHQNx1` to `x3` as the `SDFHx1` to `x3` of the same Vt before
placement, with SE on `scan_en`. After global placement `flow/stitch.tcl` sorts the flops by x,
cuts them into eight strips of equal count, and runs each chain north through the west half of its
strip and back south through the east half. `scan_in[i]` drives the first SI through a buffer at
its pin, and the last QN of chain i replaces the tie cell on `scan_out[i]`. SDFH has only QN, so
each chain inverts from flop to flop.

## Placement and repair

Global placement is timing and routability driven at a target density of 0.42, with port
buffers. The 53% utilization counts the macros, so the cells fill only 34% of the rows beside them,
and a target just above that spreads them over the whole core (runs/spread-placement-and-clock-order.rst). Repair runs `repair_design`, then setup repair and hold repair over the slow and fast
corners with `constraints/flow.sdc`, in which `scan_en` is free so that shift paths get hold
buffers. The SRAM clock pins are given a lead of 40 ps for hold repair only, since the clock tree
will put them on an early branch, which keeps hold buffers off some 2,100 SRAM inputs.

## Results at placement

Timing is from `constraints/func.sdc` at SS with scan flops, clock gates, 5% OCV (10% on the SRAMs)
and 30 ps of setup uncertainty, with ideal clocks and the 40 ps SRAM clock lead.

| run | placed cells | scan flops | clock gates | SLVT | die (um) | WNS setup SS (ps) | WNS hold FF (ps) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| P = 1 | 54,466 | 12,697 | 85 | 13.9% | 240 x 149.6 | +273 | +10.6 |
| P = 2 | 89,402 | 19,611 | 97 | 10.8% | 264 x 175.0 | +268 | +6.7 |

The worst paths by unit are listed in `reports/func/setup_by_unit.txt`. With `flow.sdc` the worst
path is `scan_en` to the SE pins, which only the flow times at the functional period. It has
+80 ps at P = 1 and -1 ps at P = 2, where legalization took back the last picoseconds of repair.
At P = 2 the drop estimate sits at the 1% that the grid is sized for.

## Clock tree

`flow/cts.tcl` takes the SRAM clock pins off the clock net and builds the tree for the registers
and the 85 clock gates with SLVT buffers, clusters of 30 and clock wires estimated on M5. It then
removes the balancing delay buffers on the path to the latest register while that register lies
beyond 330 ps at SS. `flow/clock_slew.tcl` then moves every clock driver whose slowest load is
above 60 ps at SS up its size ladder, and splits a long net whose driver is already at its largest
size, but only where the registers below it stay under 340 ps with the extra stage
(runs/clock-slew.rst).

Each SRAM then gets a chain of its own: a buffer beside the tree buffer that gives the earliest
estimated arrival at its pins (arrival plus 0.33 ps per um), repeaters every 80 um, and a last
buffer at the pins, so that no long wire ends in the 25 fF pin load. The chains lead the register
mean by at least 40 ps at FF (R9 in the design review).

`flow/restitch.tcl` then rebuilds the eight chains by clock leaf, from the latest fast-corner
arrival to the earliest in 10 ps buckets, so that a shift path rarely launches earlier than it
captures. Setup and hold repair follow, with the kit's delay cells (`HB*`) allowed for hold only.

## Routing and ECO

`flow/route.tcl` runs pin access and global routing on M2 to M7 with the bands as blockages and
metal 2 at half its tracks, repairs design rules, setup and hold (15 ps margin) on global-route
parasitics, routes the changed nets again, and runs detailed routing. `make eco` extracts the routed
database in a session of its own (`flow/extract.tcl`), because extraction drops the router's patch
wires. On those parasitics `flow/eco.tcl` splits every leaf clock net whose register clock pins read
above 55 ps at SS (the far half of the pins behind a new buffer; the global router leaves leaf clock
nets on M2 and M3, where the placement estimate misjudges them by up to 19 ps), puts a buffer ahead of
each port register clocked more than 40 ps before the mean register arrival, and repairs hold below
5 ps, with 25 ps more at the registers on new clock nets, whose clock wires have no parasitics yet. New cells are
legalised with a free site on either side and every routed cell locked. When it has changed anything,
every net is routed again from its global-route guides, and hold takes 10 ps more margin for that
(both margins from the shifts measured per capture clock net in run p1 final):
routing only the nets of the new cells left metal spacing markers on M1 and M2 that the router did not
reduce (runs/hold-margin-and-eco.rst). When the router stops on a pin without access points
(DRT-1231), `flow/eco_rounds.sh` runs the session again from the routed database, at most three times. The result is extracted once more for its report.

With both corners loaded, the flow counts input budgets at FF from a register clocked about 15 ps later
than the one that sign-off picks with one corner, so it overrates the hold of input paths.
`flow/hold_inputs.tcl` therefore takes every input path under 20 ps of hold at FF on the ECO stage's
extraction and swaps its SLVT gates for the LVT cells of the same footprint and pins, which moves no wire.

Sign-off times each corner alone, so `flow/signoff_eco.tcl` first runs one session for each corner
with the functional constraints and lists what sign-off would fail or nearly fail: hold misses at
FF, SRAM clock pins that lead the register mean by less than 43 ps at FF, nets with a load over
300 ps of slew at SS, and leaf clock nets with a register clock pin over 55 ps at TT. An FF session
then moves the driver of each slow leaf clock net to the centre of its loads, so that the long wire
is on the buffered net above it on the clock layers and no stage is added; puts a buffer half way
along each slow data net; takes the second repeater out of each SRAM clock chain that leads too
little; and repairs hold at FF with 14 ps of margin, 9 ps of it for the full detailed route that
follows. The same sessions then list what is left on the extracted result.

`flow/finish.tcl` places plain fillers of each
Vt, and `make final` streams the GDS with KLayout.

## Hand-off views

`flow/views.tcl` writes the views from `final.odb`: the SPEF from the kit's extraction rules, a
netlist without physical cells for timing and one with every cell and the supply pins for LVS, the
pin order, the abstract, and for each mode and corner an SDC that stands alone, with the port budgets
written as plain numbers counted from the `clk` port. The abstract obstructs M7 only between the reserved bands,
so the top can route through the bands over every copy. Each Liberty model is written in a session
of its own with only its corner's Liberty loaded, from `constraints/views.sdc`, which has no driving
cell or load because the model keeps both in every arc. `write_timing_model` keeps only the late
clock-to-output, so each corner also gets `tdec_CORNER_early.lib` with the early clock-to-output for
min analysis.

`scripts/check_lef_bands.py` fails on any M7 shape inside a band, `scripts/check_pins_lef.py` on an
east pin away from its west partner in the abstract or the database, `scripts/check_sdc_views.py` on
a standalone SDC that sources a file, names a missing object or times a port differently from the
block's own constraints, and `scripts/check_models.tcl` on any port whose setup, hold or
clock-to-output in a model differs from the block's by more than 10 ps at SS, TT or FF.
`make check-views-fault` runs each on a copy with a planted fault, which it must reject.
