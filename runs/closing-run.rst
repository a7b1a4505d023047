Closing run
===========

Run p1 closing rebuilt the block on an empty build folder of this machine with 10 threads: synthesis
with the RTL of commit 0d13d4e, the floorplan, placement and clock tree with the flow of commit
6be0c0f, and routing with the flow of commit 09879de. ``make signoff THREADS=10`` then ran the ECO
stage, fill, GDS, the views and their checks, the whole sign-off run and the project's own scripts in
one command. Earlier attempts at the clock-tree and route stages that stopped or were replaced are in
clock-slew.rst.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - floorplan, power grid, scan flops
     - 42 s
   * - global placement and repair
     - 5 min 23 s
   * - clock tree
     - 5 min 23 s
   * - route (global route, repair, detailed route)
     - 1 h 17 min
   * - synthesis
     - 1 min 56 s
   * - extraction, ECO, extraction
     - 4 min 30 s
   * - fill, picture, GDS
     - 2 min 53 s
   * - views
     - 9 min 47 s
   * - view checks and their fault tests
     - about 25 min
   * - sign-off run, ``-j 10``
     - 16 min 25 s

Sign-off
--------

SIGNOFF FAIL, 26 checks passed and three failed::

    FAIL  slack        36 of 38 items passed
            fail pending/hold/func/FF: nothing fails under the pending row tdec:slack:hold/func/FF: remove the row
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.059581 ns (at most 0.05555), u_loader/g_pack[0].symbol[26]$_DFF_P_/CLK at 0.2019, mean 0.2614; 1 of 207 port registers over
            fail slew/func/TT: 74.973 ps (at most 60), g_inner[0].u_siso/ws_data_pipe[1][24]$_DFF_P_/CLK; 36 of 12697 pins over
    FAIL  record       14 of 15 items passed
            fail setup_slack_ns: 0.075081, recorded as 0.15124 (within 0.0222)

The slack check failed only on the two hold rows of the pending list, which hold no longer needs: the
rows are removed. The clock slew rows carry the new figures, and the port register skew is listed as
a new row. The record check compares with the figures of the first routed block, which had 76 ps
more setup slack. We reran the sign-off with ``--record`` on the new pending list, on the same
database::

    OPEN  clocks       7 of 10 items passed
    SIGNOFF OPEN tdec (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       13 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - run p1 route (e959e53)
     - run p1 closing
   * - setup at SS, TT, FF (func)
     - +151.2, +273.0, +339.0 ps
     - +75.1, +243.6, +316.5 ps
   * - hold at SS, TT, FF (func)
     - +5.3 at SS, -0.6 at FF
     - +16.2, +11.6, +2.3 ps
   * - clock slew at TT
     - 99.2 ps, 98 pins over 60
     - 75.0 ps, 36 pins over 60
   * - port register skew at SS
     - within 55.6 ps
     - 59.6 ps on one register
   * - rtl comparison
     - 184 registers differ, 57 undecided
     - pass, every register proved
   * - cells without taps and fill
     - 57,837
     - 59,516
   * - cell area
     - 9,094.1 um2
     - 9,264.0 um2
   * - power at the workload, static drop
     - 65.2 mW, 0.54%
     - 65.1 mW, 0.54% (estimates)

Setup lost 76 ps at SS. The worst setup path at SS (sign-off's setup.rpt, func) runs from the
controller into the boundary store and carries four delay cells that hold repair added::

    Startpoint: u_control/bwd_window[0]$_DFF_P_
    Endpoint: u_boundary/inner_beta_init[4]$_SDFF_PP0_
         1    0.9113    0.0303    0.0809    0.9397 v u_boundary/hold7493/Y (HB4xp67_ASAP7_75t_L)
         1    0.5849    0.0261    0.0763    1.0399 v u_boundary/hold7494/Y (HB4xp67_ASAP7_75t_L)
         1    1.2247    0.0345    0.0857    1.1645 v u_boundary/hold7495/Y (HB4xp67_ASAP7_75t_L)
         1    0.9909    0.0320    0.0669    1.2471 ^ hold7496/Y (HB4xp67_ASAP7_75t_L)
                                            0.0751   slack (MET)

Those four cells add 312 ps to a path that also has to meet hold through other branches of the same
cone, so the larger hold margin costs setup there. The worst hold path at FF runs from ``id[0]`` to
``u_bus_in/symbol_first`` with +2.3 ps.

Own scripts
-----------

``scripts/signoff_own.sh`` on final.odb: 6 passed, 0 failed.

- Scan flush of all 8 chains on the final netlist (4,828 cycles at 10 ns), chains of 1,587 and 1,588.
- Four-state run: outputs known from cycle 5, frame 7 decoded from power-up.
- Clock on the views' extraction: insertion 108.0 to 323.9 ps at SS and 70.0 to 220.8 ps at FF, skew
  137.4 and 100.4 ps; SRAM clock lead on the register mean +47.0 to +75.3 ps at FF.
- SLVT: 7,662 of 59,516 cells (12.9%).
- Floorplan, pins and scan: all passed.
- Static drop 0.54% against the block's 1% budget (estimate).

Views
-----

``make check-views check-views-fault`` passed on this database: the LEF bands, the east/west pins in
the abstract and the database, the six standalone SDCs (port slacks within 0.002 ps of the block's),
and the Liberty models within 0.30 ps of the block at SS, TT and FF. Each check rejected its planted
faults.
