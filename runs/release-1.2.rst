Release 1.2
===========

Release 1.2 of ``tdec`` is the block of run p1 release 1.2, laid out anew from the RTL of commit 182cdb4
with the flow of commit ec434fb. Its RTL is release 1.1's, with the frame status in word 78, and the
output unit inserts no word while either reset register is set. In releases 1.0 and 1.1 the insertion
followed only the first reset register, while the word register is cleared by the second, so after a
reset of exactly one cycle the next word of the abandoned frame left in the first idle slot after the
reset. The ``reset`` bench run now ends with resets of 1, 2 and 3 cycles and fails on the RTL before the
fix (verification notes, One-cycle reset runs).

We laid the block out again rather than as an ECO because no release database was at hand. An ECO would
first have rebuilt release 1.0 and then release 1.1 on it, two full detailed routes before the change
itself. The new run carries the frame status in its RTL, so the release 1.1 ECO scripts (eco/,
``signoff/tdec-eco.toml``) are no longer part of the build. They run at commit 4df8fba.

The one flow change is the input hold stage of release 1.1 (``flow/hold_inputs.tcl``), which now runs
between the ECO stage and finish. In this run it found no input path under its 20 ps margin and swapped
nothing.

Release 1.2 is **not signed off**. Sign-off failed on three checks, each on a handful of pins, and the
items are listed in signoff/pending.

How the run was made
--------------------

``make final views`` on a clean clone of commit ec434fb with an empty build folder, 12 threads up to
routing. After the route stage the build was stopped and ``make
final views THREADS=14`` went on from the extraction of the routed database, with every earlier stage
kept by its content hash. The clone was then pulled to commit 7b3833d, which changes no input of the
build, for the sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - threads
   * - synthesis
     - 2 min 55 s
     - 12
   * - floorplan, power grid, scan flops
     - 1 min 11 s
     - 12
   * - global placement and repair
     - 8 min 22 s
     - 12
   * - clock tree
     - 6 min 47 s
     - 12
   * - route (global route, repair with 1,919 hold buffers, detailed route)
     - 1 h 58 min
     - 12
   * - extraction, ECO with a full detailed route, extraction
     - 2 min 25 s, 1 h 15 min, 2 min 35 s
     - 14
   * - input hold, fill, picture, GDS
     - 6 min 23 s
     - 14
   * - views, one session a corner
     - 17 min
     - 14

The detailed route of the route stage went 18,511, 2,039 and 1,219 markers over its first three
iterations and ended at 0 after the sixth. The ECO stage's full detailed route went 18,681 and 2,003
markers over its first two and also ended at 0. Both are slower than in run p1 release (60 and 73
min), at a similar marker count.

ECO stage
---------

::

    [WARNING FLW-0413] eco: clknet_3_5__leaf_u_window\/inner_clk at 70.8 ps of clock slew, registers at 327.5 ps leave no room for a stage
    [INFO FLW-0415] eco: 24 leaf clock nets above 55.0 ps, 21 split
    [INFO FLW-0417] eco: 206 port registers, mean clock arrival 266.3 ps, 0 buffers ahead of early ones
    [INFO RSZ-0032] Inserted 1470 hold buffers.
    [INFO FLW-0410] eco: 1491 cells added or resized with a hold margin of 15.0 ps
    [INFO FLW-0412] eco: detailed route, 0 violations
    [INFO FLW-0401] after eco: worst max slack 77.0 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] after eco: worst min slack 11.9 ps, tns 0.0 ps at the fast corner

Final database: 60,826 cells without taps and fill, 3,762 taps, 8 macros, 55.3% utilization, die
240.0 x 149.31 um.

Sign-off
--------

