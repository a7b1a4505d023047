Release 1.0
===========

Release 1.0 of ``tdec`` is the block of run p1 release: ``make signoff THREADS=10`` on a clean clone of
this repository at commit deca53c (RTL of commit 0d13d4e), which ended in SIGNOFF PASS with the
project's own scripts and the view checks passing. Nothing that builds the design (RTL, constraints,
flow, view scripts, sign-off configuration) changed after that commit; later commits add records,
documents, ``scripts/clock_nets.tcl`` and the classing in ``scripts/hold_shift.py``, which read a
finished database and build nothing.

How the run was made
--------------------

The clone's build folder held the stages up to routing from run p1 final: a rebuild from an empty
build folder of commit 5dbb4b8, 10 threads. The inputs of those stages (RTL, synthesis settings,
floorplan, placement, clock tree and route scripts, flow SDC) are the same at deca53c, so the content
hashes kept them, and ``make signoff`` started at the extraction of the routed database. The change
that made the difference is in the ECO stage (commit 309df4c): the hold margins for registers moved to
new clock nets and for the full detailed route, set from the figures of run p1 final
(hold-margin-and-eco.rst). signoff/pending was empty before the run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - run
   * - synthesis
     - 1 min 47 s
     - p1 final, 5dbb4b8
   * - floorplan, power grid, scan flops
     - 35 s
     - p1 final, 5dbb4b8
   * - global placement and repair
     - 5 min 15 s
     - p1 final, 5dbb4b8
   * - clock tree
     - 5 min 8 s
     - p1 final, 5dbb4b8
   * - route (global route, repair, detailed route)
     - 1 h 20 min
     - p1 final, 5dbb4b8
   * - extraction, ECO with a full detailed route, extraction
     - 1 min 43 s, 1 h 13 min, 2 min 15 s
     - p1 release, deca53c
   * - fill, picture, GDS
     - 3 min 29 s
     - p1 release, deca53c
   * - views, one session a corner
     - 12 min
     - p1 release, deca53c
   * - sign-off run (``-j 10``, 18 min) with the view checks and their fault tests beside it (4 threads),
       then the own scripts
     - 29 min
     - p1 release, deca53c

``make signoff`` took 2 h 2 min (7,295 s) from the extraction of the routed database; with the stages
before it, a rebuild from an empty build folder takes about 3 h 35 min on 10 threads.

To show that the kept stages rebuild from committed files, ``make route THREADS=10`` then ran on a
fresh clone of commit 5211e50 (the same flow, constraints and RTL as deca53c) with an empty build
folder, in 1 h 38 min. Every stage hash up to routing equalled the kept build's, the route log's
slack and marker lines were the same, and its ``route.odb`` was byte for byte the one that the release
run started from. The ECO stage onward was not run again on that clone.

ECO stage
---------

::

    [INFO FLW-0415] eco: 17 leaf clock nets above 55.0 ps, 17 split
    [INFO FLW-0417] eco: 207 port registers, mean clock arrival 261.5 ps, 3 buffers ahead of early ones
    [INFO RSZ-0032] Inserted 1450 hold buffers.
    [INFO FLW-0410] eco: 1470 cells added or resized with a hold margin of 15.0 ps
    [INFO DRT-0199]   Number of violations = 17745.
    [INFO FLW-0412] eco: detailed route, 0 violations
    [INFO FLW-0401] after eco: worst max slack 75.0 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] after eco: worst min slack 13.2 ps, tns 0.0 ps at the fast corner

Sign-off
--------

The sign-off run inside ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 397 s
    PASS  clocks       10 of 10 items passed, 696 s
    PASS  rtl          6 of 6 items passed, 834 s
    PASS  drc          3 of 3 items passed, 978 s
    PASS  routing      6 of 6 items passed, 1075 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, with the command's reasons: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), rebuilt (no committed view is listed), levels (no macro is a hardened
block), faults (none listed). The DRC deck ran on 72 of the die's 360 windows, as the command draws
them; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; the SRAMs were black
boxes taken as their LEF pins in both.

Then, on the same database and the same clone, ``signoff run signoff/tdec.toml --record -j 12`` wrote
runs/signoff.csv (SIGNOFF PASS, 28 passed, record not compared), and ``signoff run
signoff/tdec.toml --release -j 12`` compared the figures with that record under the release bars, in
16 minutes::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report reads verdict PASS with release true and no check left out.

Worst paths (sign-off, run p1 release)
--------------------------------------

