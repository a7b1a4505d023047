# Hogfish-TDEC

Hogfish-TDEC is the SCPPM turbo decoder of one receive channel of an optical ground terminal. It takes
16-ary PPM symbols for its channel off a 55-bit inbound column bus, decodes 2,518-bit frames with
12 iterations between an accumulate-PPM inner decoder and two convolutional outer decoders, and puts the
decoded words into idle slots of a 38-bit outbound column bus. Sixteen abutted copies form a row. The block
is hardened on ASAP7 at 900 MHz with eight SRAM macros.

![Routed and filled layout of release 1.0 (run p1 release, commit deca53c): frame buffers west, window and extrinsic SRAMs north, cells coloured by scan chain over the fill, reserved M7 bands in green](doc/final.png)

Release 1.0 is **signed off**: it is the block of run p1 release, built by `make signoff` at commit
deca53c, which ended in SIGNOFF PASS with 29 checks passed, the project's own scripts 6 of 6 and every
view check passing. Release 1.1, which adds a frame status to the last word of every frame as a
functional ECO on that database, is **not signed off** yet (see Release 1.1).

## Targets and results

Figures marked "sign-off" come from the sign-off run inside `make signoff` of run p1 release (commit
deca53c, RTL of commit 0d13d4e, 10 threads, runs/release-1.0.rst) and are recorded in runs/signoff.csv;
the others from the project's own scripts and view checks in the same run. Paths through the SRAMs
rest on their typical-only timing views, and power and drop on the specification's SRAM budgets, so
those figures are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +75.0 ps in func at SS, +242.7 at TT, +316.4 at FF | sign-off, p1 release, deca53c |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +17.6 ps at SS, +18.1 at TT, +1.4 at FF (input path from `id[0]`) | sign-off, p1 release, deca53c |
| scan shift | 100 MHz | +7,496.5 ps setup at SS; hold as in func | sign-off, p1 release, deca53c |
| throughput | at most 33,600 cycles a frame at 12 iterations | 32,348 cycles (about 70 Mbps) | sign-off bench `workload`, p1 release, deca53c |
| size | about 45,000 placed cells, at most 90,000 | 55,622 synthesized, 60,986 after routing without taps and fill | sign-off, p1 release, deca53c |
| utilization | 53% at the floorplan | 55.2% routed (cells and macros over the core) | sign-off, p1 release, deca53c |
| outline | about 3:2, long side east-west | 240.0 x 149.6 um (1.60), 35,899 um2 against the frozen 35,904 | sign-off, p1 release, deca53c |
| static drop | 2% per rail (block budget 1%) | 0.54% VDD, 0.50% VSS at 65.4 mW, estimate | sign-off `ir`, p1 release, deca53c |
| clock insertion | at most 350 ps | 333.7 ps at SS, 259.8 at TT, 221.8 at FF; SRAM lead +46.9 to +75.2 ps at FF (at least 40), estimate | `scripts/check_clock.tcl`, p1 release, deca53c |
| column pins | east pin at its west partner's offset, layer and width | all 93 pairs match in the abstract and the database | `scripts/check_pins_lef.py`, p1 release, deca53c |
| M7 reservation | one third of M7 tracks, 8 um bands at 24 um pitch | the abstract leaves all 10 bands open | `scripts/check_lef_bands.py`, p1 release, deca53c |
| clock slew | sign-off limit 60 ps at TT | 51.6 ps, no register clock pin over | sign-off `clocks`, p1 release, deca53c |
| port register skew | within 5% of the period of the mean arrival | 41.6 ps at SS, 35.4 at TT, 37.1 at FF, limit 55.6 | sign-off `clocks`, p1 release, deca53c |
| abutment hold | hold met between abutted copies | +124.4 ps at FF and +258.8 at SS with both copies clocked together, the skew the top may allow | `scripts/abutment_hold.tcl`, p1 release, deca53c |
| routing | clean in DRC and LVS | router 0 markers; sign-off routing, DRC (72 of 360 windows) and LVS pass | sign-off, p1 release, deca53c |
| RTL comparison | the final netlist equals the RTL | 6 of 6 items, every register proved | sign-off `rtl`, p1 release, deca53c |
| timing models | Liberty at SS, TT and FF within 10 ps of the block | within 0.30 ps on every port at every corner | `scripts/check_models.tcl`, p1 release, deca53c |
| standalone SDC | the hand-off SDCs stand alone | 6 files load without warnings, port slacks within 0.001 ps of the block's | `scripts/check_sdc_views.py`, p1 release, deca53c |
| bench | every run passes on the RTL and netlists | 11 of 11 bench items, 16 of 16 gate-level items | sign-off `bench`, `gatesim`, p1 release, deca53c |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, p1 release, deca53c |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants`, p1 release, deca53c |

The project's own scripts on the same database (scan flush, four-state run, clock insertion and SRAM
lead, SLVT share, floorplan, drop budget) are in runs/release-1.0.rst with their results.

At P = 2 the decoder would take 17,253 cycles a frame (1.88 times P = 1), and a full row would then be
bound by the inbound bus to one frame per 20,160 cycles a copy, about 112 Mbps each. P = 2 was built and
simulated for these figures only (run p2, commit 885c22d, runs/mapping-and-size.rst).

## Test command

    make test

It runs the reference model's self-test and vector check, the sign-off command on the testbench with
coverage and mutants, the same model checks and `signoff run signoff/tdec-eco.toml --only
lock,design,bench` on the patched copy of release 1.1, the four-state reset simulation, the flow from
synthesis through placement, the floorplan and scan check, the SLVT share, the scan flush of every
chain, the hold-shift classing, each of the project's own checks on a deliberately bad input, and
`signoff run --early` on the placed database. It ends with `N passed, N failed`. CI runs `.ci/run`,
which installs what the checks need and calls it. A dry run of `.ci/run` on a clean clone of commit
5537edf with an empty HOME and 4 threads passed 19 of 19 checks in 21 minutes, beside an ECO run.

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
| eco/ | release 1.1: the patch to the frozen sources, the ECO scripts on the release 1.0 database, their make rules |
| rtl/ | the RTL, one module per file, and models of the two macros whose kit model is wrong |
| model/ | bit-exact reference model, channel, vector generator and error-rate script |
| tb/, tests/ | testbench, generated test frames, four-state and scan simulations, landing checks |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | synthesis settings and the project's OpenROAD stages (flow/README.md) |
| scripts/ | the project's own checks: floorplan and pins, scan flush, SLVT share, clock insertion |
| signoff/ | sign-off configurations (tdec.toml for release 1.0, tdec-eco.toml for release 1.1) and the locked limits |
| runs/ | the table of runs and a record of each run that decided something |

## Sign-off

    make signoff

rebuilds the block from a clean checkout to GDS, writes and checks the hand-off views, runs
`signoff run signoff/tdec.toml` in both modes at SS, TT and FF, and then the project's own scripts
(`scripts/signoff_own.sh`): scan flush of every chain on the final netlist, the four-state reset run,
clock insertion and SRAM lead on the routed database, SLVT share, floorplan and pins, and the static
drop against the block's 1% budget. The view checks run beside the sign-off run. Beside release 1.0's
sign-off it builds release 1.1 on the release 1.0 database and runs the same for it with
`signoff/tdec-eco.toml`, the own scripts in the patched copy. Stages are rebuilt when the content of
their inputs changes. It takes hours, so it stays out of CI:

- Release 1.0 from an empty build folder: 5 h 48 min wall on 10 threads on this kind of machine
  (`make signoff THREADS=10` on a clean clone of commit f94e997; route stage 2 h 27 min, ECO stage with
  its full detailed route 2 h 8 min, peak memory 30.7 GB). Earlier runs took 80 min for the route stage
  (run p1 final, 5dbb4b8) and 73 min for the ECO stage (run p1 release, deca53c).
- Release 1.0 with its stages kept by their content hashes: 33 min for `make signoff-release
  THREADS=7` (the sign-off run, the view checks and the own scripts) at commit e8ffab0, beside other
  work.
- Release 1.1 on a kept release 1.0 database: the ECO stage's edit session took 62 min on 12 threads
  with its full detailed route (run p1 eco full, commit defeaa1; runs/release-1.1.rst), then fill,
  GDS, views and its own sign-off run.

So a run from an empty build folder does not fit in six hours, and the release runs keep the release
1.0 stages of an earlier empty-folder rebuild by their content hashes. The block has one level, so there is no flat timing across levels to run;
`scripts/abutment_hold.tcl` times two abutted copies flat for the hold margin between them.

## Release 1.0

Release 1.0 is the block of run p1 release, `make signoff THREADS=10` on a clean clone at commit
deca53c (RTL of commit 0d13d4e). The stages up to routing came from the rebuild of run p1 final on an
empty build folder (commit 5dbb4b8), kept by their content hashes since their inputs are unchanged;
the run built the ECO stage onward. A later rebuild to routing from an empty build folder at commit
5211e50 gave a byte-identical routed database. Nothing that builds the design has changed after deca53c. The
record is runs/release-1.0.rst.

- Signed off: SIGNOFF PASS, 29 checks passed (not applicable, with the command's reasons: frozen,
  antenna, rebuilt, levels, faults); `signoff run signoff/tdec.toml --release` on the same database
  also ended in SIGNOFF PASS, 29 passed. The project's own scripts 6 of 6 and every view check with its fault test pass.
- Open: nothing in signoff/pending. Figures on SRAM paths, SRAM clock pins, power and drop are
  estimates (typical-only SRAM views, SRAM power from the specification's budgets). The smallest
  margin is +1.4 ps of hold at FF on the input path from `id[0]` (sign-off, run p1 release, deca53c),
  which the project's own extraction of the same database timed at +16.2 ps: with two corners loaded, the flow counts input budgets from a register clocked
  14.8 ps later at FF than the one that sign-off picks with one corner (runs/release-1.0.rst).
- Hand-off set: `make final` builds the GDS (build/flow/p1/final.gds) and `make views` the rest into
  build/flow/p1/views, from the final database: LEF abstract, netlists for timing and for LVS, SPEF, Liberty at SS, TT and FF, standalone SDC for `func`
  and `shift` at each corner, and the pin order; `make check-views check-views-fault` checks them.
  doc/integration.rst is the chip team's guide to them. No view is committed.
- The table of targets against results above is from this run. `make signoff-release THREADS=7` on
  a clean clone at commit e8ffab0, on the same kept database, ended in SIGNOFF PASS again with 29
  passed, every view check and own script passing and the same figures (runs/release-1.1.rst).

## Release 1.1

Release 1.1 adds the frame status to the last word of every frame (interface specification, Frame
status): the iteration count in bits 25:22 and the number of discarded frames in bits 31:26. It is a
functional ECO on the release 1.0 database, built by `make signoff` after release 1.0 (eco/, runs/release-1.1.rst).

- The frozen RTL, constraints and flow scripts are unchanged, and `make signoff` still rebuilds and
  signs off release 1.0 first.
- `eco/frame-status.patch` holds every change to the RTL, the model, the testbench and the generated
  cases. `make eco-copy` applies it to a copy in build/eco/src, and the copy's own Makefile synthesizes
  it with the frozen settings.
- `make eco TAG=-eco` copies the fan-in cones of the 36 new registers and of the 10 released registers
  that read them from that synthesis into the release 1.0 final database, removes the gates left without
  a load, places, clocks, stitches and repairs only the new cells, and routes every net again. `make
  eco-final views TAG=-eco` swaps six gates on the input paths from `id[0]` for their LVT twins (same
  footprint, no wire moved) to keep their hold margin, and writes the GDS and the hand-off views of
  release 1.1 into build/flow/p1-eco.
- `signoff/tdec-eco.toml` includes the same locked limits, takes its design from the copy, compares the
  ECO netlist with the patched RTL and its synthesis, and freezes ports, pins, pin order, outline,
  placement and the supply grid on M8 and M9 against the release 1.0 database.

Status of release 1.1 (runs/release-1.1.rst): **not signed off**.

- Function: on the patched copy, `signoff run signoff/tdec-eco.toml --only lock,design,bench` passes
  (15 of 15 bench items, 12 runs, 32,348 cycles a frame as in release 1.0; CI dry run of commit
  5537edf); the bench fails all 12 runs on the frozen RTL, only on word 78 (working copy of the patch, before it
  was committed in 452e377; doc/verification.rst).
- Run p1 eco full (ECO stage at commit defeaa1, every net routed again from its guides, 0 router
  markers): its sign-off with the ECO configuration passed 26 checks, among them equiv and rtl with
  every register proved, gate-level runs 24 of 24, DRC, LVS and routing, and failed on hold (-24.3 ps
  at FF on 13 new scan links), clock slew (92.8 ps at TT on 12 clock pins of new flops), frozen (the
  8 removed cells, now excepted) and record (no row yet). Figures: setup +80.5 ps at SS, cells added
  296, removed 8, moved 0, nets routed again 25,437. With the exceptions in place, a run of frozen,
  bench, placement, size and goals on the same database (commit 2ae2f89) passes frozen and fails only
  the `nets_rerouted` goal. Picture of this database: runs/release-1.1.png.
- Open, in signoff/pending: the hold of the new scan links and the clock slew of the new flops (the
  script now clocks each new flop from the leaf of the chain flop that it precedes and places it beside
  that flop, not yet run to sign-off), the record, and incremental routing: two attempts at routing
  only the changed nets left markers (1,498 in run p1 eco attempt 1 and 654 in run p1 eco attempt 2,
  working trees before defeaa1), so the stage routes every net again and the `nets_rerouted` goal of
  1,100 fails.
- The own scripts, run one by one on the same database (run p1 eco full, defeaa1), pass: scan flush of 8 chains (five of 1,592,
  three of 1,591), floorplan and chains, clock insertion 333.5 ps at SS with SRAM lead +47.1 to
  +75.5 ps at FF (estimate), SLVT 12.7%, drop 0.54% (estimate).
- Not run yet: `make signoff` through release 1.1, `--record` and `--release` on the ECO configuration,
  and the release 1.1 hand-off views and their checks.
- Power: the sign-off figure counts the SRAMs twice (kit models plus the specification's budgets).
  Under the specification's assumption a copy draws 35.2 mW in release 1.0 (run p1 release) and about
  35.3 mW in release 1.1 (run p1 eco full), about 0.56 W a row; estimates. doc/integration.rst.

## Status

Closed: specification, reference model, full RTL (runs/rtl-freeze.rst, with the one later change in
runs/rtl-comparison.rst), testbench, coverage and mutants, constraints by mode, the flow to a routed
and filled GDS, the hand-off views with standalone SDC and their checks, integration notes
(doc/integration.rst), the project's own scripts on the routed block, and sign-off.

Fixed in run p1 release (commit deca53c), against run p1 final (commit 7059da5): the worst hold at FF
was -1.4 ps on one scan path before and is +1.4 ps now, on an input path; that scan path reads +36.2 ps
on the project's extraction (run p1 release). The misses came from registers that the ECO stage moves behind
new clock buffers, whose clock wires had no parasitics when hold was repaired (up to 21.4 ps short),
and from the stage's full detailed route (up to 12.4 ps), both measured on run p1 final (7059da5). The stage now allows 25 ps and 10 ps for
them, measured per capture clock net with `scripts/hold_shift.py` (runs/hold-margin-and-eco.rst),
at a cost of 1,450 hold buffers and 17.3 ps of setup at SS (run p1 release against run p1 final).

Known weaknesses, listed rather than fixed: routing only the changed nets in the ECO stage did not
converge, so the stage routes every net again (73 min in run p1 release); the flow times input hold at FF from a later
reference than sign-off (14.8 ps), so it does not repair short input paths there; the mutant survivors in doc/verification.rst.
