Release 1.1
===========

Release 1.1 of ``tdec`` puts a frame status in bits 31:22 of the last outbound word of every frame: the
iteration count that the frame was decoded with and the number of frames discarded before it
(interface specification, Frame status). It is a functional ECO on the routed release 1.0 database.
The release 1.0 RTL, constraints and flow scripts are unchanged, so ``make`` still builds and signs off
the release 1.0 database; the change is one patch and a script.

The patch
---------

``eco/frame-status.patch`` changes the RTL, the reference model, the testbench, the four-state bench and
the generated test cases. ``make eco-copy`` copies the frozen sources to build/eco/src and applies it,
and ``make eco-synth`` synthesizes the copy with the copy's own Makefile, so with the frozen settings.

.. list-table::
   :header-rows: 1

   * - part
     - change
   * - RTL
     - new ``tdec_frame_status`` (discard count, a status for each frame buffer, the status of the
       frame being read: 36 flops on ``clk`` with enables and no clock gate); three outputs of
       ``tdec_loader``; ``tdec_output`` puts the status into the word register with the last word
   * - model
     - ``FrameCounter`` in model/tdec_model.py, with self-tests of each discard row, saturation and reset
   * - testbench
     - every run checks word 78 whole against the run's status list; new runs ``discard``,
       ``saturate``, ``restart`` (E1 and E4) and ``hold`` (E2); ``drain`` (E3) now checks the status of
       the frame after the collision; the case folder comes from ``+cases``
   * - cases
     - tests/cases/status_RUN.hex and status.txt, written by model/gen_cases.py
   * - four-state run
     - expects the status of frame 7 (no discards, 1 iteration) in its last word

The synthesis of the copy has 36 registers that release 1.0 lacks, and 10 released registers read them
(``u_output/word_data[31:22]``). Their fan-in cones hold 223 gates fed by 85 nets of the released
design (``eco/cones.tcl``).

Function, on the patched copy
-----------------------------

- ``signoff run signoff/tdec-eco.toml --only lock,design,bench``: lock and design pass, bench 15 of 15
  items (12 runs), ``bench_frame_cycles`` 32,348 as in release 1.0.
- The model's self-test, 17 of 17, and ``model/gen_cases.py --check`` pass in the copy.
- The four-state run passes on the patched RTL and fails on its planted unknown bit.
- The bench on the frozen RTL fails every one of its 12 runs, and only on word 78
  (doc/verification.rst).

ECO script
----------

``make eco`` with ``TAG=-eco`` builds build/flow/p1-eco from the release 1.0 final database
(build/flow/p1/final.odb, kept by its content hash) in these sessions:

- ``eco/registers.tcl`` lists the registers of the release database.
- ``eco/cones.tcl`` reads the patched synthesis, finds the new registers and the released registers
  whose input logic reads them, and writes their fan-in cones back to released registers, macros and
  ports.
- ``eco/frame_status.tcl`` copies the cones into the database (registers by name, gates and nets with
  new names), gives the new RTL instance an empty module instance as the release database has for
  every RTL instance, removes the released gates left without a load, places the new cells at the mean
  of the cells that they connect to and legalizes them with every released cell locked, stitches each
  new flop into the shortest chain ahead of that chain's nearest ungated flop, clocks it from that
  flop's leaf net (at most three on a leaf) and places it beside that flop, repairs slew and load (20%
  and 10% margin) and then the timing of the patch's endpoints (40 ps of hold margin) on global-route
  parasitics with every released cell and net held, and routes every net again.
- ``flow/extract.tcl``, then ``eco/repair.tcl`` repairs slew, load and the patch's endpoints again on
  extracted parasitics and, if it adds cells, routes every net again; a last extraction.

The ECO scripts repeat a few small procedures, the session preamble and the fill and GDS recipe of the
release 1.0 flow, since the frozen scripts stay byte for byte as released.

Routing the ECO
---------------

