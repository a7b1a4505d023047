RTL freeze
==========

We froze the RTL at commit d589088, the last commit that changed ``rtl/``. No report from the
placement, clock-tree or routing runs called for an RTL change. The worst setup paths after placement
kept +289.8 ps at SS, the hold and clock-tree problems were answered in the flow (scan order, SRAM
clock chains, placement density), and the only negative setup path in the flow's own constraints runs
from ``scan_en`` to the clock-gate test enables, which sign-off times in shift mode at 10 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - RTL commit
     - d589088
     - ``git log -- rtl/``
   * - synthesized cells (P = 1)
     - 55,797
     - ``make synth``, ``synth_cells.txt``
   * - synthesized area, macros included
     - 17,466.0 um2
     - ``synth_stat.txt``
   * - standard-cell area after synthesis
     - 7,644.2 um2
     - the same, less the macros
   * - macro area (two 256x256, two 64x256, four 128x64)
     - 9,821.8 um2
     - LEF sizes
   * - outline at 53% utilization, scan flops counted at their own size
     - 240.0 x 149.6 um (1.60 to 1)
     - ``flow/floorplan.tcl``, run p1 spread placement

Later RTL changes need a reason from a report, a review or a failing test, and coverage (90% of lines
and branches over all runs) stays in the landing checks from here on.

Change after the freeze
-----------------------

Commit 0d13d4e changed ``rtl/tdec_qpp_addr.sv`` once, with the failing sign-off ``rtl`` check as its
reason: the two low bits of the interleaver increments never change after the first step, synthesis
removed their registers, and the comparison then found the quotient registers without partners. The
bits are now wired. With the synthesis change of the same commit the synthesized cell count went
from 55,797 to 55,630 (runs/rtl-comparison.rst). The bench passed with the same 32,348 cycles a frame,
coverage stayed at 100%, and the mutant scores at 28 of 30 and 16 of 20.
