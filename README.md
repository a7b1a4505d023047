# Hogfish-TDEC

Hogfish-TDEC is the SCPPM turbo decoder of one receive channel of an optical ground terminal. It takes
16-ary PPM symbols for its channel off a 55-bit inbound column bus, decodes 2,518-bit frames with
12 iterations between an accumulate-PPM inner decoder and two convolutional outer decoders, and puts the
decoded words into idle slots of a 38-bit outbound column bus. Sixteen abutted copies form a row. The block
is hardened on ASAP7 at 900 MHz with eight SRAM macros.

![Routed and filled layout: frame buffers west, window and extrinsic SRAMs north, cells coloured by scan chain over the fill, reserved M7 bands in green](doc/final.png)

The block is **not signed off**. The flow rebuilds it from the RTL to a routed, filled GDS that passes
sign-off's routing, DRC, LVS, clocks and the comparison with the RTL. The last whole run of the flow
(run p1 final, see below) ends in SIGNOFF OPEN: 26 checks pass, and only the slack check is open, with
-1.4 ps of hold at FF on one scan path, listed in signoff/pending with its figure (see Status). Release
1.0 waits for that path.

## Targets and results

Figures marked "sign-off" come from the whole `signoff run --record` on run p1 final (recorded in
runs/signoff.csv): this session's rebuild from a clean clone on 10 threads, with the flow of commit
7059da5 (RTL of commit 0d13d4e, runs/final-run.rst). Paths through the SRAMs rest on their
typical-only timing views, and power and drop on the specification's SRAM budgets, so those figures
are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +92.3 ps in func at SS, +244.0 at TT, +316.4 at FF | sign-off, p1 final, 7059da5 |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +16.6 ps at SS, +6.9 at TT, -1.4 at FF on 1 of 26,624 endpoints (open) | sign-off, p1 final, 7059da5 |
| scan shift | 100 MHz | +7,497.7 ps setup at SS; hold as in func | sign-off, p1 final, 7059da5 |
| throughput | at most 33,600 cycles a frame at 12 iterations | 32,348 cycles (about 70 Mbps) | sign-off bench `workload`, p1 final, 7059da5 |
| size | about 45,000 placed cells, at most 90,000 | 55,622 synthesized, 59,677 after routing without taps and fill | sign-off, p1 final, 7059da5 |
| utilization | 53% at the floorplan | 54.8% routed (cells and macros over the core) | sign-off, p1 final, 7059da5 |
| outline | about 3:2, long side east-west | 240.0 x 149.6 um (1.60), 35,899 um2 against the frozen 35,904 | sign-off, p1 final, 7059da5 |
| static drop | 2% per rail (block budget 1%) | 0.54% at 65.3 mW, estimate | sign-off `ir`, p1 final, 7059da5 |
| clock insertion | at most 350 ps | 335.5 ps at SS, 262.9 at TT, 223.5 at FF; SRAM lead +47.3 to +75.4 ps at FF (at least 40) | `scripts/check_clock.tcl`, p1 final, 7059da5 |
| column pins | east pin at its west partner's offset, layer and width | all 93 pairs match in the abstract and the database | `scripts/check_pins_lef.py`, p1 final, 7059da5 |
| M7 reservation | one third of M7 tracks, 8 um bands at 24 um pitch | the abstract leaves all 10 bands open | `scripts/check_lef_bands.py`, p1 final, 7059da5 |
| clock slew | sign-off limit 60 ps at TT | 50.0 ps, no register clock pin over | sign-off `clocks`, p1 final, 7059da5 |
| port register skew | within 5% of the period of the mean arrival | 42.1 ps at SS, limit 55.6 | sign-off `clocks`, p1 final, 7059da5 |
| abutment hold | hold met between abutted copies | +113.2 ps at FF and +232.8 at SS with both copies clocked together, the skew the top may allow | `scripts/abutment_hold.tcl`, p1 final, 7059da5 |
| routing | clean in DRC and LVS | router 0 markers; sign-off routing, DRC (72 of 360 windows) and LVS pass | sign-off, p1 final, 7059da5 |
| RTL comparison | the final netlist equals the RTL | 6 of 6 items, every register proved | sign-off `rtl`, p1 final, 7059da5 |
| timing models | Liberty at SS, TT and FF within 10 ps of the block | within 0.30 ps on every port at every corner | `scripts/check_models.tcl`, p1 final, 7059da5 |
| standalone SDC | the hand-off SDCs stand alone | 6 files load without warnings, port slacks within 0.002 ps of the block's | `scripts/check_sdc_views.py`, p1 final, 7059da5 |
| bench | every run passes on the RTL and netlists | 11 of 11 bench items, 16 of 16 gate-level items | sign-off `bench`, `gatesim`, p1 final, 7059da5 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, p1 final, 7059da5 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants`, p1 final, 7059da5 |

The project's own scripts on the same database (scan flush, four-state run, clock insertion and SRAM
lead, SLVT share, floorplan, drop budget) are in runs/final-run.rst with their results.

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
`.ci/run` on a clean clone of commit 113ba86 with an empty HOME and 4 threads passed 13 of 13 checks in
23 minutes.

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
drop against the block's 1% budget. The view checks run beside the sign-off run. Its stage times in run p1 final
(flow of commit 7059da5) add up to about three and a half hours on 10 threads (route stage 80 min, ECO stage
69 min with a full detailed route), so it stays out of CI. The block has one level, so there is no flat timing
across levels to run; `scripts/abutment_hold.tcl` times two abutted copies flat for the hold margin between them.

## Status

Closed: specification, reference model, full RTL (runs/rtl-freeze.rst, with the one later change in
runs/rtl-comparison.rst), testbench, coverage and mutants, constraints by mode, the flow to a routed
and filled GDS, the hand-off views with standalone SDC and their checks, integration notes
(doc/integration.rst), and the project's own scripts on the routed block.

Fixed in run p1 final (flow of commit 7059da5), against run p1 closing (flow of commit 09879de):

- Clock slew is 50.0 ps at TT against 60 ps (75.0 ps on 36 pins before). The leaf clock nets route on
  M2 and M3, which the placement estimate misjudged by up to 19 ps, so the ECO stage now splits leaf
  nets above 55 ps at SS on the extracted parasitics of the routed block (runs/clock-slew.rst).
- Port register skew is 42.1 ps at SS against 55.6 ps (59.6 ps before): the same stage puts a buffer
  ahead of port registers clocked more than 40 ps before the mean.
- The ECO stage has real work and routes it to 0 markers. Routing only the changed nets did not
  converge (729 markers after two iterations), so the stage routes every net again once it has
  changed cells (runs/hold-margin-and-eco.rst).

Open, with its figure in signoff/pending:

- Hold misses by 1.4 ps at FF on one scan path (g_outer[0].u_siso/fwd_gamma[24] to fwd_gamma[25]/SI),
  in func and shift mode. The ECO stage's full detailed route moved single endpoints by up to 22.1 ps,
  more than the 5 ps of extra margin that it allowed for (runs/final-run.rst). No run after it has
  repaired that path.