Routing only the nets whose pins changed is the aim of an ECO, and three attempts at it did not
converge. The first two ran on 12 threads after the same edit (296 new cells on the second, 37 of them
hold buffers), the third on the placed patch of run p1 eco (355 new cells, 12 and then 14 threads).

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - markers after iterations 0, 1, 2
     - stopped
   * - 1, nets whose pins changed
     - 403, then 404
     - 1,772, then 1,498 at half of iteration 1
     - by hand after 50 min, markers not falling
   * - 2, as 1 and the nets whose wires cross a new cell on M1 to M3
     - 1,050
     - 3,492, 708, 654 at 70% of iteration 2
     - DRT-1231 in iteration 2 on SI pins of released flops, in the second session
   * - 3, as 2 with every kept net stripped of its guides (run p1 eco attempt 3, b1d4969)
     - 1,531, then 1,532
     - 7,381, 887, 746 at 70% of iteration 2
     - DRT-1231 in iteration 0 of the first session, and in iteration 2 of the second on the same SI
       pins as attempt 2

- In attempt 1, most markers lay on M2 beside the new cells (308 shorts, 380 spacing, 180
  end-of-line keep-out after iteration 0), where wires of nets that were not being routed ran over the
  pins of a new cell. The router keeps such wires fixed, so those markers could not fall. Attempt 2 routes
  those nets too (648 of them), which took the M2 shorts from 308 to 24 after one iteration.
- What remained in attempt 2 after iteration 1 was mostly metal spacing on M1 (217) and M2 (344)
  between rerouted clock nets (gated clock roots with their double-spacing rule, such as
  ``u_loader/g_pack[2].pack_clk``) and the VDD and VSS rails. The M1 count was 217 in both attempts,
  which points to nets rerouted in both and not to the new cells. This was read from the marker report
  of iteration 1 and not traced further.
- Every session of both attempts first stopped on DRT-1231 on the same pin,
  ``u_boundary/g_outer[0].g_window[6].value[1]/SE``, and passed it in the next session with that net
  routed again; the second attempt then stopped on two other SI pins in iteration 2.
- The repair stage of run p1 eco leaf (below) routed 24 changed and crossing nets after adding 3 hold
  cells, the same method at a twentieth of the size. It stopped on DRT-1231 on a scan enable pin
  (``u_control/cycle[3]/SE``), and in its second session, with that scan enable net added, went from
  721 markers after iteration 0 to 596 at 90% of iteration 1 in 23 minutes, and was stopped by hand.
  So the method fails on a change of three cells as well, which points at the router's handling of
  the nets that keep their wires and not at the size of the patch.
- The detailed router routes only the unrouted nets in its first three iterations and from the fourth
  on may rip up any net that has global-route guides, kept nets included. Attempt 3
  (``eco/route_attempt.tcl``, ``make eco-route-attempt TAG=-eco``, commit b1d4969) starts from the placed and repaired
  patch of run p1 eco, gives the 1,531 changed and crossing nets new guides, clears the guides of the
  60,317 nets that keep their wires so that only the patch's nets can move, and lets the router run 15
  iterations. Its first session (12 threads) stopped on DRT-1231 at 45% of iteration 0, on the same
  scan enable pin as every earlier session (``u_boundary/g_outer[0].g_window[6].value[1]/SE``), so
  the error does not come from kept nets being ripped up: the pin's net keeps its wire and is never
  routed. Its second session (14 threads), with that net added as the ECO stage would add it,
  went from 7,381 markers after iteration 0 to 887 after iteration 1 (attempt 2: 3,492 and 708), and
  stopped at 746 markers at 70% of iteration 2 on DRT-1231 on the same two SI pins as attempt 2
  (``u_slot/dec_wr_data[88]``, ``u_extrinsic/u_xb2/wr_mask_q[46]``), whose nets keep their wires.
  So holding the kept nets neither avoids DRT-1231 nor converges faster. More markers after iteration
  0 than in attempt 2 fit a router that may not move the kept wires; this was not traced further.

