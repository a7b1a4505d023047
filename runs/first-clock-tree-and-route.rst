First clock tree and routing
============================

The first pass through the back-end stages (flow/cts.tcl and flow/route.tcl as of commit a3adaf9) started
from a copy of the placement with the delay mapping (60,950 cells, run p1-delay-map), because the chosen
mapping was still being placed at the time. It did not reach a routed database.

Clock tree
----------

The twelve SRAM clock pins were taken off the clock net before the tree was built, the tree was built
with SLVT buffers and M5 wire estimates, delay buffers that the builder had added on the path to the
latest register were removed while that register was beyond 330 ps at SS, and the SRAMs were hung on a
branch of their own (a buffer at the clock port, a trunk buffer and one buffer for each macro).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register insertion, min to max (ps)
     - 112 to 330
     - 72 to 230
   * - register skew (ps)
     - 100
     - 82
   * - SRAM clock pins, late arrival (ps)
     - 197 to 243
     - 143 to 191
   * - SRAM lead on the mean register arrival (ps), needs 40 at FF
     - 16 to 62
     - -25 to +23

Insertion stays within 350 ps, but the SRAM branch misses its lead at FF on all twelve pins. The branch is
wire-bound: each macro clock pin loads about 25 fF, and the pins lie up to 240 um from the clock port at
the south edge. The best branch tried reached about 127 ps at FF, where about 100 ps is needed. The late
SRAM clock also moved hold repair onto the SRAM inputs, which took 10,365 hold buffers in all (6,310 with
an earlier branch layout). After repair with propagated clocks, setup was +16.2 ps at SS and hold +1.0 ps
at FF, with 72,430 cells at 55.8% utilization.

Routing
-------

Global routing ended without overflow (usage 17.8% overall and 36% on M2, 508,274 um of wire, 1 min 19 s).
Timing on global-route parasitics fell to -118.2 ps setup (TNS -16.9 ns) at SS and -60.9 ps hold
(TNS -15.0 ns) at FF. Hold repair at this point ran single-threaded for over ten minutes without finishing
a pass and was taken out of the stage. Detailed routing then ran 41 minutes for its first iteration::

    [INFO DRT-0199]   Number of violations = 19043.
    [INFO DRT-0267] cpu time = 05:12:46, elapsed time = 00:40:57, memory = 25381.73 (MB), peak = 26763.06 (MB)

The markers were mostly M2 and M3 shorts, end-of-line keep-outs and spacing in the dense middle of the
placement, where the hold buffers were added. The run was stopped in the second iteration.

Clock tree on the chosen mapping
--------------------------------

The same clock-tree stage was then run on the chosen placement (run p1, 54,466 cells; scripts as of
commit 5f0bcc1, ``make cts``, 408 s)::

    [INFO FLW-0302] registers 12697, insertion 131.8 (fast) to 330.7 ps (slow), fast mean 164.3 ps
    [INFO RSZ-0032] Inserted 9245 hold buffers.
    worst slack max 15.69
    worst slack min -38.67

The SRAM clock pins arrive at 122.7 to 163.0 ps at FF, so their lead on the mean register arrival is
+1.3 ps (``u_fb0``) to +41.6 ps (``u_xb2``): only the two southern extrinsic banks meet 40 ps. Hold
repair stopped 38.7 ps short at FF after adding 9,245 buffers, most of them on SRAM inputs.

Diagnosis and next steps
------------------------

- The placement packs the SISO logic at the placer's 60% target density in the middle of the core and
  leaves the south-west quarter nearly empty, so the hold buffers land in the densest rows. A lower target
  density, or one spread over the whole core, should come first.
- ``pin_access`` was left out before global routing to save time, and the global-route timing estimate
  was worse without it (-60 / -25 ps with it in an earlier try). It goes back in.
- The SRAM branch needs a driver near the macros rather than at the south edge: a clock buffer placed
  between the frame buffers and one between the window SRAMs, fed from the root ahead of the register
  tree.
- Hold repair belongs before global routing with a margin, so that no single-threaded repair is left
  for the routed database.

Not run: detailed routing to the end, fill on a routed database, the GDS of a routed block, and the whole
sign-off run.
