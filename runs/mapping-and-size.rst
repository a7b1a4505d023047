Synthesis mapping and the choice of SUBBLOCKS
=============================================

The first full synthesis of the RTL at P = 1 (commit d589088) used ``SYNTH_ARGS = -noabc``, an empty
adder map and ABC's delay script (``ABC_AREA = 1``), as the closing notes suggest for ASAP7 at this size.
It gave 61,632 cells, well above the plan's 45,000, with +309 ps of setup slack after placement. The slack
showed room to trade speed for cells, so we placed the same RTL with two other mappings.

Mapping
-------

.. list-table::
   :header-rows: 1

   * - mapping
     - synthesized cells
     - placed cells
     - cell area (um2)
     - WNS at SS (ps)
     - hold at FF (ps)
   * - ``-noabc``, no adder map, ``ABC_AREA = 1``
     - 61,632
     - 60,950
     - 9,125.7
     - +309.3
     - +7.2
   * - ``-noabc``, no adder map, ``ABC_AREA = 0``
     - 55,797
     - 54,466
     - 8,650.3
     - +272.6
     - +10.6
   * - stock adder map, ``ABC_AREA = 0``
     - 50,738
     - 50,083
     - 8,037.5
     - +50.0
     - +8.1

With the stock mapping, ripple chains of ``FAx1`` cells in the inner SISO's branch metrics set the worst
path::

    g_inner[0].u_siso  apriori_1 -> branch_2   (FAx1 carry chain)   slack +50.0

We keep ``ABC_AREA = 0`` without the adder map. It leaves 273 ps for the clock tree and routing at 11%
fewer cells than the delay script. The worst placed paths are then the outer SISOs' forward ACS
(``fwd_branch_start`` to ``alpha``, +273 ps) and the inner SISO's extrinsic tree (``beta_diff_6`` to
``path_max_7``, +315 ps).

SUBBLOCKS
---------

With the chosen mapping (commit 885c22d):

.. list-table::
   :header-rows: 1

   * - P
     - synthesized cells
     - placed cells
     - scan flops
     - die (um)
     - WNS at SS (ps)
     - frame at 12 iterations (cycles)
   * - 1
     - 55,797
     - 54,466
     - 12,697
     - 240.0 x 149.6
     - +272.6
     - 32,348
   * - 2
     - 92,288
     - 89,402
     - 19,611
     - 264.0 x 175.0
     - +267.9
     - 17,253

P = 1 lies nearer the planned 45,000 placed cells (9,466 over, against 44,402 over at P = 2), so
``SUBBLOCKS`` stays at 1. P = 2 would also leave almost no room under the specification's 90,000-cell
ceiling once the clock tree and hold buffers are added. The frame figures come from the testbench's
``workload`` run at each P (``tb/run.sh`` and ``tb/run.sh -p 2``). At P = 2 the decoder would take
17,253 cycles a frame, 1.88 times the rate of P = 1, and a full row would be held to one frame per
20,160 cycles a copy by the inbound bus.

The cell count at P = 1 is 21% above the plan's estimate. The flops alone are 12,697, most of them in the
SISO pipelines and the boundary store, and the die grows to 240.0 x 149.6 um from the planned 215 x 143.

Not checked here: the clock tree, routing and sign-off timing, which later runs cover. The static drop
estimate at placement (0.57% VDD, 0.55% VSS at P = 1) uses default activity, not the workload.