``signoff run signoff/tdec.toml --record -j 10`` on the final database at commit 7b3833d, beside the
views, in 22 minutes::

    FAIL  electrical   11 of 13 items passed, 595 s
            fail slew/func/SS: 16 pins over; worst u_extrinsic/_5085_/A 0.3437 ns (at most 0.32), u_extrinsic/_7357_/A 0.3436 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 600 s
            fail hold/func/FF: -0.004681 ns (at least 0), scan_in[4] to g_inner[0].u_siso/ws_counts[3][23]$_DFF_P_/SI; 1 of 26696 endpoints miss, by 0.004681 ns in all
    FAIL  clocks       8 of 10 items passed, 922 s
            fail slew/func/TT: 69.574 ps (at most 60), u_window/inner_stage[16]$_DFF_P_/CLK; 8 of 12733 pins over
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tdec (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode fails on the same pins. With those six items in signoff/pending, ``signoff run
signoff/tdec.toml --only slack,clocks,electrical -j 14`` on the same database at commit 95fd890 marked
each of them open and found no other failure and no unmatched row (OPEN on all three checks). Every other check passed: lock, size, structure, design, bench
(15 of 15 items), placement, crossings, coverage (100% of 1,059 lines and 331 branches), grid, equiv,
lvs, macros, corners, power, gatesim (24 of 24), exceptions, constrained, sdc, ir, routing (0 opens,
shorts or rule violations), rtl (every register proved), mutants (28 of 30, 16 of 20 in control), drc
(72 of 360 windows) and goals. signoff/pending was empty during the run.

.. list-table::
   :header-rows: 1

   * - figure
     - run p1 release (release 1.0)
     - run p1 release 1.2
   * - setup at SS, TT, FF in func (ps)
     - +75.0, +242.7, +316.4
     - +77.0, +301.8, +358.1
   * - hold at SS, TT, FF (ps)
     - +17.6, +18.1, +1.4
     - +4.6, +0.7, -4.7
   * - clock slew at TT (ps)
     - 51.6
     - 69.6 on 8 pins
   * - port register skew at SS, TT, FF (ps)
     - 41.6, 35.4, 37.1
     - 38.9, 39.0, 39.5
   * - data slew at SS (ps)
     - within 320
     - 343.7 on 16 pins
   * - synthesized cells, cell area (um2)
     - 55,622, 9,417.8
     - 55,087, 9,424.1
   * - die (um)
     - 240.0 x 149.58
     - 240.0 x 149.31
   * - power at the workload, drop on VDD
     - 65.4 mW, 0.54%
     - 65.6 mW, 0.52%

Power and drop rest on the SRAMs' typical-only models and the specification's SRAM budgets, so both are
estimates, as is every figure on an SRAM path.

The three failures
------------------

Hold at FF on ``scan_in[4]`` to the SI pin of the first flop of chain 4, -4.7 ps in both modes (+0.7 at
TT, +4.6 at SS). The path has a hold buffer and the port buffer, both LVT. Sign-off counts the input
budget from ``g_inner[0].u_siso/tag[1][33]``, clocked at 161.0 ps at FF. The flow, with the slow and
fast corners loaded, counts it from ``g_inner[0].u_siso/bwd_valid_pipe[5]`` at 189.3 ps and reads the
same path at +23.6 ps (``report_checks -path_delay min -from scan_in[4] -corner fast`` on the input hold
stage's input). Release 1.0 showed the same class at 14.8 ps on ``id[0]``. Here the gap is 28.3 ps,
larger than the input hold stage's 20 ps margin, and its swap from SLVT to LVT has nothing to swap on
this path. The fix needs a delay cell and its routing.

Clock slew at TT, 69.6 ps on 8 of the 9 register clock pins of ``clknet_3_5__leaf_u_window/inner_clk``,
which a BUFx24 SLVT drives. The ECO stage read 70.8 ps at SS and would have split the net, but its
registers are already at 327.5 ps of insertion at SS, and with the 25 ps it allows for one more stage
they would pass the 345 ps it keeps under the 350 ps limit. The other two nets that it left whole pass
sign-off at TT.

Data slew at SS, 16 pins over 320 ps, worst 343.7 ps (302.4 ps at TT). Fifteen are loads of
``u_extrinsic/net4520``, which a BUFx2 LVT drives to 17 pins. No stage after the route stage repairs
slew, and the ECO stage's full detailed route lengthened the net.

Own scripts and view checks
---------------------------

``make check-views check-views-fault THREADS=4`` beside the sign-off run, then ``THREADS=10 bash
scripts/signoff_own.sh`` on the final database, both at commit 7b3833d.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - models against the block
     - pass, within 0.38 ps on every port at SS, TT and FF
   * - standalone SDC
     - pass, 6 files, port slacks within 0.002 ps
   * - pins and M7 bands
     - pass, 93 pairs, 10 bands
   * - abutment hold
     - pass, +73.3 ps at FF and +172.0 ps at SS (release 1.0: +124.4 and +258.8); -226.7 ps with the
       east copy clocked 300 ps late
   * - fault tests of the view checks
     - pass, each check rejects its faulty input
   * - scan flush
     - pass, 8 chains (five of 1,592 flops, three of 1,591), 4,840 cycles
   * - four-state run
     - pass, outputs known from cycle 5 to 4,598
   * - clock insertion
     - 336.9 ps at SS, 266.6 at TT, 231.3 at FF, within 350
   * - SRAM clock lead at FF
     - **fail** on 4 pins, +37.4 to +39.8 ps against 40 (``u_window/u_ws1``, ``u_extrinsic/u_xb0`` read
       clock, both clocks of ``u_extrinsic/u_xb1``); the others +40.7 to +61.4 ps; estimate
   * - SLVT share
     - pass, 14.0% of 60,826 cells
   * - floorplan and pins
     - pass
   * - static drop
     - pass, 0.52% against the block's 1%

The SRAM lead is the project's margin for the SRAMs' 50 ps input hold on their typical-only views. The
sign-off hold check, which times the SRAM pins with those views and a 10% derate, passed at every
corner, so the 4 pins are listed as a miss of the project's own check and not as a hold failure.

Not run
-------

- ``make signoff`` as one command: the build, the sign-off run, the view checks and the own scripts ran
  as the separate steps above, in the order and with the settings that ``make signoff`` uses, except
  ``--record`` on the sign-off run.
- ``signoff run --release``, which cannot pass with checks failing.
- An ECO for the three failures. Each is a few pins, but two of them need new cells and routing, and
  the last full detailed route took 75 minutes.
