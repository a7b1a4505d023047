# Hogfish-TDEC

Hogfish-TDEC is the SCPPM turbo decoder of one receive channel of an optical ground terminal. It takes
16-ary PPM symbols for its channel off a 55-bit inbound column bus, decodes 2,518-bit frames with
12 iterations between an accumulate-PPM inner decoder and two convolutional outer decoders, and puts the
decoded words into idle slots of a 38-bit outbound column bus. Sixteen abutted copies form a row. The block
is hardened on ASAP7 at 900 MHz with eight SRAM macros.

![Placed layout: frame buffers west, window and extrinsic SRAMs north, cells coloured by scan chain, reserved M7 bands in green](doc/placed.png)

The block is **not signed off**. RTL, testbench and the flow through placement pass their checks. The first
clock tree and routing attempt did not reach a routed database, and the whole sign-off run is still to be
made (see Status).

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clock | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps setup uncertainty | +272.6 ps setup slack after placement, ideal clock | p1 placement, 885c22d |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +10.6 ps at FF after placement, ideal clock | p1 placement, 885c22d |
| throughput | at most 33,600 cycles a frame at 12 iterations | 32,348 cycles (about 70 Mbps) | sign-off bench `workload`, d589088 |
| size | about 45,000 placed cells, at most 90,000 | 54,466 placed, 55,797 synthesized (P = 1) | p1 placement, 885c22d |
| utilization | 53% at the floorplan | 53.4% at the floorplan, 53.0% placed | p1 placement, 885c22d |
| outline | about 3:2, long side east-west | 240.0 x 149.6 um (1.60) | p1 placement, 885c22d |
| SLVT share | at most 32% of cells | 13.9% | `scripts/check_slvt.tcl` on p1 placement |
| static drop | 2% per rail (block budget 1%) | 0.57% VDD, 0.55% VSS, estimate at placement with default activity and typical-only SRAM power | p1 placement, 885c22d |
| column pins | east pin at its west partner's offset, layer and width | all 93 pairs match | `make check-floorplan`, 885c22d |
| M7 reservation | one third of M7 tracks, 8 um bands at 24 um pitch | 33.3% of M7 tracks as blockages | `make check-floorplan`, 885c22d |
| scan | full scan, 8 chains | 12,697 flops in chains of 1,587 and 1,588, all flushed | `scripts/scan_flush.sh` on p1 placement |
| clock insertion | at most 350 ps, SRAM pins included; SRAM lead at least 40 ps at FF | 330.7 ps at SS; SRAM lead +1.3 to +41.6 ps at FF, a miss on 10 of 12 pins; hold -38.7 ps after repair (estimated parasitics) | p1 clock tree, 5f0bcc1 |
| timing models | Liberty at SS, TT and FF within 10 ps of the block | not built | open |
| bench | every run passes on the RTL | 8 of 8 runs | sign-off `bench`, 8fad8d5 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, 8fad8d5 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants`, 8fad8d5 |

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

## Status

Closed: specification, reference model, full RTL at P = 1 and 2, testbench, coverage and mutants,
constraints by mode, the flow through placement on the designed floorplan, and the choice of P = 1.

Open:

- The clock tree's early SRAM branch (lead at FF as low as +1.3 ps against 40) and hold after the tree
  (-38.7 ps at FF), detailed routing (19,043 markers
  after the first iteration of the first attempt), fill, GDS, and the whole sign-off run in both modes.
  `make signoff` holds the back-end stages, the sign-off command and the project's own scripts (scan flush,
  four-state run, clock insertion and SRAM lead, SLVT share, floorplan and pins, static drop against 1%).
- Hand-off views (LEF abstract with the M7 bands left open, Liberty at three corners, SPEF, netlist).
- The static drop with the workload's activity, and the Liberty check against the block.
- The block has one level, so there is no flat timing across levels to run.
