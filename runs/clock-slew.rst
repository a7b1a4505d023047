Clock slew
==========

Sign-off holds every clock pin to 60 ps of slew at the typical corner. The first routed block (run p1
route, commit e959e53) had 98 register clock pins above it, the worst at 99.2 ps::

    tdec:clocks:slew/func/TT   99.2 ps of clock slew against 60 ps at 98 of 12,697 register clock pins

Cause
-----

The worst pins were the write-mask registers beside the extrinsic banks, which are on the ungated tree,
so the clock gates were not the cause. On the clock-tree database of the rebuilt netlist we read every
net of the clock network on placement parasitics. The leaf buffers were BUFx8 with 30 flops over up to
65 um, at up to 79 ps at the slow corner, and the trunk nets above them ran 75 to 110 um with 10 to 15
loads, at up to 164 ps::

    clkbuf_3_1_0_clk_regs   BUFx12_ASAP7_75t_SL  148.3 ps  fanout 11  span 75 x 71 um
    clkbuf_leaf_9_clk_regs  BUFx8_ASAP7_75t_SL    77.5 ps  fanout 30  input slew 76.0 ps

The tree builder sizes for delay and has no slew target. At the worst pins the typical corner reads
within 2 ps of the slow one, because the wire and not the cell sets the slew.

Attempts
--------

Each attempt ran the whole clock-tree stage on the same placed database (THREADS=10) and was judged on
placement parasitics at the slow corner, and for the last two on a session with only the typical
Liberty loaded.

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion at SS (ps)
     - clock pins above 60 ps
     - verdict
   * - tree as built, delay buffers trimmed
     - 336.2
     - 152 at SS
     - the starting point
   * - every driver up its ladder to 45 ps, long nets split by a buffer in series
     - 385.8
     - 0 at SS on the estimate
     - over the 350 ps budget
   * - the same, long nets split by a clone of their driver
     - 408.4
     - 5 nets above 45 ps at SS
     - over the budget; the clones load the trunks above them
   * - drivers up their ladder to 60 ps, no split
     - 338.6
     - 51 at TT, worst 76.7
     - the trunks still feed the leaves at up to 194 ps
   * - BUFx8 to BUFx16f with a BUFx24 root, then the same
     - 337.9
     - trunk nets up to 315 ps at SS
     - worse trunks
   * - ``repair_clock_nets -max_wire_length 60`` after the fourth row
     - 365.6
     - 28 at TT
     - over the budget
   * - drivers up their ladder to 60 ps, long nets split only where the registers below stay under
       340 ps with one more stage (chosen)
     - 345.8
     - 1 at TT (60.9), 56 above 50
     - in the flow

Setup and hold were repaired after each attempt. The chosen one left +1.9 ps of setup and +0.6 ps of
hold on placement parasitics after 1,917 hold buffers, against +15.7 and +0.5 ps for the fourth row.

Two tool behaviours shaped the script. After ``replace_cell`` on many clock buffers and a new
``estimate_parasitics``, the slews read back were those of the old sizes, so each net is read again
right after its own change. ``sta::network_changed`` cured that but dropped every constraint (worst
slack INF), and ``insert_buffer`` stopped with EST-0104 after it, so the split buffers are made in the
database.

Runs that stopped
-----------------

Four runs of this work stopped before a result and were replaced:

- The first clock-tree stage of the new netlist (flow of commit 940a8a7) removed all 2,834 buffers of
  the tree. The delay-buffer trim passed ``remove_buffers`` the escaped name of a buffer in a gated
  branch, which matched nothing, and the command then strips every buffer. The latest register read
  19,017 ps. The trim now passes the cell and stops if more than one cell goes (commit 2354b5f).
- The clock-tree stage of commit bd0dc87 rebuilt the timing graph between repair rounds with
  ``sta::network_changed``, which dropped every constraint (worst slack INF, no hold repair). Its route
  was stopped at global routing.
- Three route stages (flow of commits 6be0c0f, b0c67dd and f1a7a90, on the clock tree of 6be0c0f) stopped in ``repair_design`` with EST-0104 after the clock slew repair had resized or
  split clock nets on global-route parasitics, the last two without any split. The route stage now only reports clock
  slew (commit 09879de).

Routed result
-------------

The global-route stage was meant to repeat the repair at 55 ps on global-route parasitics. Resizing
clock buffers there, and a split net made in the database, each stopped the next ``repair_design``
with EST-0104, so that stage now only reports. On global-route parasitics the chosen tree read::

    [INFO FLW-0311] clock slew: worst 118.4 ps at the slow corner, 47 nets above 55 ps