Setup at SS in func, +75.0 ps (the capture register and the launch register are both behind ECO clock
buffers; four hold delay cells lie on the path)::

    Startpoint: u_control/bwd_window[1]$_DFF_P_
    Endpoint: u_boundary/outer_beta_init[14]$_SDFF_PN0_
      0.3076 ^ u_control/bwd_window[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.9574 v u_boundary/hold8978/Y (HB4xp67_ASAP7_75t_L)
      1.2841 v u_boundary/outer_beta_init[14]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      1.3591   data required time
      0.0750   slack (MET)

Hold at FF in func and shift, +1.4 ps, an input path from the ID strap::

    Startpoint: id[0] (input port clocked by clk)
    Endpoint: u_bus_in/symbol_first$_DFF_P_
      0.1588 ^ u_loader/g_pack[2].symbol[12]$_DFF_P_/CLK   (reference of the input budget)
      0.2392 v u_bus_in/symbol_first$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      0.2378   data required time
      0.0014   slack (MET)

The project's extraction timed this endpoint at +16.2 ps after the ECO stage. Both count the input
budget from the register whose clock arrival lies nearest the mean arrival, which the sign-off
command's SDC helper picks over the corners loaded. The flow loads the slow and fast corners together
and picks ``g_outer[1].u_siso/beta_out[2]``, clocked at 173.6 ps at FF; sign-off loads one corner and at
FF picks ``u_loader/g_pack[2].symbol[12]``, clocked at 158.8 ps. The data path is the same in both
(80.5 and 80.4 ps from the reference to the D pin), so the flow's hold figure for inputs at FF is
14.8 ps too high, and its hold repair did not see the path as short. Read on run p1 release's final
database with the flow's constraints and the ECO stage's extraction (``report_checks -corner fast``).
The pin is a strap tied at the top, so the path does not switch in use, but the margin of 1.4 ps is
the smallest in the block. A flow that repairs input hold with the fast corner's own reference would
close this gap; the flow does not do that yet. Hold at SS and TT: +17.6 and +18.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run p1 final (7059da5)
     - run p1 release (deca53c)
   * - setup at SS, TT, FF (func)
     - +92.3, +244.0, +316.4 ps
     - +75.0, +242.7, +316.4 ps
   * - hold at SS, TT, FF (func and shift)
     - +16.6, +6.9, -1.4 ps
     - +17.6, +18.1, +1.4 ps
   * - shift setup at SS
     - +7,497.7 ps
     - +7,496.5 ps
   * - clock slew at TT
     - 50.0 ps
     - 51.6 ps, none over 60
   * - port register skew at SS, TT, FF (limit 55.6)
     - 42.1 ps at SS
     - 41.6, 35.4, 37.1 ps
   * - placed cells (without taps and fill), cell area
     - 59,677, 9,284.2 um2
     - 60,986, 9,417.8 um2
   * - utilization (cells and macros over the core)
     - 54.8%
     - 55.2%
   * - power at the workload (TT), static drop (estimates)
     - 65.3 mW, 0.54%
     - 65.4 mW, 0.54% VDD, 0.50% VSS
   * - wire length, vias
     - 436,103 um
     - 436,767 um, 620,514
   * - routing, DRC (72 of 360 windows), LVS, RTL comparison, equivalence
     - pass
     - pass
   * - gate-level runs, bench, coverage, mutants
     - 16/16, 11/11, 100/100%, 28/30 and 16/20
     - 16/16, 11/11, 100/100%, 28/30 and 16/20

Own scripts
-----------

``scripts/signoff_own.sh`` on the final database: 6 passed, 0 failed.

- Scan flush: 12,697 of 12,697 scan flops on 8 chains (seven of 1,587, one of 1,588), 4,828 cycles at
  10 ns on the final netlist.
- Four-state run: outputs known from cycle 5, frame 7 decoded from power-up.
- Clock (``scripts/check_clock.tcl``, own extraction): insertion 333.7 ps at SS, 259.8 at TT and 221.8
  at FF against 350; register skew 147.3, 116.1 and 101.5 ps; the SRAM branch leads the register mean
  by +46.9 to +75.2 ps at FF (at least 40) and +76.2 to +116.0 ps at SS. Estimates, since the SRAM
  clock pins' timing comes from the typical-only views.
- SLVT share: 7,682 of 60,986 standard cells, 12.6% (limit 32%).
- Floorplan and scan: every check passed, chains balanced within one flop.
- Static drop 0.54% against the block's 1% budget (estimate, SRAM power from the specification's
  budgets).

View checks
-----------

Beside the sign-off run, each passed and each rejected its planted fault: the M7 bands in the abstract
(10 bands free, 11 obstructions in the gaps), the east/west pins in the abstract and the database (93
pairs), the six standalone SDCs (416 port slacks each within 0.001 ps of the block's own constraints),
the Liberty models at SS, TT and FF (every port within 0.30 ps of the block), and the hold margin of
the abutment timed flat on two copies (+124.4 ps at FF, +258.8 ps at SS; -175.6 ps with the east copy
clocked 300 ps late).

Open
----

Nothing is open in signoff/pending. What rests on estimates is listed in doc/integration.rst (SRAM
timing views, SRAM power budgets). The input hold margin above (+1.4 ps at FF) is the smallest figure
in the block; the flow reads it 14.8 ps higher, because it counts the input budget from another
register with two corners loaded (above).
