RTL comparison
==============

The sign-off comparison of the final netlist with the RTL failed on the first routed block (run p1
route, commit e959e53) while the comparison with the synthesized netlist and every gate-level run
passed. We traced it from the check's list of unproved points and reran only that check, on a
database of the new synthesis, after each fix.

Names of the path-metric registers
----------------------------------

The outer SISO keeps its path metrics in unpacked arrays of eight 11-bit words (``path_full``,
``path_no_l0``, ``path_no_l1``). The Verilog front end hands such arrays to Yosys as memories, and
``memory_share`` then joined pairs of words into 22-bit words before they were mapped to flops. The
flops were named after the joined word, so ``path_full[0][11]`` in the netlist was bit 0 of element 1
in the RTL::

    only in the final netlist: g_outer[0].u_siso.path_full[0][11]
    differs registers g_outer[0].u_siso.path_full[1][0]
    differs registers g_outer[0].u_siso.max_c1_one[0]

Element 0 is a constant and was removed, so the names slid by one word, and every maximum and
extrinsic register that reads them differed too. ``flow/synth_canonicalize.tcl`` now maps every memory
to flops right after the front end, ahead of ``memory_share``, so each flop keeps its element and bit.

Constant bits of the interleaver increments
-------------------------------------------

That left 32 registers, the even and odd quotients of both interleaver address units::

    note: 6 registers of the RTL have no partner: u_qpp_store.even_increment[1], ...
    note: every difference comes through those registers

The increments start at 43 and 85 and grow by 84 modulo 252. Both of those are multiples of four, so
the two low bits of each increment never change after the first step. The registers had no reset and
only ever reloaded that value, and synthesis replaced them by constants. The comparison starts both
designs from the same arbitrary state, in which the RTL's bits could differ. This is a fault of the
RTL, which kept state that carries no information, and it is fixed there: the low bits are wired to
the first step's bits and only bits 7 to 2 are registered. The netlist is the same as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - registers differing
     - without a partner
     - undecided
     - rtl check
   * - run p1 route (commit e959e53)
     - 126
     - 58
     - 57
     - fail
   * - memories mapped before sharing
     - 0
     - 32 quotient bits
     - 71
     - fail
   * - and the increments' low bits wired (commit 0d13d4e)
     - 0
     - 0
     - 0 (points.txt empty)
     - pass, 6 of 6 items

The two rows after the first are ``signoff run --only rtl`` on the synthesized database of each
change, not on a routed block. Bench, coverage and mutants passed on the changed RTL (``signoff run
--only lock,design,bench,coverage,mutants``), with 32,348 cycles a frame as before, and the four-state
run decodes frame 7 from power-up. The synthesized cell count fell from 55,797 to 55,630. The whole
back end was rebuilt from synthesis after the change, and the comparison on the routed block is in
the closing run.