against 59.7 ps on placement parasitics. A separate session on the same clock-tree database gave 66.6
to 66.8 ps with the clock wire estimate set to any layer from M5 down to M2, and 90.8 ps with 261
register clock pins above 60 ps on global-route parasitics. The placement estimate is therefore the
wrong judge of clock slew here. Sign-off on the routed block (run p1 closing, flow of commit 09879de)::

    fail slew/func/TT: 74.973 ps (at most 60), g_inner[0].u_siso/ws_data_pipe[1][24]$_DFF_P_/CLK; 36 of 12697 pins over
    fail port_skew/func/SS/clk: 0.059581 ns (at most 0.05555), u_loader/g_pack[0].symbol[26]$_DFF_P_/CLK at 0.2019, mean 0.2614; 1 of 207 port registers over

.. list-table::
   :header-rows: 1

   * - routed block
     - worst clock slew at TT
     - pins above 60 ps
     - insertion
     - port register skew at SS
   * - run p1 route (commit e959e53)
     - 99.2 ps
     - 98
     - 337.5 ps at SS
     - within the limit
   * - run p1 closing (flow of commit 09879de)
     - 75.0 ps
     - 36
     - see closing-run
     - 59.6 ps on one register, limit 55.6

Cause on the routed block
-------------------------

The routed database of run p1 closing shows where the slew comes from. At the worst register pins the
driver's own output slew is 10 to 30 ps, and the wire takes it to 64 to 75 ps at TT::

    75.0 ps  driver BUFx16f, output 10.6 ps, 30 registers in 13 x 24 um   clknet_leaf_30 (g_inner[0].siso_clk)
    65.0 ps  driver BUFx12,  output 26.1 ps, 30 registers in 62 x 15 um   clknet_leaf_6 (g_outer[1].siso_clk)
    64.0 ps  driver BUFx8,   output 27.8 ps, 30 registers in 25 x 6 um    clknet_leaf_28 (clk_regs)

The leaf nets run on M2 and M3: clknet_leaf_30 has 24.7 um of M2, 35.3 um of M3 and 103 vias, and
nothing above M3. The flow asks the global router for M4 to M7 on clock nets, but the router keeps only
the nets that drive no register to that range; a leaf net is routed like a signal, on the most
resistive layers, with a via stack at every clock pin. The trunk nets above the leaves do run on M4
and up.

The clock-tree stage could not see this. On the same routed database, the placement estimate gives
every leaf net the signal wire model whatever layer is set for clock wires (57.7 ps on clknet_leaf_30
with the kit's clock model and with M5, M3 or M2), while extraction reads 75.0 ps. Over the 338 leaf
nets the estimate is low by 1.9 ps on average and by up to 19.2 ps on single nets, which depends on
the route of each net. A target at the clock-tree stage with that much margin would split most leaf
nets, and the fourth attempt above already shows what a general split costs in insertion. One more
attempt at the clock-tree stage, clusters of 20 registers within 40 um in place of 30 within 60 um,
gave 356.5 ps of insertion at SS on placement parasitics against the 350 ps limit (THREADS=6, flow of
commit 5dbb4b8 with that change), and was not taken further.

Repair on extracted parasitics
------------------------------

The slew is therefore judged where it is known: the ECO stage reads the extracted parasitics of the
routed block and splits every leaf net whose register clock pins read above 55 ps at the slow corner
(5 ps under the sign-off limit; these wire-bound nets read within 2 ps of TT). The half of the
register clock pins furthest from the driver moves behind a BUFx16f at their centre, unless the
registers of that net would then pass 345 ps at the slow corner. Registers on port paths stay on
their nets.

In run p1 final the stage split 17 leaf nets (their worst register pins read 55.2 to 76.7 ps at SS
on extraction) and put buffers ahead of 5 port registers that arrived 40 to 65 ps before the mean. In
the same run the whole route stage came first and the stage then routed every net again (final-run.rst).
Sign-off on the result, run p1 final (flow of commit 7059da5)::

    PASS  clocks       10 of 10 items passed
    pass slew/func/TT: 49.988 ps (at most 60), g_outer[0].u_siso/ext_tag[4]$_DFF_P_/CLK; 0 of 12697 pins over
    pass port_skew/func/SS/clk: 0.042088 ns (at most 0.05555), u_boundary/g_inner[0].g_window[3].value[17]$_DFF_P_/CLK at 0.3038, mean 0.2617; 0 of 207 port registers over

.. list-table::
   :header-rows: 1

   * - routed block
     - worst clock slew at TT
     - pins above 60 ps
     - port register skew at SS
   * - run p1 route (commit e959e53)
     - 99.2 ps
     - 98
     - within the limit
   * - run p1 closing (flow of commit 09879de)
     - 75.0 ps
     - 36
     - 59.6 ps, limit 55.6
   * - run p1 final (flow of commit 7059da5)
     - 50.0 ps
     - 0
     - 42.1 ps

The class is closed. The cost is one more stage on 255 registers and a full detailed route in the
ECO stage, which brought a hold miss of its own (final-run.rst).
