Hold margin at global route and the ECO stage
==============================================

The first routed block missed hold by 0.6 ps at FF on one scan path. Hold had been repaired on
global-route parasitics with a margin of 5 ps, and extraction then took more than that from a few
endpoints. Its ECO round, which should have mended the miss on the routed database, reported 790,643
markers in its incremental route.

Shift from global route to extraction
-------------------------------------

The route stage now writes the hold slack of every register data pin under 50 ps once hold is
repaired on global-route parasitics, and the ECO stage writes the same list after extraction.
``scripts/hold_shift.py`` compares the two. On run p1 closing (flow of commit 09879de), which was
repaired at global route with a margin of 15 ps::

    class         pins  worst shift  median shift  worst after
    functional    6339        -11.4          -1.2          8.5
    scan         12265        -16.9          -0.9          5.2
    other          884         -8.3          -3.1         15.9

Most endpoints move by about a picosecond, and a few scan paths lose up to 16.9 ps. A margin of 15 ps
at global route left +5.2 ps at FF on our own extraction::

    [INFO FLW-0401] repaired at global route: worst min slack 14.9 ps, tns 0.0 ps at the fast corner
    [INFO FLW-0401] routed: worst min slack 5.2 ps, tns 0.0 ps at the fast corner

Hold repair at global route inserted 1,216 delay cells, and setup went from -58.5 to +51.5 ps on
global-route parasitics and +75.1 ps on extraction at SS.

ECO stage
---------

``make eco`` now runs three sessions: extraction of the routed database, the repair, and extraction
of its result. Extraction stays out of the repair session, because it drops the router's patch wires
from the database in memory. The repair session reads the extracted parasitics, repairs hold with a
5 ps margin, and, when it has added or resized cells, locks every other placed cell while the new ones
are legalised. It then removes the wires of every net on a changed cell and lets the router route
those nets again.

We take the cause of the 790,643 markers to be the legalisation. The old round let
``detailed_placement`` move any cell to make room for the new buffers, and the wires of every moved
cell stayed where its pins had been. With the routed cells locked, a trial on a copy of the closing
run's routed database with a margin of 10 ps (6 endpoints below it) added 6 hold buffers and removed
the wires of 12 nets. Its router passed the first half of its first iteration with 293 markers, and
then stopped::

    [ERROR DRT-1231] Pin u_boundary/g_outer\[0\].g_window\[6\].value\[1\]$_DFF_P_/SE does not have access point

That net had not been touched. A second trial also removed the wires of the nets of every cell
within 1 um of a new cell in its row (31 nets), and stopped on the same pin at the same point, so
the pin is not blocked by a new neighbour. We did not commit that rule. The next attempt should read
the pins that DRT-1231 names, remove the wires of their nets, and route again, as far as the stage's
time allows; each trial took about 20 minutes to reach the error on 4 and 6 threads.

On the closing run itself the ECO stage found nothing under its 5 ps margin and wrote the routed
database unchanged::

    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0410] eco: 0 cells added or resized with a hold margin of 5 ps
