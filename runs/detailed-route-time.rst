Detailed routing time
=====================

The first routed block (run p1 route, commit e959e53) took 2 h 34 min of detailed routing on 8 threads
and 28.9 GB, with 20,885 markers after the first iteration at only 19.6% global-route usage. Its
marker report was lost with that machine, so we read the first iteration's table in the router log of
the next run instead.

Cause
-----

Metal 2 carries most of the cells' pin access on ASAP7, and global routing was allowed to fill it to
75% of its tracks (a flat layer adjustment of 0.25). The routed block then had metal 2 as the layer
with most of the first iteration's markers, end-of-line keep-outs and rechecks above all, so the router
spent its first passes moving metal-2 wires off the pins. Global routing now keeps metal 2 at half its
tracks (``m2_adjustment`` of 0.5) and the other layers at 0.25. The run also used 10 threads, against
8 before.

Global routing of run p1 closing (flow of commit 09879de) after the change::

    Layer   Resource   Demand   Usage (%)
    M2        426781   216993     50.84%
    M3        856406   245806     28.70%
    M4        674672   196839     29.18%
    M5        711652    30504      4.29%
    M6        505799    56748     11.22%
    M7        378085      565      0.15%

Markers of its first iteration::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0    733      0     99      0     82      0      4      0      2
    Metal Spacing       38      0    427      0   1395      0    264      0     46      0     13
    Recheck             30      0   3915      0   2140      0    535      0     82      0      6
    Short                0      1   1430     50    319     21    180      7     25      3     37
    eolKeepOut           0      0   4788      0    365      0    434      0     12      0      6

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - markers after iteration 0
     - after iteration 1
     - after iteration 2
     - iterations to 0
     - detailed route
     - whole route stage
     - peak memory
   * - p1 route (e959e53), 8 threads, flat 0.25
     - 20,885
     - 2,494
     - 1,390
     - 7
     - 2 h 34 min
     - 2 h 54 min
     - 28.9 GB
   * - p1 closing, 10 threads, metal 2 at 0.5
     - 17,726
     - 2,268
     - 1,340
     - 7
     - 59 min 42 s
     - 1 h 17 min
     - 29.6 GB

The first iteration took 16 min against 46 min, and the second 20 min against 52 min. Part of that
comes from the two extra threads, which would give at most 20%; we did not rerun either setting alone,
so the share of each is not measured. Metal 2 still holds most of the first iteration's markers, and
the peak memory did not change.

The route stage asks the router for a marker report after every iteration (``-drc_report_iter_step
1``), but no such file was written in this run, so where the first iteration's markers lie on the die
is not known. Only their layers and rules are, from the table above.
