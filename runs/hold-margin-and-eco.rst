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

Clock repair in the ECO stage and the stop on DRT-1231
------------------------------------------------------

The ECO stage now also repairs clock slew and port register skew on the extracted parasitics
(runs/clock-slew.rst). A trial of that stage on a copy of the routed database of run p1 closing
(flow of commit c3be562 before the fresh-session rerun, THREADS=10) read 18 leaf clock nets above
55 ps at SS and split all 18, put a buffer ahead of the clock pins of 5 port registers on 3 nets, and
added 24 hold buffers::

    [INFO FLW-0415] eco: 18 leaf clock nets above 55.0 ps, 18 split
    [INFO FLW-0417] eco: 207 port registers, mean clock arrival 261.5 ps, 3 buffers ahead of early ones
    [INFO FLW-0401] repaired: worst max slack 70.2 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] repaired: worst min slack 5.0 ps, tns 0.0 ps at the fast corner
    [INFO FLW-0410] eco: 45 cells added or resized with a hold margin of 5 ps
    [INFO FLW-0411] eco: 90 nets to route again

Two of the split nets fed registers at 318.2 and 318.0 ps, which a budget of 340 ps for one more
stage refused; the budget is now 345 ps against the 350 ps limit. The router stopped 5.4 minutes
into its first iteration, on the same pin as both trials above::

    [ERROR DRT-1231] Pin u_boundary/g_outer\[0\].g_window\[6\].value\[1\]$_DFF_P_/SE does not have access point

The pin's net (net4758, a scan-enable branch of 55 pins) kept its wires, and no new cell stood within
3 um of the register, so the new cells are not the cause. We have not found why this pin has no
access point in a new session when the full route had one. The trial then removed that net's wires
and ran ``detailed_route`` again in the same session. That run started with 405 markers already
counted, ended its first iteration with 1,579 (M1 metal spacing 532, M2 metal spacing 493, M2 shorts
176) and reached 1,265 at 90% of its second, 45 minutes after the session started; it was stopped to
free memory for the closing run. We read the carried-over markers as state that the stopped router left behind, so the
stage now ends its session with exit status 3 and the pin listed, and ``flow/eco_rounds.sh`` starts a
new session from the routed database that removes the wires of the listed pins' nets along with the
others. That form has not been run on its own before the closing run.

Closing run: routing of the changed nets only, then of every net
-----------------------------------------------------------------

In run p1 final (this session's rebuild from a clean clone, route stage of commit 5dbb4b8, THREADS=10)
the ECO stage of commit c52aa1b split 17 leaf clock nets, put 3 buffers ahead of 5 early port
registers and added hold buffers, 49 cells in all, and removed the wires of 98 nets. The router did
not stop on DRT-1231 this time, but it did not converge either::

    [INFO DRT-0199]   Number of violations = 1107.
    [INFO DRT-0199]   Number of violations = 729.
    Viol/Layer          M1     M2     M3     M4     V5
    CutSpcTbl            0      0      0      0      4
    Metal Spacing      381    336      1      2      0

The M1 metal spacing markers stayed at 381 from the first iteration to the second and the M2 ones
went from 345 to 336, 31 minutes into the router, with each iteration taking about 15 minutes. At that
rate the stage would not end inside the session, so it was stopped. ``check_placement`` passed on the
legalised cells of the trial, so the new cells do not overlap; we did not find the markers' cause
before the next run had to start. The stage now routes every net again from its global-route guides
once it has changed a cell, as the route stage's own detailed routing does, and repairs hold with
5 ps more margin for the change that a new detailed route brings (commit 7059da5).

The full detailed route ended with 0 markers after 7 iterations in 69 minutes, and the clock classes
closed, but single hold endpoints moved by up to 22.1 ps and one scan path ends at -1.4 ps at FF
(final-run.rst).

Cause of the hold miss of run p1 final, and the margins set from it
--------------------------------------------------------------------

``scripts/clock_nets.tcl`` lists the clock net of every register of run p1 final's final database,
and ``scripts/hold_shift.py`` with that list classes the hold endpoints by the clock net that
captures them (hold lists of the routed database and of the ECO stage's result, both on the
project's extraction)::

    capture clock        pins  worst shift  median shift  worst after
    new clock net         314        -22.1          -1.5         -1.4
    other clock net     19846        -12.4           0.0          8.5
    port clock buffer       5         10.0          21.8         34.4

Every endpoint that lost more than 12.4 ps is captured by a register that the stage moved behind a
new clock buffer (eco_clk_N). When the repair runs, the new clock net has no parasitics, nor has the
wire from the old driver to the new buffer, so those registers read their clock early. The stage
allowed 10 ps for that; the worst endpoint was 21.4 ps short of its repaired figure after
extraction (it read at least 20 ps in the repair: 10 ps of margin above the 10 ps of added
uncertainty, and ended at -1.4 ps). The other endpoints moved by up to 12.4 ps with the new detailed
route alone, against 5 ps allowed.

The ECO stage now allows 25 ps at registers on new clock nets (``eco_wire_margin``) and 10 ps for the
full detailed route (``eco_reroute_margin``, 15 ps with the base margin), commit 309df4c. Both are
taken from the figures above with a few picoseconds to spare. In the next run the stage added 1,470
cells at these margins (161 before), with the setup estimate in the repair session unchanged at
+71.2 ps at SS::

    [INFO RSZ-0046] Found 1380 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1450 hold buffers.
    [INFO FLW-0401] repaired: worst max slack 71.2 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] repaired: worst min slack 15.0 ps, tns 0.0 ps at the fast corner
    [INFO FLW-0410] eco: 1470 cells added or resized with a hold margin of 15.0 ps

The stage then routed every net again (17,745 markers after the first iteration, 0 after the last)
and the extraction of its result read::

    [INFO FLW-0412] eco: detailed route, 0 violations
    [INFO FLW-0401] after eco: worst max slack 75.0 ps, tns 0.0 ps at the slow corner
    [INFO FLW-0401] after eco: worst min slack 13.2 ps, tns 0.0 ps at the fast corner

and the same comparison, routed database against the stage's result (run p1 release)::

    capture clock        pins  worst shift  median shift  worst after
    new clock net         167        -18.8          -0.5         17.6
    other clock net     19182        -12.1           0.0         13.2
    port clock buffer       1         24.1          24.1         47.5

The shifts were of the same size as in run p1 final, and the margins covered them: the worst
endpoint on a new clock net ends at +17.6 ps, the worst of all at +13.2 ps. Sign-off read hold
+17.6, +18.1 and +1.4 ps at SS, TT and FF (release-1.0.rst). The FF figure is an input path from
``id[0]``, which the project's extraction timed at +16.2 ps, not a path that the ECO stage moved.
