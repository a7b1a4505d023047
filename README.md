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
functional ECO on that database, is **not signed off**: its sign-off passes every check but the ECO's
own goal on nets routed again (see Release 1.1).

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

At P = 2 the decoder would take 17,252 cycles a frame at 12 iterations (1.88 times P = 1), measured by
the workload run at P = 2 (`tb/run.sh -p 2`) from first word to first word as at P = 1, and a full row
would then be bound by the inbound bus to one frame per 20,160 cycles a copy, about 112 Mbps each. P = 2
was laid out only in run p2 (commit 885c22d, runs/mapping-and-size.rst).

## Test command

    make test

It runs the reference model's self-test and vector check, the sign-off command on the testbench with
coverage and mutants, the same model checks and `signoff run signoff/tdec-eco.toml --only
lock,design,bench` on the patched copy of release 1.1, the four-state reset simulation, the flow from
synthesis through placement, the floorplan and scan check, the SLVT share, the scan flush of every
chain, the hold-shift classing, each of the project's own checks on a deliberately bad input, and
`signoff run --early` on the placed database. It ends with `N passed, N failed`. CI runs `.ci/run`,
which installs what the checks need and calls it. A dry run of `.ci/run` on a clean clone of commit
29e242e with an empty HOME and 4 threads passed 19 of 19 checks in 20 minutes, beside a sign-off run.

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
- Release 1.1 on a kept release 1.0 database: the ECO stage's edit session took 64 min on 12 threads
  with its full detailed route, and the rest of the stage 6 min (run p1 eco, commit 30ddfd9;
  runs/release-1.1.rst). `make signoff THREADS=14` with every stage of both releases kept by its
  content hash took 37 min on a clean clone at commit 7aea266.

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

Status of release 1.1 (runs/release-1.1.rst): **not signed off**, on one item, the ECO's own goal on
nets routed again.

- Run p1 eco is the ECO stage at commit 30ddfd9 with the input hold stage of commit 7aea266, on the kept
  release 1.0 database (edit session 64 min on 12 threads with its full detailed route, 0 router
  markers). Cells added 355, removed 8, resized 6 (the input hold swaps), moved 0; nets routed again
  26,487.
- `make signoff THREADS=14` on a clean clone at commit 7aea266 (37 min, every stage kept by its content
  hash): release 1.0 SIGNOFF PASS as before; release 1.1 passed 27 checks, with every view check and
  fault test and the own scripts 6 of 6 passing, and failed frozen (six gates swapped to LVT listed as
  exceptions though they are no placement change, taken out in 29e242e) and record (no row), with the
  goal `nets_rerouted` open.
- `signoff run signoff/tdec-eco.toml --record` on the same database at commit 29e242e: SIGNOFF OPEN,
  28 passed, frozen 10 of 10 among them, with only the `nets_rerouted` goal open; its figures are in
  runs/signoff.csv.
- Open, in signoff/pending: `nets_rerouted`. Routing only the changed nets was tried in three
  different ways on the edit and once on a three-cell repair; each left markers, and all but the first
  stopped on DRT-1231, so the stage routes every net again. The best figure is 654 markers at 70% of iteration 2
  (run p1 eco attempt 2, working tree before defeaa1); attempt 3, with the kept nets stripped of their
  guides so that the router cannot move them (`make eco-route-attempt TAG=-eco`, commit b1d4969, on
  the placed patch of run p1 eco), stopped at 746 (runs/release-1.1.rst). Not run:
  `--release` on the ECO configuration, which cannot pass with the goal open.
- Function: on the patched copy, `signoff run signoff/tdec-eco.toml --only lock,design,bench` passes
  (15 of 15 bench items, 12 runs, 32,348 cycles a frame as in release 1.0; CI dry run of 29e242e, and
  by hand at b1d4969); the bench fails all 12
  runs on the frozen RTL, only on word 78 (working copy of the patch, before it was committed in
  452e377; doc/verification.rst).
- Hand-off set: `make eco-final views TAG=-eco` builds the GDS and views of release 1.1 from the ECO
  database into build/flow/p1-eco, and `make check-views check-views-fault TAG=-eco` checks them
  (passing in the `make signoff` of run p1 eco at 7aea266: models within 0.30 ps, six standalone SDCs,
  93 pin pairs, 10 M7 bands, abutment hold +122.3 ps at FF).
- Power: the sign-off figure counts the SRAMs twice (kit models plus the specification's budgets).
  Under the specification's assumption a copy draws 35.2 mW in release 1.0 (run p1 release, deca53c)
  and in release 1.1 (run p1 eco, sign-off at 29e242e: 65.42 mW against 65.36), about 0.56 W a row;
  estimates. doc/integration.rst.

| target | specification | release 1.1, run p1 eco | run |
| --- | --- | --- | --- |
| clock, setup | 900 MHz (1.111 ns) at SS | +71.5 ps in func at SS, +240.4 at TT, +313.9 at FF | sign-off, p1 eco, 29e242e |
| hold | no negative slack at SS and FF | +17.4 ps at SS, +19.3 at TT, +5.0 at FF (input path from `id[3]`) | sign-off, p1 eco, 29e242e |
| scan shift | 100 MHz | +7,493.8 ps setup at SS; 8 chains, five of 1,592 and three of 1,591, flush | sign-off, p1 eco, 29e242e; `scripts/scan_flush.sh`, p1 eco, 7aea266 |
| size, utilization | at most 90,000 cells | 61,333 placed cells, 9,460.0 um2, 55.3% | sign-off, p1 eco, 29e242e |
| static drop | 2% per rail (block budget 1%) | 0.54% VDD, 0.50% VSS at 65.4 mW, estimate | sign-off `ir`, p1 eco, 29e242e |
| clock insertion | at most 350 ps | 334.5 ps at SS, 260.5 at TT, 225.7 at FF; SRAM lead +47.1 to +75.4 ps at FF, estimate | `scripts/check_clock.tcl`, p1 eco, 7aea266 |
| clock slew, port register skew | 60 ps at TT; 55.6 ps | 52.5 ps; 41.6 ps at SS | sign-off `clocks`, p1 eco, 29e242e |
| frozen | ports, pins, order, outline, placement, M8 and M9 as release 1.0 | 10 of 10, the 8 removed cells excepted | sign-off `frozen`, p1 eco, 29e242e |
| ECO goals | cells added 406, removed 8, nets routed again 1,100 | 355, 8; **26,487 (open)** | sign-off `goals`, p1 eco, 29e242e |
| timing models, SDC, pins, bands | as release 1.0 | within 0.30 ps; 6 SDCs; 93 pairs; 10 bands; abutment hold +122.3 ps at FF | view checks, p1 eco, 7aea266 |
| bench, gate level, coverage, mutants | as release 1.0 | 15 of 15, 24 of 24, 100/100%, 28 of 30 and 16 of 20 | sign-off, p1 eco, 29e242e |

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
