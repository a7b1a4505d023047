# Hogfish-TDEC

Hogfish-TDEC is the SCPPM turbo decoder of one receive channel of an optical ground terminal. It takes
16-ary PPM symbols for its channel off a 55-bit inbound column bus, decodes 2,518-bit frames with
12 iterations between an accumulate-PPM inner decoder and two convolutional outer decoders, and puts the
decoded words into idle slots of a 38-bit outbound column bus. Sixteen abutted copies form a row. The block
is hardened on ASAP7 at 900 MHz with eight SRAM macros.

![Routed and filled layout: frame buffers west, window and extrinsic SRAMs north, cells coloured by scan chain over the fill, reserved M7 bands in green](doc/final.png)

The block is **not signed off**. The RTL is frozen (runs/rtl-freeze.rst), and the flow reaches a routed,
filled database and its GDS that pass sign-off's routing, DRC and LVS. The whole sign-off run and the
project's own scripts have been run on it. Three checks stay open (a 0.6 ps hold miss, clock slew on 98
register clock pins, and the netlist's comparison with the RTL), each in signoff/pending with its figure
(see Status).

## Targets and results

Figures marked "sign-off" come from the whole `signoff run` on run p1 route (flow of commit e959e53).
Paths through the SRAMs rest on their typical-only timing views, and power and drop on the
specification's SRAM budgets, so those figures are estimates.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +151.2 ps in func at SS, +273.0 at TT, +339.0 at FF | sign-off, p1 route, e959e53 |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +5.3 ps at SS; -0.6 ps at FF on one scan path of 26,624 endpoints (open) | sign-off, p1 route, e959e53 |
| scan shift | 100 MHz | +7,540 ps setup at SS; hold as in func | sign-off, p1 route, e959e53 |
| throughput | at most 33,600 cycles a frame at 12 iterations | 32,348 cycles (about 70 Mbps) | sign-off bench `workload`, d589088 |
| size | about 45,000 placed cells, at most 90,000 | 55,797 synthesized, 57,837 after routing without taps and fill | p1 route, e959e53 |
| utilization | 53% at the floorplan | 53.4% at the floorplan, 53.1% placed, 54.3% routed | p1 route, e959e53 |
| outline | about 3:2, long side east-west | 240.0 x 149.6 um (1.60) | p1 route, e959e53 |
| SLVT share | at most 32% of cells | 13.8% at placement | `scripts/check_slvt.tcl`, p1 route |
| static drop | 2% per rail (block budget 1%) | 0.54% VDD, 0.51% VSS at 65.2 mW, estimate | sign-off `ir`, p1 route |
| column pins | east pin at its west partner's offset, layer and width | all 93 pairs match | `scripts/check_floorplan.tcl` on final.odb |
| M7 reservation | one third of M7 tracks, 8 um bands at 24 um pitch | 33.3% as blockages; the abstract leaves all 10 bands open | `check_floorplan.tcl`, `check_lef_bands.py` |
| scan | full scan, 8 chains | 12,697 flops in chains of 1,587 and 1,588, all flushed on the final netlist | `scripts/scan_flush.sh` on final.odb |
| clock insertion | at most 350 ps, SRAM pins included | 337.5 ps at SS, skew 132.0 ps at SS and 88.7 ps at FF | `scripts/check_clock.tcl` on final.odb, own extraction |
| SRAM clock lead | at least 40 ps at FF | +48.7 to +73.5 ps at FF | `scripts/check_clock.tcl` on final.odb |
| clock slew | sign-off limit 60 ps | 99.2 ps at TT on 98 of 12,697 register clock pins (open) | sign-off `clocks`, p1 route |
| routing | clean in DRC and LVS | router 0 markers; sign-off routing, DRC (72 of 360 windows) and LVS find nothing beyond the rules that stock blocks break | sign-off `routing`, `drc`, `lvs`, p1 route |
| timing models | Liberty at SS, TT and FF within 10 ps of the block | within 0.42 ps on every port at every corner | `scripts/check_models.tcl` on final.odb |
| bench | every run passes on the RTL and netlists | 8 of 8 runs on the RTL, 16 of 16 gate-level items | sign-off `bench`, `gatesim`, p1 route |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, p1 route |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants`, p1 route |

At P = 2 the decoder would take 17,253 cycles a frame (1.88 times P = 1), and a full row would then be
bound by the inbound bus to one frame per 20,160 cycles a copy, about 112 Mbps each. P = 2 was built and
simulated for these figures only (runs/mapping-and-size.rst).

## Test command

    make test

It runs the reference model's self-test and vector check, the sign-off command on the testbench with
coverage and mutants, the four-state reset simulation, the flow from synthesis through placement, the
floorplan and scan check, the SLVT share, the scan flush of every chain, each of the project's own checks
on a deliberately bad input, and `signoff run --early` on the placed database. It ends with
`N passed, N failed`. CI runs `.ci/run`, which installs what the checks need and calls it. On 8 threads it
takes about 35 minutes.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off. The project does not copy, wrap or
  test its checks.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default /opt/orfs/flow), OpenROAD, Yosys with
  the slang front end, and KLayout.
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
drop against the block's 1% budget. It takes about four hours on 8 threads, most of it in detailed
routing, so it stays out of CI. The block has one level, so there is no flat timing across levels to
run.

## Status

Closed: specification, reference model, full RTL (frozen at d589088, runs/rtl-freeze.rst), testbench,
coverage and mutants, constraints by mode, the flow to a routed and filled GDS, the hand-off views and
their checks, and the project's own scripts on the routed block.

Open, each with its figure in signoff/pending:

- Hold at FF misses by 0.6 ps on one scan path. The ECO stage that would add its buffer broke the
  routing in its incremental route (runs/first-routed-block.rst) and now only reports.
- Clock slew reaches 99.2 ps at TT against 60 ps on 98 register clock pins behind the extrinsic banks'
  clock gates.
- The comparison of the final netlist with the RTL finds 184 registers whose next states differ and 57
  undecided, while the final netlist is proved equal to the synthesized one and passes every
  gate-level bench run.
- A stronger clock tree (BUFx8 to BUFx16f, isolated SRAM chains) was tried on the clock-tree stage
  only; it keeps 11.7 ps more of the insertion budget.