The stage therefore routes every net again from its global-route guides, as release 1.0's ECO stage
does, and counts the nets of the patch apart. The requirement that an ECO reroute only the changed nets
is not met by release 1.1 and stays open.

Full reroute and the hold of the new scan links
-----------------------------------------------

With every net routed again the router ended clean::

    [INFO FLW-0736] eco: cells added 296, removed 8, resized 0, moved 0, 61789 nets routed again
    [INFO DRT-0199]   Number of violations = 18151.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.          (iteration 6)
    [INFO FLW-0401] eco routed: worst max slack 80.5 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] eco routed: worst min slack -24.4 ps, tns -173.6 ps at the fast corner

The edit session took 62 minutes on 12 threads, most of it in detailed routing. The 296 new cells are
the 36 flops, the 223 gates of the cones and 37 hold cells; the 8 removed gates are the released input
logic of ``u_output/word_data[31:22]``. Of the 61,789 nets routed, 402 changed their pins and 648 more
cross a new cell.

The extraction found hold misses on 22 patch endpoints at FF, all on scan links that the ECO made. The
worst, -24.4 ps, runs from ``u_frame_status/leaving_status[9]`` to ``u_output/word_valid/SI``. The new flop
hung on the leaf net of the nearest ungated flop (``clknet_leaf_12_clk_regs``, 153.6 ps at FF), and the
chain flop that it precedes sits on another leaf (``clknet_leaf_3_clk_regs``, 202.6 ps), so the link has
49 ps of skew against it and no wire to speak of. The repair on extracted parasitics added 12 hold cells
and stopped at -20.8 ps (RSZ-0064), and the incremental global route after it stopped the session with
GRT-0116. The extraction also left the pins of the 36 new flops without parasitics (STA-1648, instance
not found, 360 warnings), traced below.

The script now clocks each new flop from the leaf net of the chain flop that it precedes, so both ends of
the new link share a leaf, and lets the detailed router decide after a congested incremental global
route. A run with the leaf change alone (run p1 eco same leaf, commit 2d142e1, 8 threads beside the sign-off
and CI runs) was stopped in iteration 1 of its detailed route (18,424 markers after iteration 0) to
land, and gave no figure. The placement beside the chain flop came after it.

Run p1 eco leaf and the parasitics of the new flops
---------------------------------------------------

Run p1 eco leaf is the ECO stage at commit 76cc02c (leaf of the chain flop, placement beside it) on
the kept release 1.0 database, 12 threads. Its edit session routed every net again to 0 markers in
62 minutes, and the extraction read -4.8 ps of hold at FF. The repair added 3 hold cells, and its
incremental route did not converge (above), so the run was stopped in the repair stage.

Its pins of new flops again had no parasitics. The release database keeps an empty module instance
for every RTL instance (107 of them), and the timer resolves a cell name of the parasitics file
through them; ``u_frame_status`` had none. With one created in a timing session on the same routed
database and parasitics, the 180 STA-1648 and STA-1650 warnings were gone, and the patch read quite
differently::

    modinst: worst min slack -19.5 ps, tns -19.5 ps at the fast corner
    u_frame_status/buffer_status0[0]$_DFFE_PP_/D    -19.52 (VIOLATED)
    max slew  eco_u_frame_status__164_/A   320.00  403.71  -83.71 (VIOLATED)

Twenty pins of the patch were over the slew limit of 320 ps, mostly on nets driven by new flops, which
the script places beside their chain neighbour rather than beside their logic. The global-route
estimates of the edit session had shown neither. From this run the script (commits 25aab0e, 695fd0f and 30ddfd9) creates the
module instance, repairs slew and load on the patch with 20% and 10% margin ahead of timing, gives the
patch's hold endpoints 40 ps of margin on global route, repairs slew and load again on extracted
parasitics, and routes every net again when that repair adds cells.

Sign-off of the full-reroute database
-------------------------------------

