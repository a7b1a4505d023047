# Hogfish-TDEC

Hogfish-TDEC is the SCPPM turbo decoder of one receive channel of an optical ground terminal. It takes
16-ary PPM symbols for its channel off a 55-bit inbound column bus, decodes 2,518-bit frames with
12 iterations between an accumulate-PPM inner decoder and two convolutional outer decoders, and puts the
decoded words into idle slots of a 38-bit outbound column bus. Sixteen abutted copies form a row. The block
is hardened on ASAP7 at 900 MHz with eight SRAM macros.

![Routed and filled layout: frame buffers west, window and extrinsic SRAMs north, cells coloured by scan chain over the fill, reserved M7 bands in green](doc/final.png)

The block is **not signed off**. The flow rebuilds it from the RTL to a routed, filled GDS that passes
sign-off's routing, DRC, LVS and the comparison with the RTL. The closing run of the flow (run p1
closing, see below) ends in SIGNOFF OPEN: 27 checks pass, and only the clocks check is open, with
clock slew at TT on 36 register clock pins and the clock skew of one port register, each in
signoff/pending with its figure (see Status).

## Targets and results

Figures marked "sign-off" come from the whole `signoff run` on run p1 closing (recorded in
runs/signoff.csv): the build of this machine from synthesis to GDS on 10 threads, with the flow of commit 09879de (RTL of
commit 0d13d4e). Paths through the SRAMs rest on their typical-only timing views, and power and drop on
the specification's SRAM budgets, so those figures are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +75.1 ps in func at SS, +243.6 at TT, +316.5 at FF | sign-off, p1 closing, 09879de |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +16.2 ps at SS, +11.6 at TT, +2.3 at FF | sign-off, p1 closing, 09879de |
| scan shift | 100 MHz | +7,497 ps setup at SS; hold as in func | sign-off, p1 closing, 09879de |
| throughput | at most 33,600 cycles a frame at 12 iterations | 32,348 cycles (about 70 Mbps) | sign-off bench `workload`, p1 closing, 09879de |
| size | about 45,000 placed cells, at most 90,000 | 55,622 synthesized, 59,516 after routing without taps and fill | sign-off, p1 closing, 09879de |
| utilization | 53% at the floorplan | 54.8% routed (cells and macros over the core) | sign-off, p1 closing, 09879de |
| outline | about 3:2, long side east-west | 240.0 x 149.6 um (1.60), 35,899 um2 against the frozen 35,904 | sign-off, p1 closing, 09879de |
| static drop | 2% per rail (block budget 1%) | 0.54% at 65.1 mW, estimate | sign-off `ir`, p1 closing, 09879de |
| column pins | east pin at its west partner's offset, layer and width | all 93 pairs match in the abstract and the database | `scripts/check_pins_lef.py`, p1 closing, 09879de |
| M7 reservation | one third of M7 tracks, 8 um bands at 24 um pitch | the abstract leaves all 10 bands open | `scripts/check_lef_bands.py`, p1 closing, 09879de |
| clock slew | sign-off limit 60 ps at TT | 75.0 ps on 36 of 12,697 register clock pins (open) | sign-off `clocks`, p1 closing, 09879de |
| port register skew | within 5% of the period of the mean arrival | 59.6 ps on 1 of 207 port registers, limit 55.6 (open) | sign-off `clocks`, p1 closing, 09879de |
| routing | clean in DRC and LVS | router 0 markers; sign-off routing, DRC (72 of 360 windows) and LVS pass | sign-off, p1 closing, 09879de |
| RTL comparison | the final netlist equals the RTL | 6 of 6 items, every register proved | sign-off `rtl`, p1 closing, 09879de |
| timing models | Liberty at SS, TT and FF within 10 ps of the block | within 0.30 ps on every port at every corner | `scripts/check_models.tcl`, p1 closing, 09879de |
| standalone SDC | the hand-off SDCs stand alone | 6 files load without warnings, port slacks within 0.002 ps of the block's | `scripts/check_sdc_views.py`, p1 closing, 09879de |
| bench | every run passes on the RTL and netlists | 11 of 11 bench items, 16 of 16 gate-level items | sign-off `bench`, `gatesim`, p1 closing, 09879de |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, p1 closing, 09879de |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants`, p1 closing, 09879de |

The project's own scripts on the same database (scan flush, four-state run, clock insertion and SRAM
lead, SLVT share, floorplan, drop budget) are in runs/closing-run.rst with their results.

At P = 2 the decoder would take 17,253 cycles a frame (1.88 times P = 1), and a full row would then be
bound by the inbound bus to one frame per 20,160 cycles a copy, about 112 Mbps each. P = 2 was built and
simulated for these figures only (run p2, commit 885c22d, runs/mapping-and-size.rst).

## Test command

    make test

It runs the reference model's self-test and vector check, the sign-off command on the testbench with
coverage and mutants, the four-state reset simulation, the flow from synthesis through placement, the
floorplan and scan check, the SLVT share, the scan flush of every chain, each of the project's own checks
on a deliberately bad input, and `signoff run --early` on the placed database. It ends with
`N passed, N failed`. CI runs `.ci/run`, which installs what the checks need and calls it. A dry run of
`.ci/run` on a clean clone of commit bf20f9f with an empty HOME and 4 threads passed 13 of 13 checks in
21 minutes.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off. The project does not copy, wrap or
  test its checks.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default /opt/orfs/flow), OpenROAD and its
  OpenSTA (`sta`), Yosys with the slang front end, and KLayout.
- Verilator 5 and Icarus Verilog 13.
- Python 3.11 with numpy (`model/requirements.txt`).

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification, interface, design review, verification notes |
| rtl/ | the RTL, one module per file, and models of the two macros whose kit model is wrong |
| model/ | bit-exact reference model, channel, vector generator and error-rate script |
| tb/, tests/ | testbench, generated test frames, four-state and scan simulations, landing checks |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | synthesis settings and the project's OpenROAD stages (flow/README.md) |
| scripts/ | the project's own checks: floorplan and pins, scan flush, SLVT share, clock insertion |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | the table of runs and a record of each run that decided something |

## Sign-off

    make signoff

rebuilds the block from a clean checkout to GDS, writes and checks the hand-off views, runs
`signoff run signoff/tdec.toml` in both modes at SS, TT and FF, and then the project's own scripts
(`scripts/signoff_own.sh`): scan flush of every chain on the final netlist, the four-state reset run,
clock insertion and SRAM lead on the routed database, SLVT share, floorplan and pins, and the static
drop against the block's 1% budget. Its stage times in run p1 closing (flow of commit 09879de) add up to about two and a half
hours on 10 threads (route stage 77 min, detailed routing 60 min at 29.6 GB), so it stays out of CI. The block has one level, so there is no flat timing across levels to run.

## Status

Closed: specification, reference model, full RTL (runs/rtl-freeze.rst, with the one later change in
runs/rtl-comparison.rst), testbench, coverage and mutants, constraints by mode, the flow to a routed
and filled GDS, the hand-off views with standalone SDC and their checks, integration notes
(doc/integration.rst), and the project's own scripts on the routed block.

Fixed in run p1 closing (flow of commit 09879de), against the first routed block (run p1 route, commit
e959e53):

- The comparison with the RTL passes. Synthesis had joined pairs of path-metric words and named their
  flops after the joined word, and two interleaver registers held constant bits (runs/rtl-comparison.rst).
- Hold passes at every corner (+2.3 ps at FF), with a 15 ps margin at global route measured against
  extraction (runs/hold-margin-and-eco.rst).
- Detailed routing took 60 min against 2 h 34 min, with metal 2 kept at half its tracks in global
  routing (runs/detailed-route-time.rst).

Open, each with its figure in signoff/pending:

- Clock slew reaches 75.0 ps at TT in run p1 closing against 60 ps on 36 register clock pins (98 pins
  at 99.2 ps in run p1 route). The clock-tree stage repairs to 60 ps at SS on placement parasitics, and
  global-route parasitics read the same nets at up to 118 ps (runs/clock-slew.rst).
- In run p1 closing one port register is clocked 59.6 ps before the mean register arrival at SS,
  against 55.6 ps. It is new with the slew repair.
- The ECO stage on the routed database found nothing to repair in run p1 closing. Two trials with real
  work on a copy (6 hold buffers) stopped in the router with DRT-1231 on the same pin of an untouched
  net, so a working incremental route is not shown yet (runs/hold-margin-and-eco.rst).
