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

Not done
--------

- A working ECO round on the routed database. The next attempt should read the guides from the route
  stage (``write_guides`` writes them to ``reports/route/route.guide``) rather than rebuild them
  incrementally in a fresh session, and start from a copy of one small patch.
- The stronger clock tree of the trial in spread-placement-and-clock-order.rst, which keeps 11.7 ps
  of the insertion budget at placement.