Run p1 eco full is the ECO stage at commit defeaa1 on the kept release 1.0 database, filled and
streamed with the release 1.0 finish stage and GDS commands into a folder of its own, and signed off with
``signoff/tdec-eco.toml`` pointed at that folder (``-j 10``, 17 min). This was a check of the method
before the fix above, and not a ``make signoff`` run::

    PASS  equiv        6 of 6 items passed, 159 s
    PASS  gatesim      24 of 24 items passed, 380 s
    PASS  rtl          6 of 6 items passed, 955 s
    FAIL  frozen       8 of 9 items passed, 285 s
            fail placement: 8 changes: u_output._1738_ (removed), u_output._1739_ (removed), ...
    FAIL  slack        32 of 36 items passed, 367 s
            fail hold/func/FF: -0.024289 ns (at least 0), u_output/chunk[20]$_DFF_P_/QN to
            u_frame_status/leaving_status[6]$_DFFE_PP_/SI; 13 of 26696 endpoints miss
    FAIL  clocks       8 of 10 items passed, 645 s
            fail slew/func/TT: 92.794 ps (at most 60), u_frame_status/buffer_status1[9]$_DFFE_PP_/CLK;
            12 of 12733 pins over
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL: 26 passed; failed: frozen, slack, clocks, record

- The copied cones are right: equivalence with the patched synthesis and the RTL comparison with the
  patched RTL pass with every register proved, and the bench runs pass on the ECO netlist (24 of 24
  gate-level items). DRC, LVS and the routing check pass as for release 1.0.
- The eight removed cells are the released input logic of ``u_output/word_data[31:22]`` (five gates
  and three hold cells). They now stand under ``except`` in the configuration, with the reason. With
  them, ``--only frozen,bench,placement,size,goals`` on the same database (commit 2ae2f89) passes frozen
  (10 of 10, "frozen.except allows 8 changes") and fails only the goal ``nets_rerouted`` (25,437, at
  most 1,100); ``cells_added`` (296) and ``cells_removed`` (8) are within theirs.
- Hold misses on the new scan links, as found by the project's extraction (above).
- Clock slew: the 12 pins over 60 ps are clock pins of new flops. A new flop is placed at the mean of its
  data connections and joins a leaf net whose buffer and registers may lie several micrometres away,
  on M2 and M3 like every leaf net. The script now places each new flop beside the chain flop whose
  leaf it takes (legalization moved them by at most 4.3 um in a trial of the edit alone), and in run
  p1 eco (below) the clocks check passes.
- No record: runs/signoff.csv had no row for the configuration yet.

The figures of this run stand beside those of run p1 eco below. The sign-off counts 25,437 nets as
routed again, where the ECO session destroyed and routed 61,789: the rest came back on the same tracks.

Own scripts on run p1 eco full
------------------------------

Run one by one from the patched copy on the database of run p1 eco full, not through
``scripts/signoff_own.sh`` (whose clock step reads the hand-off SPEF, which was not written), all pass:

