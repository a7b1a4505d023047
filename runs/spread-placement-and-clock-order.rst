Spread placement, SRAM clock chains and scan order
==================================================

The first back-end attempt left three causes open: a placement packed into the middle of the core,
an SRAM clock branch that barely led the registers, and 9,245 hold buffers, most of them on scan
paths. We took them one at a time on the placement and clock-tree stages, judging each by the stage's
own report before any routing.

Placement density
-----------------

The floorplan's 53% utilization counts the macros. The standard cells fill only 34% of the core left
beside the macros (8,683 um2 of 25,237 um2), so the placer's target density of 0.60 packed them into
about 60% of the free rows and left the south-west quarter empty. A target just above the real cell
density spreads them over the whole core.

.. list-table::
   :header-rows: 1

   * - target density
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - picture
   * - 0.60 (run p1, commit 885c22d)
     - +272.6
     - +10.6
     - 54,466
     - south-west quarter empty, dense middle
   * - 0.55
     - +204.4
     - +5.1
     - 54,478
     - south-west quarter still empty
   * - 0.42 (chosen, commit cd84f15)
     - +289.8
     - +5.3
     - 54,834
     - cells over the whole core

The spread placement also has the best setup slack of the three.

Scan order by clock arrival
---------------------------

The chains were stitched by location before the tree existed, so neighbours in a chain often sit on
leaves whose clocks differ by 50 to 100 ps at FF, and every such shift path needs hold delay. After the
tree is built, flow/restitch.tcl now groups the flops by clock leaf net, takes the leaves from the
latest fast-corner arrival to the earliest in 10 ps buckets (nearest leaf first within a bucket), and
cuts the sequence into the 8 chains. A shift then launches from a flop clocked no earlier than the one
that captures it, give or take a bucket. Measured on the placement of run p1 before hold repair, with
the clock wires estimated on M5::

    before: SI endpoints below 5 ps: 1798, total shortfall 35315 ps
    after: SI endpoints below 5 ps: 82, total shortfall 330 ps

The half-perimeter wire length rose from 289,328 to 303,936 um (5.0%). The scan flush on the re-stitched
database passed (``SCAN FLUSH PASS: 8 chains, 4828 cycles at 10.0 ns``). In the full clock-tree stage,
with the kit's delay cells (HB1xp67 to HB4xp67) allowed for hold repair only, the hold endpoints fell
from 3,900 to 2,204 and the hold buffers from 9,245 to 3,196. On the spread placement, with the SRAM
chains below, the stage inserted 1,261.

SRAM clock branch
-----------------

The twelve SRAM clock pins lie near the north edge of the core, 90 to 175 um from the tree's early
buffers, and each loads about 25 fF. Four arrangements were tried. Lead is the mean register arrival
at FF less the pin's arrival, and must be at least 40 ps.

.. list-table::
   :header-rows: 1

   * - branch
     - SRAM pins at FF (ps)
     - register mean at FF (ps)
     - lead (ps)
     - insertion at SS (ps)
   * - port buffer, one trunk buffer, one buffer at each macro (run p1 clock tree)
     - 122.7 to 163.0
     - 164.3
     - +1.3 to +41.6
     - 330.7
   * - port buffer, splitter and two hubs, one buffer at each macro
     - 123.3 to 140.6
     - 164.3
     - +23.7 to +41.0
     - 330.8
   * - a buffer beside a tree buffer, driving the wire to the pins
     - 133.8 to 202.1
     - 173.9
     - -28.2 to +40.1
     - not measured
   * - one chain a macro from the gate tree's root, repeaters every 80 um, last buffer at the pins
       (commit cd84f15)
     - 91.7 to 116.1
     - 177.9
     - +61.8 to +86.2
     - 359.6
   * - the same behind one BUFx24 beside the root
     - 104.7 to 129.5
     - 174.1
     - +44.6 to +69.4
     - 348.4
   * - the same, with BUFx8 to BUFx16f tree buffers and a BUFx24 root
     - 102.5 to 123.6
     - 174.0
     - +50.4 to +71.5
     - 338.3

The third arrangement showed the cause: a wire of 100 um or more that ends in a 25 fF pin load gave a
182 ps slew at ``u_fb0``. The chains end in a buffer at the pins, so no long wire carries the pin load,
and they start at the earliest buffer that the estimate (arrival plus 0.33 ps per um) favours, which was
the root of the clock-gate tree (``clkbuf_0_clk``, 33 ps at FF) for every macro. Its eight chain inputs
loaded that root to 30.8 fF and delayed every gated register by about 7 ps, which took the latest
register to 359.6 ps at SS. One BUFx24 beside the root in front of the chains gave that back, at the
cost of 12 to 17 ps of lead. The latest register then lies 1.6 ps inside the 350 ps budget, on the
inner SISO's gated tree, which has four buffer levels below its clock gate.

Not yet done
------------

- The routing run started from the clock tree of commit cd84f15, with the insertion of 359.6 ps.
  The isolating buffer was tried on the clock-tree stage only.
- With the isolating buffer and stronger tree buffers (BUFx8, BUFx12 and BUFx16f, a BUFx24 root) the
  latest register arrives at 338.3 ps at SS, and the stage ends at +27.8 ps setup and +2.8 ps hold with
  1,772 hold buffers. That tree was tried on the clock-tree stage only and goes into the next routing
  run.
