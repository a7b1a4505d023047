Release 1.2
===========

Release 1.2 of ``tdec`` is the block of run p1 release 1.2b: the RTL of commit 182cdb4 laid out from an
empty build folder by the flow of commit 2ac7057. Its RTL is release 1.1's, with the frame status in word
78, and the output unit inserts no word while either reset register is set. In releases 1.0 and 1.1 the
insertion followed only the first reset register, while the word register is cleared by the second, so
after a reset of exactly one cycle the next word of the abandoned frame left in the first idle slot after
the reset. The ``reset`` bench run now ends with resets of 1, 2 and 3 cycles and fails on the RTL before
the fix (verification notes, One-cycle reset runs).

The block was laid out again rather than as an ECO because no release database was at hand. An ECO
would first have rebuilt release 1.0 and then release 1.1 on it, two full detailed routes before the
change itself. The new layout carries the frame status in its RTL, so the release 1.1 ECO scripts (eco/,
``signoff/tdec-eco.toml``) are no longer part of the build. They run at commit 4df8fba.

Two runs made release 1.2:

- Run p1 release 1.2, flow of commit ec434fb, which adds the input hold stage of release 1.1
  (``flow/hold_inputs.tcl``) between the ECO stage and finish. Its sign-off failed on hold at FF on one
  scan input path, clock slew at TT on one leaf clock net and data slew at SS on one net, and the
  project's clock script found 4 SRAM clock pins under their 40 ps lead at FF.
- Run p1 release 1.2b, flow of commit 2ac7057, which adds the sign-off view ECO stage
  (``flow/signoff_eco.tcl``) after the input hold stage. It repeats run p1 release 1.2 up to that stage
  and repairs those four items there. ``signoff run signoff/tdec.toml --record`` and ``--release`` at
  commit e121680 both ended in SIGNOFF PASS, with signoff/pending empty. This is release 1.2.

Run p1 release 1.2: how it was made
-----------------------------------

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

Run p1 release 1.2: ECO stage
-----------------------------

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

Run p1 release 1.2: sign-off
----------------------------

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

Run p1 release 1.2: the three failures
--------------------------------------