- Scan flush: 8 chains (five of 1,592, three of 1,591), 4,840 cycles at 10 ns on the ECO netlist.
- Floorplan and scan: 12,733 of 12,733 scan flops on the chains, balanced within one flop.
- Clock (``scripts/check_clock.tcl`` with the ECO stage's own extraction): insertion 333.5 ps at SS,
  259.6 at TT and 224.3 at FF against 350; SRAM lead +47.1 to +75.5 ps at FF (at least 40). The new
  flops' clock pins had no parasitics in that extraction (STA-1648, above), so their own arrivals read
  early.
- SLVT share 7,760 of 61,274 cells, 12.7%; static drop 0.54% against the block's 1%, from the sign-off
  run above (estimate).
- Four-state run of the patched RTL: passes, and fails on its planted unknown bit (run in a working
  copy of the patch).

Run p1 eco
----------

Run p1 eco is the ECO stage as committed: the edit and repair sessions at commit 30ddfd9 on the kept
release 1.0 database, 12 threads, and the input hold stage added at commit 7aea266 ahead of the fill.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - edit
     - 36 flops and 223 gates in, 8 gates out; chains five of 1,592 and three of 1,591; slew repair
       (its margin run stopped on RSZ-3006 and it ran again without margin) and 54 hold endpoints
       repaired with 50 hold cells; 1,531 nets of the patch, every one of 61,848 nets routed again,
       markers 18,121, 2,187, 1,218, 31, 6, 6 and 0 after iteration 6
     - 64 min
   * - extraction and repair
     - setup +71.5 ps at SS and hold +7.3 ps at FF on the project's extraction; nothing to repair,
       0 cells added
     - 4 min
   * - input hold
     - 6 gates on the paths from ``id[0]`` changed from SLVT to LVT (``u_bus_in/_332_``, ``_334_``,
       ``hold5695``, ``_339_``, ``_340_``, ``_341_``)
     - 1 min

The 355 new cells are the 36 flops, the 223 gates of the cones, 54 hold cells and 42 buffers of the
slew repair, against the goal of 406. The first sign-off of this database (before the input hold
stage) read -2.3 ps of hold at FF from ``id[0]`` to ``u_bus_in/symbol_first``, a released input path
that release 1.0 signed off at +1.4 ps and that the full reroute moved. The flow's own timer reads such
input paths about 15 ps more favourably than sign-off (runs/release-1.0.rst), so the input hold stage
slows every input path under 20 ps there, with gates of the same footprint so that no wire moves.
Sign-off then read +5.0 ps on it.

``make signoff THREADS=14`` on a clean clone at commit 7aea266, with every stage kept by its content
hash, took 37 minutes:

- Release 1.0: SIGNOFF PASS, 29 passed, every view check and fault test passing, own scripts 6 of 6,
  the figures of run p1 release.
- Release 1.1: 27 checks passed, among them slack (36 of 36), clocks, electrical, equiv, rtl, gatesim
  24 of 24, bench 15 of 15, coverage, mutants, drc, lvs, routing and ir. Failed: frozen, which named
  the six swapped gates as exceptions that match no change (they left the list in commit 29e242e), and
  record (no row yet). Open: the ``nets_rerouted`` goal.
- The view checks of release 1.1 and their fault tests pass: models within 0.30 ps at SS, TT and FF,
  the six standalone SDCs, the 93 east and west pin pairs, the 10 M7 bands, and abutment hold +122.3 ps
  at FF and +257.0 at SS (-177.7 ps with a neighbour clocked 300 ps late).
- The project's own scripts pass 6 of 6 from the patched copy: scan flush of 8 chains (five of 1,592,
  three of 1,591) in 4,840 cycles, four-state run of the patched RTL, clock insertion 334.5 ps at SS,
  260.5 at TT and 225.7 at FF with SRAM lead +47.1 to +75.4 ps at FF (estimate), SLVT 7,755 of 61,333
  cells (12.6%), floorplan and chains, drop 0.54% (estimate). The new flops now read their parasitics
  (no STA-1648).

