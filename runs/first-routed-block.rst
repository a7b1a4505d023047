First routed block
==================

Run p1 route took the clock tree of commit cd84f15 (spread placement, SRAM clock chains, scan order
by clock arrival) through ``make route``, ``make eco`` and ``make final`` with the scripts of commit
e5b0064 on 8 threads. It is the first database of the block that routes without a marker.

Global routing and repair
-------------------------

Global routing ended without overflow at 19.6% of the routing resources. On global-route parasitics the
block had lost some setup slack and, unlike the first attempt, only a little hold::

    [INFO FLW-0401] global route: worst max slack -28.4 ps, tns -109.2 ps at the slow corner
    [INFO FLW-0401] global route: worst min slack -18.6 ps, tns -232.7 ps at the fast corner
    [INFO FLW-0401] repaired at global route: worst max slack -26.6 ps, tns -316.6 ps at the slow corner
    [INFO FLW-0401] repaired at global route: worst min slack 4.7 ps, tns 0.0 ps at the fast corner

Hold repair on global-route parasitics found 576 endpoints and inserted 580 buffers. The same global
route on the clock tree of run p1 clock tree (commit 5f0bcc1) had given -57.5 ps of hold with a TNS of
-45.5 ns; its detailed route was lost when the machine ran out of memory. The remaining setup
misses run from ``scan_en`` to the clock-gate test enables, which the flow's constraints time at the
functional period and sign-off times only in shift mode.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - time
   * - 0
     - 20,885
     - 45 min 53 s
   * - 1
     - 2,494
     - 51 min 36 s
   * - 2
     - 1,390
     - 31 min 5 s
   * - 3
     - 41
     - 14 min 57 s
   * - 4 and 5
     - 4
     - 4 min 44 s
   * - 6
     - 0
     - 5 min 49 s

Detailed routing took 2 h 34 min and 28.9 GB at its peak, and the whole stage 2 h 54 min. The first
iteration left as many markers as in the first attempt (19,043 there), so the spread placement did not
ease the first pass, but the later iterations converged.

Extraction and the ECO that failed
----------------------------------

On OpenROAD's extraction with the kit's rules the routed block had::

    [INFO FLW-0401] routed: worst max slack 148.8 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] routed: worst min slack -0.6 ps, tns -0.6 ps at the fast corner

The ECO stage then repaired hold with a 5 ps margin (26 buffers on 28 endpoints), removed the wires of
the 70 nets that the repair touched and ran ``global_route -end_incremental`` and ``detailed_route``.
That route reported 790,643 markers at 30% of its first iteration, against 0 before, and was stopped.
We have not found the cause yet. The ECO stage now extracts and reports only, and the routed database
goes to fill as it is.

First sign-off run and the lost patches
---------------------------------------

The whole sign-off run on that database passed 22 checks and failed six. Two of the failures had one
cause. The routing check found 23,774 M2 minimum-area markers and 4,952 corner-spacing markers on M2
to M6 on a block that the router had finished with none, and noted::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had written its database after its extraction, so the router's patch wires were lost
before fill and the GDS, and the kit's DRC deck then reported V1 enclosure and corner spacing in the
same places. The ECO stage now writes the database first (commit e959e53), and the block was rebuilt
from the route stage on. The GDS log then had no joined paths. The second whole run passed routing,
and its DRC and LVS items all passed; those two checks failed only on the first run's pending rows,
which were removed after it. A run of ``--only lvs,drc`` on the final pending list then passed both.

.. list-table::
   :header-rows: 1

   * - check
     - first run (patches lost)
     - second run
   * - slack
     - hold -0.6 ps at FF on one scan path in func and shift, setup +151.2 ps at SS
     - the same
   * - clocks
     - slew 99.2 ps at TT on 98 register clock pins, limit 60
     - the same
   * - routing
     - 13 of 18 items fail, Min_Area/M2 23,774, Corner_Spacing/M3 3,980
     - pass
   * - drc
     - V1.M2.EN.2 13,648, M3.S.6 1,106, M2.S.6 154, V1.S.3 7 in 72 of 360 windows, and 190 M2 shapes
       missing from the GDS
     - pass, beyond the 17 rules that stock blocks break too
   * - lvs
     - the same 190 M2 shapes missing from the GDS
     - pass
   * - rtl
     - 184 of 13,583 registers differ from the RTL, 57 undecided
     - the same

Not done
--------

- A working ECO round on the routed database. The next attempt should read the guides from the route
  stage (``write_guides`` writes them to ``reports/route/route.guide``) rather than rebuild them
  incrementally in a fresh session, and start from a copy of one small patch.
- The stronger clock tree of the trial in spread-placement-and-clock-order.rst, which keeps 11.7 ps
  of the insertion budget at placement.