Hold at FF on ``scan_in[4]`` to the SI pin of the first flop of chain 4, -4.7 ps in both modes (+0.7 at
TT, +4.6 at SS). The path has a hold buffer and the port buffer, both LVT. Sign-off counts the input
budget from ``g_inner[0].u_siso/tag[1][33]``, clocked at 161.0 ps at FF. The flow, with the slow and
fast corners loaded, counts it from ``g_inner[0].u_siso/bwd_valid_pipe[5]`` at 189.3 ps and reads the
same path at +23.6 ps (``report_checks -path_delay min -from scan_in[4] -corner fast`` on the input hold
stage's input). Release 1.0 showed the same class at 14.8 ps on ``id[0]``. Here the gap is 28.3 ps,
larger than the input hold stage's 20 ps margin, and its swap from SLVT to LVT has nothing to swap on
this path, so the fix needed a delay cell and its routing.

Clock slew at TT, 69.6 ps on 8 of the 9 register clock pins of ``clknet_3_5__leaf_u_window/inner_clk``,
which a BUFx24 SLVT drives. The ECO stage read 70.8 ps at SS and would have split the net, but its
registers are already at 327.5 ps of insertion at SS, and with the 25 ps it allows for one more stage
they would pass the 345 ps it keeps under the 350 ps limit. The other two nets that it left whole pass
sign-off at TT.

Data slew at SS, 16 pins over 320 ps, worst 343.7 ps (302.4 ps at TT). Fifteen are loads of
``u_extrinsic/net4520``, which a BUFx2 LVT drives to 17 pins. In that flow no stage after the route
stage repaired slew, and the ECO stage's full detailed route lengthened the net.

Run p1 release 1.2: own scripts and view checks
-----------------------------------------------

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

Run p1 release 1.2b: how it was made
------------------------------------

``make route THREADS=12`` and then ``make final views THREADS=14`` on a clean clone of commit 53917e6
(flow as at commit 2ac7057) with an empty build folder, 2 h 32 min in all. The thread counts are those of
run p1 release 1.2, and the stages up to the input hold stage gave its figures again: the route stage
inserted the same 1,919 hold buffers and its detailed route went 18,511, 2,039 and 1,219 markers over
the first three iterations, the ECO stage's detailed route 18,681, 2,003, 1,108, 7 and 0, and the first
sessions of the new stage read the hold, slew and clock slew figures of run p1 release 1.2's sign-off.
The stages ran faster than in run p1 release 1.2 on this machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - threads
   * - synthesis
     - 1 min 31 s
     - 12
   * - floorplan, power grid, scan flops
     - 34 s
     - 12
   * - global placement and repair
     - 4 min 16 s
     - 12
   * - clock tree
     - 3 min 34 s
     - 12
   * - route (global route, repair with 1,919 hold buffers, detailed route)
     - 52 min 46 s
     - 12
   * - extraction, ECO with a full detailed route, extraction
     - 1 min 24 s, 36 min 38 s, 1 min 5 s
     - 14
   * - input hold
     - 49 s
     - 14
   * - sign-off view ECO: target sessions at FF, SS and TT
     - 1 min 34 s
     - 14
   * - sign-off view ECO: edit session with a full detailed route, extraction, sessions of what is left
     - 36 min 34 s, 1 min 9 s, 1 min 24 s
     - 14
   * - fill, picture, GDS
     - 1 min 49 s
     - 14
   * - views, one session a corner
     - 7 min 5 s
     - 14

Run p1 release 1.2b: sign-off view ECO stage
--------------------------------------------

Sign-off times each corner alone and counts the input budgets from the register nearest the mean clock
arrival at that corner, while the flow's sessions load two corners. The stage therefore first runs one
session for each corner with the functional constraints on the input hold stage's database and the ECO
stage's extraction, and lists what sign-off would fail or nearly fail. Its 9 targets::

    hold {g_inner[0].u_siso/ws_counts[3][23]$_DFF_P_/SI} -4.68 0
    sram u_extrinsic/u_xb0/u_macro/wclk 40.71 43.0
    sram u_extrinsic/u_xb0/u_macro/rclk 39.81 43.0
    sram u_extrinsic/u_xb1/u_macro/wclk 39.62 43.0
    sram u_extrinsic/u_xb1/u_macro/rclk 38.75 43.0
    sram u_window/u_ws1/u_macro/clk 37.36 43.0
    slew u_extrinsic/net4520 343.7 300.0
    slew u_window/_0554_ 316.8 300.0
    clock clknet_3_5__leaf_u_window/inner_clk 69.6 55.0

The hold figure, -4.68 ps at FF, and the slews, 343.7 ps at SS and 69.6 ps at TT, are those of run p1
release 1.2's sign-off. The edit session at FF::

    [INFO FLW-0772] signoff eco: clknet_3_5__leaf_u_window/inner_clk at 69.6 ps of clock slew, clkbuf_3_5__f_u_window\/inner_clk moved to (104.9, 91.3)
    [INFO FLW-0773] signoff eco: u_extrinsic/net4520 at 343.7 ps of slew, 17 loads behind signoff_slewbuf_1
    [INFO FLW-0773] signoff eco: u_window/_0554_ at 316.8 ps of slew, 1 loads behind signoff_slewbuf_2
    [INFO FLW-0775] signoff eco: u_extrinsic/u_xb0/u_macro/wclk leads by 40.7 ps, u_extrinsic/u_xb0/sram_clkbuf_u_xb0_15072 of 4 repeaters taken out
    [INFO FLW-0775] signoff eco: u_extrinsic/u_xb1/u_macro/wclk leads by 39.6 ps, u_extrinsic/u_xb1/sram_clkbuf_u_xb1_15076 of 4 repeaters taken out
    [INFO FLW-0775] signoff eco: u_window/u_ws1/u_macro/clk leads by 37.4 ps, u_window/u_ws1/sram_clkbuf_u_ws1_15059 of 4 repeaters taken out
    [INFO RSZ-0046] Found 82 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 83 hold buffers.
    [INFO FLW-0777] signoff eco: hold repaired at FF with a margin of 14.0 ps
    [INFO FLW-0778] signoff eco: 86 cells added or moved
    [INFO FLW-0780] signoff eco: 61328 nets to route again, every routed net
    [INFO FLW-0784] signoff eco: detailed route, 0 violations

The read and write clocks of each extrinsic SRAM share their chain, so three repeaters went. The full
detailed route went 18,468, 2,060, 1,074, 19, 1, 1 and 0 markers in one session, with no stop on a pin
without access point. On the stage's extraction the same three sessions listed no target left.

Run p1 release 1.2b: sign-off
-----------------------------

At commit e121680, which empties signoff/pending and changes no input of the build, two runs side by
side on the final database: ``signoff run signoff/tdec.toml --record -j 8`` in 15 min and ``signoff
run signoff/tdec.toml --release -j 6 --out build/signoff/tdec-release`` in 18 min::

    SIGNOFF PASS tdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second line is the ``--release`` run, whose record check passed 15 of 15 items. Passed in both: lock,
size, structure, bench (15 of 15 items), crossings, design, coverage (100% of 1,059 lines and 331
branches), equiv, placement, grid, lvs, electrical, parasitics, corners, slack (36 of 36), macros, power,
exceptions, constrained, clocks, sdc, gatesim (24 of 24), ir, routing (0 opens, shorts or rule
violations), rtl (every register proved), drc, mutants (28 of 30, 16 of 20 in control) and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - run p1 release 1.2 (7b3833d)
     - run p1 release 1.2b (e121680)
   * - setup at SS, TT, FF in func (ps)
     - +77.0, +301.8, +358.1
     - +56.9, +221.5, +306.7
   * - hold at SS, TT, FF (ps)
     - +4.6, +0.7, -4.7
     - +7.9, +11.5, +1.1
   * - clock slew at TT (ps)
     - 69.6 on 8 pins
     - 52.7
   * - port register skew at SS, TT, FF (ps)
     - 38.9, 39.0, 39.5
     - 38.3, 38.6, 39.2
   * - data slew at SS (ps)
     - 343.7 on 16 pins
     - 296.5, none over 320
   * - cells after routing, cell area (um2)
     - 60,826, 9,424.1
     - 60,908, 9,431.8
   * - power at the workload, drop on VDD
     - 65.6 mW, 0.52%
     - 65.6 mW, 0.52%

Power and drop rest on the SRAMs' typical-only models and the specification's SRAM budgets, so both are
estimates, as is every figure on an SRAM path.

The worst setup path at every corner is now the input path from ``id[1]`` to
``u_bus_in/table_write``, which carries three hold buffers that the edit session added
(``hold10471``, ``u_bus_in/hold10472`` and ``hold10473``; none is in the ECO stage's database), since
the edit session counts input budgets at FF from sign-off's reference register. That takes 20.1 ps of
setup at SS. The smallest margin is +1.1 ps of hold at FF on the scan link from
``u_window/inner_stage[45]`` to ``u_window/inner_stage[71]``: the edit session left no endpoint under
+14.0 ps at FF, and the full detailed route and extraction took 12.9 ps or more from this one, more
than the 9 ps that the stage allows for them.

Run p1 release 1.2b: own scripts and view checks
------------------------------------------------

``make check-views check-views-fault THREADS=4``, then ``THREADS=12 bash scripts/signoff_own.sh`` on
the final database, both at commit e121680. The own scripts ran before the sign-off report existed, so
the drop check failed on the missing report; ``python3 scripts/check_drop.py
build/signoff/tdec/report.json 1.0`` passed once the ``--record`` run had written it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - models against the block
     - pass, within 0.38 ps on every port at SS, TT and FF
   * - standalone SDC
     - pass, 6 files, 416 port slacks each within 0.001 ps
   * - pins and M7 bands
     - pass, 93 pairs, 10 bands
   * - abutment hold
     - pass, +77.1 ps at FF and +176.6 ps at SS (release 1.0: +124.4 and +258.8); -222.9 ps with the
       east copy clocked 300 ps late
   * - fault tests of the view checks
     - pass, each check rejects its faulty input
   * - scan flush
     - pass, 8 chains (five of 1,592 flops, three of 1,591), 4,840 cycles
   * - four-state run
     - pass, outputs known from cycle 5 to 4,598
   * - clock insertion
     - pass, 337.3 ps at SS, 267.2 at TT, 229.5 at FF, within 350
   * - SRAM clock lead at FF
     - pass, +46.5 to +62.9 ps against 40 (was +37.4 to +61.4 in run p1 release 1.2); estimate
   * - SLVT share
     - pass, 14.0% (8,543 of 60,908 cells)
   * - floorplan and pins
     - pass
   * - static drop
     - pass, 0.52% against the block's 1%

Not run
-------

- ``make signoff`` as one command: the build, the two sign-off runs, the view checks and the own scripts
  of run p1 release 1.2b ran as the separate steps above with the settings that ``make signoff`` uses,
  apart from the thread counts, ``--record`` and the second run with ``--release``.
- A run of the sign-off view ECO stage on a database with other misses. It has run once, on this
  database, and its repairs of shift-mode misses rest on the functional constraints (the shift mode
  failed on the same pins as func in run p1 release 1.2).
