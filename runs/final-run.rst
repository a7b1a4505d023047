Final run
=========

Run p1 final rebuilt the block from a clean clone of this repository on an empty build folder, with
10 threads. ``make cts`` and ``make route`` ran on the clone at commit 5dbb4b8 (RTL 0d13d4e; the
stages up to routing are unchanged since run p1 closing). The clone was then brought to commit
7059da5, whose changes touch only the ECO stage, the view checks and the sign-off recipe, so the
content hashes kept synthesis to routing, and ``make signoff THREADS=10`` ran the ECO stage, fill,
GDS, the views and their checks, the sign-off run and the project's own scripts. A first ECO stage of
commit c52aa1b, which routed only the changed nets, was stopped after two router iterations
(hold-margin-and-eco.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 1 min 47 s
   * - floorplan, power grid, scan flops
     - 35 s
   * - global placement and repair
     - 5 min 15 s
   * - clock tree
     - 5 min 8 s
   * - route (global route, repair, detailed route)
     - 1 h 20 min
   * - extraction, ECO with a full detailed route, extraction
     - 1 min 53 s, 1 h 9 min, 1 min 43 s
   * - fill, picture, GDS
     - 2 min 46 s
   * - views
     - 11 min 45 s
   * - sign-off run (``-j 10``) with the view checks and their fault tests beside it (4 threads)
     - about 25 min
   * - own scripts
     - about 6 min

The route stage repeated run p1 closing's figures at global route (+51.5 ps setup, +14.9 ps hold)
and ended with 0 router markers, 17,793 after the first iteration (17,726 in run p1 closing).

ECO stage
---------

On the extraction of the routed database (+76.9 ps setup at SS, +5.9 ps hold at FF on the project's
extraction), the stage split 17 leaf clock nets above 55 ps at SS, put buffers ahead of the clock
pins of 5 port registers on 3 nets, and repaired hold to 10 ps (5 ps and 5 ps for the full route),
161 cells in all. It then routed every net again from the global-route guides::

    [INFO FLW-0415] eco: 17 leaf clock nets above 55.0 ps, 17 split
    [INFO FLW-0417] eco: 207 port registers, mean clock arrival 261.5 ps, 3 buffers ahead of early ones
    [INFO FLW-0410] eco: 161 cells added or resized with a hold margin of 10.0 ps
    [INFO DRT-0199]   Number of violations = 17851.
    [INFO DRT-0199]   Number of violations = 2291.
    [INFO DRT-0199]   Number of violations = 1234.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0412] eco: detailed route, 0 violations
    [INFO FLW-0401] after eco: worst max slack 87.3 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] after eco: worst min slack -1.4 ps, tns -1.4 ps at the fast corner

The new detailed route moved hold by more than the 5 ps allowed for it. ``scripts/hold_shift.py``
on the hold lists before and after the stage::

    class         pins  worst shift  median shift  worst after
    functional    6643        -18.7          -0.0          4.3
    scan         12409        -22.1           0.0         -1.4
    other         1113         -5.4           0.0         16.0

The median endpoint did not move, but single endpoints lost up to 22.1 ps: the registers moved to new
clock nets, which had no parasitics when hold was repaired, and nets whose new route differs from
the old one. Three scan inputs end under 2 ps on the project's extraction::

    g_outer[0].u_siso/fwd_gamma[25]$_DFF_P_/SI       -1.4 ps
    u_boundary/outer_beta_init[8]$_SDFF_PN0_/SI       +0.2 ps
    g_inner[0].u_siso/ws_data_pipe[1][18]$_DFF_P_/SI  +1.6 ps

Sign-off
--------

The sign-off run inside ``make signoff`` had an empty pending list and ended in SIGNOFF FAIL, 27 checks
passed and only slack failed, on the hold path above at FF in both modes::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001402 ns (at least 0), g_outer[0].u_siso/fwd_gamma[24]$_DFF_P_/QN to g_outer[0].u_siso/fwd_gamma[25]$_DFF_P_/SI; 1 of 26624 endpoints miss, by 0.001402 ns in all
    PASS  clocks       10 of 10 items passed
    SIGNOFF FAIL tdec (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no copy of the locked limits beside it, so the lock check had nothing to compare there;
this repository's own copy is unchanged. The two hold items went into signoff/pending with their
figure, and ``signoff run signoff/tdec.toml --record -j 6`` on the same database (beside the make's
own run) gave the verdict below and wrote runs/signoff.csv.

::

    OPEN  slack        34 of 36 items passed
    PASS  clocks       10 of 10 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tdec (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run p1 closing (09879de)
     - run p1 final (7059da5)
   * - setup at SS, TT, FF (func)
     - +75.1, +243.6, +316.5 ps
     - +92.3, +244.0, +316.4 ps
   * - hold at SS, TT, FF (func)
     - +16.2, +11.6, +2.3 ps
     - +16.6, +6.9, -1.4 ps
   * - clock slew at TT
     - 75.0 ps, 36 pins over 60
     - 50.0 ps, none over 60
   * - port register skew at SS
     - 59.6 ps on one register, limit 55.6
     - 42.1 ps
   * - cells (without taps and fill), cell area
     - 59,516, 9,264.0 um2
     - 59,677, 9,284.2 um2
   * - power at the workload, static drop
     - 65.1 mW, 0.54%
     - 65.3 mW, 0.54%
   * - routing, DRC (72 of 360 windows), LVS, RTL comparison
     - pass
     - pass

Own scripts
-----------

``scripts/signoff_own.sh`` on the final database: 6 passed, 0 failed. The scan flush ran all eight
chains (seven of 1,587 flops and one of 1,588) in 4,828 cycles; the four-state run passed; insertion
was 335.5 ps at SS, 262.9 at TT and 223.5 at FF against 350, with the SRAM branch leading the register
mean by +47.3 to +75.4 ps at FF; SLVT cells are 12.9% against 32%; the floorplan and scan checks
passed; and the static drop of 0.54% is within the block's 1% budget.

The view checks all passed beside the sign-off run, and each rejected its planted fault: the M7 bands,
the east/west pins in the abstract and the database, the six standalone SDCs (port slacks within
0.002 ps of the block's own constraints), the models (within 0.30 ps at SS, TT and FF), and the hold
margin of the abutment (+113.2 ps at FF and +232.8 ps at SS; -186.8 ps with the east copy clocked 300
ps late).

Open
----

- The hold path above misses by 1.4 ps at FF. It is listed in signoff/pending. A repair needs an ECO
  round whose routing does not move the endpoints again: either the incremental route of the changed
  nets brought to converge (its M1 and M2 spacing markers were not understood), or a hold margin in the
  full-route round that covers the 22.1 ps seen here, at the cost of more delay cells.
