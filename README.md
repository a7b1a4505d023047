# Hogfish-TDEC

Hogfish-TDEC is the SCPPM turbo decoder of one receive channel of an optical ground terminal. It takes
16-ary PPM symbols for its channel off a 55-bit inbound column bus, decodes 2,518-bit frames with
12 iterations between an accumulate-PPM inner decoder and two convolutional outer decoders, and puts the
decoded words into idle slots of a 38-bit outbound column bus. Sixteen abutted copies form a row. The block
is hardened on ASAP7 at 900 MHz with eight SRAM macros.

![Routed and filled layout of release 1.2 (run p1 release 1.2b, commit 53917e6): frame buffers west, window and extrinsic SRAMs north, cells coloured by scan chain over the fill, reserved M7 bands in green](doc/final.png)

| release | adds | layout | sign-off | one-cycle reset |
| --- | --- | --- | --- | --- |
| 1.0 | the decoder | run p1 release, commit deca53c | SIGNOFF PASS | **fault** |
| 1.1 | frame status in word 78 | ECO on the release 1.0 database, run p1 eco | not signed off (the ECO's goal on nets routed again) | **fault** |
| 1.2 | no word of an abandoned frame after a one-cycle reset | run p1 release 1.2b, flow of commit 2ac7057 | SIGNOFF PASS, also with `--release` | fixed |

Release 1.0 is the release that the top holds, and it carries the one-cycle reset fault (see Release
1.0). Release 1.2 has the fix and the frame status and is signed off, but none of its views has been
handed off yet (see Release 1.2).

## Targets and results

Figures marked "sign-off" come from `signoff run signoff/tdec.toml --record` on the final database of
run p1 release 1.2b (layout built at commit 53917e6, sign-off at commit e121680, runs/release-1.2.rst)
and are recorded in runs/signoff.csv; the others from the project's own scripts and view checks on the
same database at e121680. Paths through the SRAMs rest on their typical-only timing views, and power and
drop on the specification's SRAM budgets, so those figures are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup | 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps uncertainty | +56.9 ps in func at SS, +221.5 at TT, +306.7 at FF | sign-off, p1 release 1.2b, e121680 |
| hold | no negative slack at SS and FF, 8 ps uncertainty | +1.1 ps at FF on a scan link in `u_window`, +11.5 at TT, +7.9 at SS | sign-off, p1 release 1.2b, e121680 |
| scan shift | 100 MHz | +7,445.9 ps setup at SS; hold as in func | sign-off, p1 release 1.2b, e121680 |
| throughput | at most 33,600 cycles a frame at 12 iterations | 32,348 cycles (about 70 Mbps) | sign-off bench `workload`, p1 release 1.2b, e121680 |
| size | about 45,000 placed cells, at most 90,000 | 55,087 synthesized, 60,908 after routing without taps and fill | sign-off, p1 release 1.2b, e121680 |
| utilization | 53% at the floorplan | 55.3% routed (cells and macros over the core) | sign-off, p1 release 1.2b, e121680 |
| outline | about 3:2, long side east-west | 240.0 x 149.31 um (1.61), 35,834 um2 | sign-off, p1 release 1.2b, e121680 |
| static drop | 2% per rail (block budget 1%) | 0.52% VDD, 0.52% VSS at 65.6 mW, estimate | sign-off `ir`, p1 release 1.2b, e121680 |
| clock insertion | at most 350 ps | 337.3 ps at SS, 267.2 at TT, 229.5 at FF; SRAM lead +46.5 to +62.9 ps at FF against 40, estimate | `scripts/check_clock.tcl`, p1 release 1.2b, e121680 |
| column pins | east pin at its west partner's offset, layer and width | all 93 pairs match in the abstract and the database | `scripts/check_pins_lef.py`, p1 release 1.2b, e121680 |
| M7 reservation | one third of M7 tracks, 8 um bands at 24 um pitch | the abstract leaves all 10 bands open | `scripts/check_lef_bands.py`, p1 release 1.2b, e121680 |
| clock slew | sign-off limit 60 ps at TT | 52.7 ps | sign-off `clocks`, p1 release 1.2b, e121680 |
| port register skew | within 5% of the period of the mean arrival | 38.3 ps at SS, 38.6 at TT, 39.2 at FF, limit 55.6 | sign-off `clocks`, p1 release 1.2b, e121680 |
| data slew | Liberty limit of 320 ps | 296.5 ps at SS, 258.1 at TT, 265.7 at FF | sign-off `electrical`, p1 release 1.2b, e121680 |
| abutment hold | hold met between abutted copies | +77.1 ps at FF and +176.6 at SS with both copies clocked together, the skew the top may allow (release 1.0: +124.4 at FF) | `scripts/abutment_hold.tcl`, p1 release 1.2b, e121680 |
| routing | clean in DRC and LVS | router 0 markers; sign-off routing, DRC and LVS pass | sign-off, p1 release 1.2b, e121680 |
| RTL comparison | the final netlist equals the RTL | 6 of 6 items, every register proved | sign-off `rtl`, p1 release 1.2b, e121680 |
| timing models | Liberty at SS, TT and FF within 10 ps of the block | within 0.38 ps on every port at every corner | `scripts/check_models.tcl`, p1 release 1.2b, e121680 |
| standalone SDC | the hand-off SDCs stand alone | 6 files load without warnings, port slacks within 0.001 ps of the block's | `scripts/check_sdc_views.py`, p1 release 1.2b, e121680 |
| bench | every run passes on the RTL and netlists | 15 of 15 bench items, 24 of 24 gate-level items | sign-off `bench`, `gatesim`, p1 release 1.2b, e121680 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, p1 release 1.2b, e121680 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants`, p1 release 1.2b, e121680 |

The project's own scripts on the same database passed 6 of 6: scan flush of 8 chains (five of 1,592
flops, three of 1,591), the four-state run, clock insertion and SRAM lead, SLVT share (14.0%), floorplan
and pins, and drop (0.52% against 1%; all at e121680, the drop check run again once the sign-off report existed, runs/release-1.2.rst).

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
clean clone of commit 12218ed with an empty HOME and 8 threads passed 15 of 15 checks in 15 minutes.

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

- Run p1 release 1.2b from an empty build folder: 2 h 32 min to the views, 12 threads to the routed
  database and 14 after (commit 53917e6); the route stage (53 min) and the full detailed routes of the
  ECO stage and the sign-off view ECO stage (37 min each) are most of it. The sign-off run took 15 min
  on 8 threads beside a `--release` run on 6 (runs/release-1.2.rst).
- Release 1.0 from an empty build folder took 5 h 48 min wall on 10 threads (`make signoff
  THREADS=10` on a clean clone of commit f94e997).

The block has one level, so there is no flat timing across levels to run; `scripts/abutment_hold.tcl`
times two abutted copies flat for the hold margin between them.

## Release 1.2

Release 1.2 is run p1 release 1.2b: the RTL of commit 182cdb4 (release 1.1's RTL with the one-cycle
reset fix) laid out from an empty build folder by the flow of commit 2ac7057, on a clean clone of commit
53917e6. Nothing that builds the design has changed after 2ac7057. The record is runs/release-1.2.rst.

- Signed off: `signoff run signoff/tdec.toml --record` at commit e121680 ended in SIGNOFF PASS with 28
  checks passed, and `--release` on the same database in SIGNOFF PASS with 29; signoff/pending is empty.
  The project's own scripts passed 6 of 6 and every view check with its fault test passed.
- The flow's last two stages before fill are the input hold stage and the sign-off view ECO stage
  (flow/README.md). The first layout of this RTL, run p1 release 1.2 (flow of commit ec434fb), had no
  sign-off view ECO stage and failed sign-off on hold at FF, clock slew at TT and data slew at SS, each
  on a few pins, and the SRAM clock lead of the project's clock script on 4 pins. Run p1 release 1.2b
  repeats that run up to the new stage, which repaired all four.
- Smallest margins (sign-off at e121680): +1.1 ps of hold at FF on a scan link in `u_window`, and +56.9
  ps of setup at SS on the input path from `id[1]`, which carries hold buffers that the sign-off view ECO
  stage added.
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
and release 1.2 are signed off (see Release 1.0 and Release 1.2).

Known weaknesses, listed rather than fixed:

- Routing only the changed nets in the ECO stage did not converge, so the ECO stage and the sign-off view
  ECO stage each route every net again (37 min each in run p1 release 1.2b, commit 53917e6).
- The flow's two-corner sessions time input hold at FF from a later reference register than sign-off
  (28.3 ps later in run p1 release 1.2 at ec434fb), so the ECO stage and the input hold stage miss some
  short input paths, and only the sign-off view ECO stage, which times one corner, repairs them. Its hold
  repair at FF then slows those paths at SS: 20.1 ps of setup on the path from `id[1]` in run p1 release
  1.2b (sign-off at e121680).
- The sign-off view ECO stage keeps 9 ps of hold margin for its full detailed route, and one scan link
  lost 12.9 ps or more to it in run p1 release 1.2b, which leaves +1.1 ps at FF (sign-off at e121680).
- The sign-off view ECO stage times only the `func` mode; the `shift` mode's misses in run p1 release 1.2
  were on the same pins as func (sign-off at 7b3833d), and the stage has run on that one database only.
- The mutant survivors and the bench's weaknesses in doc/verification.rst.