``signoff run signoff/tdec-eco.toml --record -j 10`` at commit 29e242e on the same database ended in
SIGNOFF OPEN with 28 checks passed, frozen 10 of 10 among them, and only the ``nets_rerouted`` goal
open; its figures are in runs/signoff.csv. Sign-off counts the six gates of the input hold stage as
resized.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run p1 release, deca53c)
     - run p1 eco full (defeaa1)
     - run p1 eco (30ddfd9, 7aea266)
   * - setup at SS, TT, FF (func)
     - +75.0, +242.7, +316.4 ps
     - +80.5, +242.8, +315.7 ps
     - +71.5, +240.4, +313.9 ps
   * - hold at SS, TT, FF (func and shift)
     - +17.6, +18.1, +1.4 ps
     - +15.0, -5.2, -24.3 ps
     - +17.4, +19.3, +5.0 ps
   * - clock slew at TT, port register skew at SS
     - 51.6 ps, 41.6 ps
     - 92.8 ps, 41.2 ps
     - 52.5 ps, 41.6 ps
   * - placed cells, cell area, utilization
     - 60,986, 9,417.8 um2, 55.2%
     - 61,274, 9,453.0 um2, 55.3%
     - 61,333, 9,460.0 um2, 55.3%
   * - cells added, removed, resized, moved; nets routed again
     - n/a
     - 296, 8, 0, 0; 25,437
     - 355, 8, 6, 0; 26,487
   * - power at the workload, static drop (estimates)
     - 65.4 mW, 0.54%
     - 65.5 mW, 0.54%
     - 65.4 mW, 0.54%
   * - scan chains
     - 8, seven of 1,587 and one of 1,588
     - 8, five of 1,592 and three of 1,591
     - 8, five of 1,592 and three of 1,591
   * - bench, gate-level, coverage, mutants
     - 11/11, 16/16, 100/100%, 28/30 and 16/20
     - 15/15, 24/24, 100/100%, 28/30 and 16/20
     - 15/15, 24/24, 100/100%, 28/30 and 16/20
   * - wire length
     - 436,767 um
     - 441,177 um
     - 443,760 um

The picture of this database, runs/release-1.1.png, is drawn by flow/image.py from its final
database, in the colours of doc/final.png; the new cells are too few to stand out at this scale.

Power
-----

The sign-off power figure adds ``power.macro_mw`` to what the SRAMs' kit Liberty already states, so it
counts the SRAMs twice. In run p1 release the eight macros held 30.2 mW of the 65.4 mW (per instance
in the power check's report), and the specification's budgets add 14.0 mW. Under the specification's
assumption, with the kit models' SRAM power taken out, release 1.0 draws 35.2 mW a copy and about
0.56 W a row of sixteen. Run p1 eco reads 65.42 mW against 65.36 mW, taking the kit models' SRAM
power as unchanged, so release 1.1 also draws about 35.2 mW a copy and 0.56 W a row (estimate). The drop stays signed off on the larger figure, which only makes it conservative.

ECO targets
-----------

The configuration holds three goals, from the patch's synthesis:

- ``cells_added`` at most 406: the 259 cells of the cones (36 flops and 223 gates) and at most one
  hold cell for each of the 147 endpoints of the patch.
- ``cells_removed`` at most 8: the released gates and hold cells of the changed registers' inputs that
  have no other load.
- ``nets_rerouted`` at most 1,100: the nets with a pin on a cell of the patch (about 450) and the nets
  whose wires cross a new cell (648 in run p1 eco full).

The last bound rests on the placement of run p1 eco full. In run p1 eco the new flops sit beside their
chain neighbours and the slew and hold repairs add 96 cells, so 1,075 nets cross a new or changed cell
and the patch counts 1,531 nets: even a clean incremental route of that patch would miss the goal. The
goal is left as derived.

Release 1.0 again
-----------------

``make signoff-release THREADS=7`` on a clean clone at commit e8ffab0, on the kept release 1.0 database,
beside the ECO work: SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt, levels,
faults), every view check and fault test passing, own scripts 6 of 6, 33 min. Every figure equals run
p1 release. The ``make signoff`` of run p1 eco (above) repeated this result.

Open
----

- Release 1.1 is not signed off, on one item: the ECO stage routes every net again, so the
  ``nets_rerouted`` goal fails (26,487 against 1,100), and it stays in signoff/pending. Every other
  check of the ECO configuration passes on run p1 eco.
- Incremental routing: three attempts on the edit and one on a three-cell repair left markers or
  stopped on DRT-1231 (above), so the target stays listed with its best figure: 654 markers after
  two iterations of attempt 2.
- No ``--release`` run of the ECO configuration, since it cannot pass with the goal open.
- The power figure of release 1.1 is an estimate on the specification's SRAM budgets, as for release
  1.0.
