# Hogfish-TDEC

Hogfish-TDEC is the SCPPM turbo decoder of one receive channel of an optical ground terminal. It takes
16-ary PPM symbols for its channel off a 55-bit inbound column bus, decodes 2,518-bit frames with
12 iterations between an accumulate-PPM inner decoder and two convolutional outer decoders, and puts the
decoded words into idle slots of a 38-bit outbound column bus. Sixteen abutted copies form a row. The block
is hardened on ASAP7 at 900 MHz with eight SRAM macros.

![Routed and filled layout of release 1.2 (run p1 release 1.2, commit ec434fb): frame buffers west, window and extrinsic SRAMs north, cells coloured by scan chain over the fill, reserved M7 bands in green](doc/final.png)

| release | adds | layout | sign-off | one-cycle reset |
| --- | --- | --- | --- | --- |
| 1.0 | the decoder | run p1 release, commit deca53c | SIGNOFF PASS | **fault** |
| 1.1 | frame status in word 78 | ECO on the release 1.0 database, run p1 eco | not signed off (the ECO's goal on nets routed again) | **fault** |
| 1.2 | no word of an abandoned frame after a one-cycle reset | new run p1 release 1.2, commit ec434fb | **not signed off** (three sign-off checks and the project's SRAM clock lead, each on a few pins) | fixed |

Release 1.0 is the release that the top holds, and it carries the one-cycle reset fault (see Release
1.0). Release 1.2 has the fix and the frame status, but its sign-off failed on hold at FF on one scan
input path, clock slew at TT on 8 register clock pins and data slew at SS on 16 pins, all listed in
signoff/pending with their causes, and the project's clock script found 4 SRAM clock pins under their
40 ps lead at FF (runs/release-1.2.rst).

## Targets and results

Figures marked "sign-off" come from `signoff run signoff/tdec.toml --record` on the final database of
run p1 release 1.2 (layout at commit ec434fb, sign-off at commit 7b3833d, runs/release-1.2.rst) and are
recorded in runs/signoff.csv; the others from the project's own scripts and view checks on the same
database. Paths through the SRAMs rest on their typical-only timing views, and power and drop on the
specification's SRAM budgets, so those figures are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +77.0 ps in func at SS, +301.8 at TT, +358.1 at FF | sign-off, p1 release 1.2, 7b3833d |
| hold | no negative slack at SS and FF, 8 ps uncertainty | **-4.7 ps at FF** on `scan_in[4]` to the first flop of chain 4, +0.7 at TT, +4.6 at SS (open) | sign-off, p1 release 1.2, 7b3833d |
| scan shift | 100 MHz | +7,587.7 ps setup at SS; hold as in func | sign-off, p1 release 1.2, 7b3833d |
| throughput | at most 33,600 cycles a frame at 12 iterations | 32,348 cycles (about 70 Mbps) | sign-off bench `workload`, p1 release 1.2, 7b3833d |
| size | about 45,000 placed cells, at most 90,000 | 55,087 synthesized, 60,826 after routing without taps and fill | sign-off at 7b3833d and final stage at ec434fb, p1 release 1.2 |
| utilization | 53% at the floorplan | 55.3% routed (cells and macros over the core) | final stage, p1 release 1.2, ec434fb |
| outline | about 3:2, long side east-west | 240.0 x 149.31 um (1.61), 35,834 um2 | sign-off, p1 release 1.2, 7b3833d |
| static drop | 2% per rail (block budget 1%) | 0.52% VDD, 0.52% VSS at 65.6 mW, estimate | sign-off `ir`, p1 release 1.2, 7b3833d |
| clock insertion | at most 350 ps | 336.9 ps at SS, 266.6 at TT, 231.3 at FF; SRAM lead **+37.4** to +61.4 ps at FF, under 40 on 4 SRAM clock pins (open), estimate | `scripts/check_clock.tcl`, p1 release 1.2, 7b3833d |
| column pins | east pin at its west partner's offset, layer and width | all 93 pairs match in the abstract and the database | `scripts/check_pins_lef.py`, p1 release 1.2, 7b3833d |
| M7 reservation | one third of M7 tracks, 8 um bands at 24 um pitch | the abstract leaves all 10 bands open | `scripts/check_lef_bands.py`, p1 release 1.2, 7b3833d |
| clock slew | sign-off limit 60 ps at TT | **69.6 ps** on 8 register clock pins of one leaf net (open) | sign-off `clocks`, p1 release 1.2, 7b3833d |
| port register skew | within 5% of the period of the mean arrival | 38.9 ps at SS, 39.0 at TT, 39.5 at FF, limit 55.6 | sign-off `clocks`, p1 release 1.2, 7b3833d |
| data slew | Liberty limit of 320 ps | **343.7 ps at SS** on 16 pins, 15 of them on one net (open); 302.4 ps at TT | sign-off `electrical`, p1 release 1.2, 7b3833d |
| abutment hold | hold met between abutted copies | +73.3 ps at FF and +172.0 at SS with both copies clocked together, the skew the top may allow (release 1.0: +124.4 at FF) | `scripts/abutment_hold.tcl`, p1 release 1.2, 7b3833d |
| routing | clean in DRC and LVS | router 0 markers; sign-off routing, DRC (72 of 360 windows) and LVS pass | sign-off, p1 release 1.2, 7b3833d |
| RTL comparison | the final netlist equals the RTL | 6 of 6 items, every register proved | sign-off `rtl`, p1 release 1.2, 7b3833d |
| timing models | Liberty at SS, TT and FF within 10 ps of the block | within 0.38 ps on every port at every corner | `scripts/check_models.tcl`, p1 release 1.2, 7b3833d |
| standalone SDC | the hand-off SDCs stand alone | 6 files load without warnings, port slacks within 0.001 ps of the block's | `scripts/check_sdc_views.py`, p1 release 1.2, 7b3833d |
| bench | every run passes on the RTL and netlists | 15 of 15 bench items, 24 of 24 gate-level items | sign-off `bench`, `gatesim`, p1 release 1.2, 7b3833d |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, p1 release 1.2, 7b3833d |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants`, p1 release 1.2, 7b3833d |

The project's own scripts on the same database passed 5 of 6: scan flush of 8 chains (five of 1,592
flops, three of 1,591), the four-state run, SLVT share (14.0%), floorplan and pins, and drop (0.52%
against 1%). The clock script failed on the SRAM lead (runs/release-1.2.rst).

At P = 2 the decoder would take 17,252 cycles a frame at 12 iterations (1.88 times P = 1), measured by
the workload run at P = 2 (`tb/run.sh -p 2` at commit b570a3d) from first word to first word as at P = 1, and a full row
would then be bound by the inbound bus to one frame per 20,160 cycles a copy, about 112 Mbps each (derived in
runs/mapping-and-size.rst with run p2, commit 885c22d, the only run that laid out P = 2).

## Test command

    make test

It runs the reference model's self-test and vector check, the sign-off command on the testbench with
coverage and mutants, the four-state reset simulation, the flow from synthesis through placement, the
floorplan and scan check, the SLVT share, the scan flush of every chain, the hold-shift classing, the
fault tests of the project's own checks, and `signoff run --early` on the placed database. Each fault test
runs its check on a deliberately bad input and passes only when the check fails with its own verdict line
(the floorplan, SLVT share, scan flush, hold-shift and four-state checks). It ends with `N passed, N
failed`. CI runs `.ci/run`, which installs what the checks need and calls it. A dry run of `.ci/run` on a
clean clone of commit 8ead617 with an empty HOME and 8 threads passed 15 of 15 checks in 32 minutes.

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
| eco/ | release 1.1 only: the patch that added the frame status, the ECO scripts on the release 1.0 database and their make rules, outside the build and CI (they run at commit 4df8fba) |
| rtl/ | the RTL, one module per file, and models of the two macros whose kit model is wrong |
| model/ | bit-exact reference model, channel, vector generator and error-rate script |
| tb/, tests/ | testbench, generated test frames, four-state and scan simulations, landing checks |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | synthesis settings and the project's OpenROAD stages (flow/README.md) |
| scripts/ | the project's own checks: floorplan and pins, scan flush, SLVT share, clock insertion |
| signoff/ | the sign-off configuration tdec.toml, the locked limits, and tdec-eco.toml of the release 1.1 ECO (runs at commit 4df8fba) |
| runs/ | the table of runs and a record of each run that decided something |

## Sign-off

    make signoff

rebuilds the block from a clean checkout to GDS, writes and checks the hand-off views, runs
`signoff run signoff/tdec.toml` in both modes at SS, TT and FF, and then the project's own scripts
(`scripts/signoff_own.sh`): scan flush of every chain on the final netlist, the four-state reset run,
clock insertion and SRAM lead on the routed database, SLVT share, floorplan and pins, and the static
drop against the block's 1% budget. The view checks run beside the sign-off run. Stages are rebuilt
when the content of their inputs changes. It takes hours, so it stays out of CI.

- Run p1 release 1.2 from an empty build folder: 2 h 17 min to the routed database on 12 threads, then
  1 h 27 min for the ECO stage, input hold stage, fill and GDS and 17 min for the views on 14 threads
  (commit ec434fb); the route stage and the ECO stage's full detailed route are most of it. The
  sign-off run took 22 min beside the views (runs/release-1.2.rst).
- Release 1.0 from an empty build folder took 5 h 48 min wall on 10 threads (`make signoff
  THREADS=10` on a clean clone of commit f94e997).

The block has one level, so there is no flat timing across levels to run; `scripts/abutment_hold.tcl`
times two abutted copies flat for the hold margin between them.

## Release 1.2

Release 1.2 is run p1 release 1.2: the RTL of commit 182cdb4 (release 1.1's RTL with the one-cycle
reset fix) laid out by the flow of commit ec434fb from an empty build folder, with the input hold stage
of release 1.1 now part of the flow. Nothing that builds the design has changed after ec434fb. The
record is runs/release-1.2.rst.

- Not signed off: `signoff run signoff/tdec.toml --record` at commit 7b3833d ended in SIGNOFF FAIL,
  25 passed, with slack (hold at FF on `scan_in[4]`), clocks (slew at TT on 8 pins of one leaf net) and
  electrical (slew at SS on 16 pins) failing. Bench, gate-level runs, equivalence, RTL comparison,
  setup at every corner in both modes, routing, DRC and LVS passed.
- Open, in signoff/pending: those three checks, each with its cause. The project's clock script also
  fails: 4 SRAM clock pins lead the mean register arrival by 37.4 to 39.8 ps at FF (own scripts at
  7b3833d on the run's database), against the 40 ps
  that the SRAMs' input hold needs (estimate, typical-only SRAM views; sign-off's hold check of the SRAM
  pins passed). Not run: `--release`, and an ECO for these items.
- Hand-off set: `make final` builds the GDS (build/flow/p1/final.gds) and `make views` the rest into
  build/flow/p1/views, from the final database: LEF abstract, netlists for timing and for LVS, SPEF,
  Liberty at SS, TT and FF, standalone SDC for `func` and `shift` at each corner, and the pin order;
  `make check-views check-views-fault` checks them. doc/integration.rst is the chip team's guide to
  them. No view is committed, and none of release 1.2 has been handed off.

## Release 1.0

Release 1.0 is the block of run p1 release, `make signoff THREADS=10` on a clean clone at commit
deca53c (RTL of commit 0d13d4e), and it is the release that the top holds. It was signed off: SIGNOFF
PASS with 29 checks passed, `--release` on the same database also SIGNOFF PASS, the project's own
scripts 6 of 6 and every view check passing (runs/release-1.0.rst). Its smallest margin was +1.4 ps of
hold at FF on the input path from `id[0]`. It builds at commit 4df8fba.

Release 1.0 carries the one-cycle reset fault. After a reset in which `rst_n` is sampled at 0 in exactly
one cycle, the first idle slot after the reset can carry the next word of the frame that the reset
abandoned, with the valid bit set and the copy's channel, and a receiver then loses that channel's next
frame. Resets of two cycles or more are not affected, so a top that keeps release 1.0 must hold `rst_n`
low for at least two cycles (doc/integration.rst). Release 1.2 has the fix.

## Release 1.1

Release 1.1 added the frame status to the last word of every frame (interface specification, Frame
status) as a functional ECO on the release 1.0 database, and carries the one-cycle reset fault of
release 1.0. It is **not signed off**: `signoff run signoff/tdec-eco.toml --record` on run p1 eco (ECO
stage at commit 30ddfd9, input hold stage at 7aea266, sign-off at 29e242e) ended in SIGNOFF OPEN with 28
passed and only the ECO's own goal on nets routed again open (26,487 against 1,100), because the ECO
stage routes every net again. Routing only the changed nets was tried three ways and did not converge
(runs/release-1.1.rst). No release 1.1 view was handed off.

Release 1.2 carries the frame status in its RTL, so the patch (`eco/frame-status.patch`), the ECO
scripts and make rules in eco/ and `signoff/tdec-eco.toml` are outside the build and CI. They run at
commit 4df8fba, where `make signoff` builds release 1.0, then release 1.1 on its database, and signs
off both.

## Status

Closed: specification, reference model, full RTL (runs/rtl-freeze.rst, with the later changes in
runs/rtl-comparison.rst and runs/release-1.2.rst), testbench, coverage and mutants, constraints by
mode, the flow to a routed and filled GDS, the hand-off views with standalone SDC and their checks,
integration notes (doc/integration.rst) and the project's own scripts on the routed block. Release 1.0
is signed off; release 1.2 is not (see Release 1.2).

Known weaknesses, listed rather than fixed:

- Routing only the changed nets in the ECO stage did not converge, so the stage routes every net again
  (75 min in run p1 release 1.2, commit ec434fb).
- The flow times input hold at FF from a later reference register than sign-off (14.8 ps in run p1
  release at deca53c, 28.3 ps in run p1 release 1.2 at ec434fb), so neither the ECO stage nor the input hold stage sees some
  short input paths. That is the hold failure of release 1.2.
- The ECO stage leaves a leaf clock net unsplit when one more stage would take its registers past
  345 ps of insertion at SS, and no stage repairs data slew after the route stage. Those are the two
  slew failures of release 1.2.
- The mutant survivors and the bench's weaknesses in doc/verification.rst.
