Hogfish-TDEC integration notes
==============================

A row of the receiver holds sixteen abutted copies of ``tdec``, each 240.0 by 149.6 um on ASAP7 and
clocked at 900 MHz. The inbound and outbound column buses enter each copy at its west edge and leave at
its east edge, so the copies connect to each other by abutment and the top routes nothing between them.
The top supplies the clock, the reset, the scan ports and the channel number strap at the south edge of
every copy, joins the supply straps on M9 and may route its own buses on M7 through the reserved bands.

The top holds release 1.0, which is signed off. Release 1.2 is signed off too and not yet handed off. Figures come from run p1 release (commit deca53c, the
release 1.0 run) unless another run is named, and every figure on an SRAM path is an estimate because
the SRAM models are typical-only (see Estimates).

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - what it adds
     - layout
     - sign-off
   * - 1.0
     - the decoder
     - run p1 release (commit deca53c)
     - SIGNOFF PASS
   * - 1.1
     - the frame status in bits 31:22 of word 78
     - functional ECO on the release 1.0 database (run p1 eco)
     - not signed off (the ECO's goal on nets routed again)
   * - 1.2
     - no word of an abandoned frame after a one-cycle reset
     - run p1 release 1.2b (flow of commit 2ac7057, built at commit 53917e6)
     - SIGNOFF PASS, also with ``--release`` (commit e121680)

Release 1.0 and release 1.1 carry a fault in the output unit. After a reset in which ``rst_n`` is sampled
at 0 in exactly one cycle, the first idle slot after the reset can carry the next word of the frame that
the reset abandoned, with the valid bit set and this copy's channel. A receiver then takes that word as
the first word of the channel's next frame, and that frame is lost. Resets of two cycles or more are not
affected, so a top that keeps a release 1.0 copy must hold ``rst_n`` low for at least two cycles. Release
1.2 has no such restriction (interface specification, Reset).

Release 1.1 puts a frame status in bits 31:22 of word 78 of every frame, which release 1.0 sends at 0
(interface specification, Frame status), and release 1.2 keeps it. Software that reads the outbound bus
can take the iteration count from bits 25:22 and the number of frames discarded before the frame from
bits 31:26. The frame timing and throughput are the same in every release.

The ports, their pin positions, layers and order, the die width, the supply strap pitch on M8 and M9 and
the reserved M7 bands come from the same floorplan script and settings in all three releases. The die
height follows the synthesized cell area, so release 1.2 is 240.0 by 149.31 um, one placement row
(0.27 um) less than the 149.58 um of releases 1.0 and 1.1, and its M9 straps end 0.27 um lower. A row of
sixteen release 1.2 copies is 0.27 um less tall. The release 1.2 views pass the same checks as release 1.0's (see Views): the
models are within 0.38 ps of the block at SS, TT and FF, the six standalone SDCs, the 93 pin pairs and
the 10 M7 bands pass. The abutment hold of two release 1.2 copies is +77.1 ps at FF and +176.6 ps at SS
(release 1.0: +124.4 and +258.8), so the top may clock a release 1.2 copy at most 77 ps later than its
west neighbour (run p1 release 1.2b, view checks at commit e121680). Its 12,733 scan flops form five
chains of 1,592 and three of 1,591, and all eight flushed on its final netlist.

Views
-----

The hand-off views are written from the routed and filled database by ``make views`` into
``build/flow/p1/views``. ``make check-views`` checks them, and ``make check-views-fault`` shows that
each check rejects a copy of its input with one deliberate fault. The GDS is ``build/flow/p1/final.gds``
from ``make final``. ``make views VIEWS_PARASITICS=estimate`` writes trial views from a database that is
not routed into ``views-estimate``, which is never handed off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tdec.lef``
     - abstract: outline, signal pins, M9 supply pins, obstructions with the M7 bands left open
   * - ``tdec.v``
     - netlist for timing and simulation, without taps and fill
   * - ``tdec_physical.v``
     - netlist with every cell and the supply pins, for LVS
   * - ``tdec.spef``
     - parasitics extracted with the kit's rules, one extraction corner for SS, TT and FF
   * - ``tdec_SS.lib``, ``tdec_TT.lib``, ``tdec_FF.lib``
     - timing models, late clock-to-output
   * - ``tdec_SS_early.lib`` and so on
     - the same models with the early clock-to-output, read with ``read_liberty -min``
   * - ``tdec_func_SS.sdc`` and so on
     - standalone constraints of each mode at each corner (see Port budgets)
   * - ``tdec.pins``
     - side, layer, centre offset and width of every signal pin

The models carry no driving cell, load, uncertainty, derate or port budget. The top applies its own.
They were within 0.30 ps of the block on every port at SS, TT and FF in run p1 release, as in runs
p1 final and p1 closing (``scripts/check_models.tcl``), and within 0.42 ps in run p1 route (commit e959e53).

Abutment and pin order
----------------------

Every east pin sits at its west partner's offset, layer and width, so ``ib_e[i]`` of one copy lands on
``ib_w[i]`` of its east neighbour and ``ob_e[i]`` on ``ob_w[i]``. The 93 column pins are on M4, 0.240 um
deep and 0.024 um wide, one every 0.384 um from y = 8 um up. Bits 0 to 54 of the inbound bus take the
first 55 places and bits 0 to 37 of the outbound bus the next 38. The floorplan fixes every pin, and
``tdec.pins`` lists the exact centres. ``scripts/check_pins_lef.py`` checks the pairs in the abstract and,
run under ``openroad -python`` with the database, also in the database and that both hold the same pins.
Its fault test moves ``ib_e[0]`` up by one track in a copy of the abstract and in a copy of the database.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um from the south-west corner)
   * - ``ib_w``, ``ob_w``
     - west
     - M4
     - y = 8.0 to 43.3
   * - ``ib_e``, ``ob_e``
     - east
     - M4
     - the same y as the west partner
   * - ``clk``, ``scan_en``, ``rst_n``, ``id``
     - south
     - M5
     - x = 117.0 to 129.0, ``clk`` at 120.0
   * - ``scan_in[i]``, ``scan_out[i]``
     - south
     - M5
     - under the strip of chain i, from x = 14.9 (``scan_in[0]``) to 225.0 (``scan_out[7]``)

Each copy forwards both buses with exactly two cycles of delay. The west bus registers sit within a few
microns of the west pins and the east registers drive the east pins directly, and the crossing of about
210 um between them has a full cycle of buffered wire. Copy n of the row, counted from the west end
(n = 0 to 15), therefore sees a word 2n cycles after copy 0, and a word leaves the east end of the row 32
cycles after it enters the west end. The top drives the inbound bus into ``ib_w`` of the westmost copy and
idle words (bit 37 at 0) into its ``ob_w``, and takes the outbound bus from ``ob_e`` of the eastmost copy.

South edge, reset and channel strap
-----------------------------------

``rst_n`` is synchronous and active low. It is registered at the south edge and then goes through one more
register stage. The top can reset each copy on its own, because the pass-through registers have no reset
and keep forwarding both buses, so the other fifteen channels keep running. Every output is known once
``rst_n`` has been sampled at 0 for 3 cycles and 2 more cycles have passed. The full rules are in the
interface specification (Reset).

``id[3:0]`` is a static strap. The top ties each copy's ``id`` to its channel number with tie cells, and
every copy in a row must have its own number, since a copy takes exactly the transfers whose channel field
equals ``id``. The strap has the same 500 ps input budget as ``rst_n``, which a tie-off meets.

Clock
-----

``clk`` enters at the middle of the south edge. The tree inside the copy reaches every flop, the clock
gates and the twelve SRAM clock pins, and its insertion to the latest sink is limited to 350 ps at every
corner.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - insertion to the latest sink (ps)
     - 333.7
     - 259.8
     - 221.8
     - ``scripts/check_clock.tcl`` on the views' extraction, run p1 release
   * - register skew (ps)
     - 147.3
     - 116.1
     - 101.5
     - the same
   * - arrival at the register that the port budgets count from, late and early (ps)
     - 281.4, 241.5
     - 217.1, 187.8
     - 181.8, 158.8
     - the comment at the top of each written SDC

The timing models refer every arc to the ``clk`` pin and include the copy's insertion at their corner.
The top therefore times each abutment as a path from the east registers of one copy to the west
registers of its neighbour, with its own clock arrival at each of the two ``clk`` pins. Every copy has
the same tree, so the top aligns adjacent copies by balancing its own tree to the sixteen ``clk`` pins.
A copy whose ``clk`` arrives later than its west neighbour's loses the difference from the hold margin of
that abutment. ``scripts/abutment_hold.tcl`` times two abutted copies flat from ``tdec.v`` and
``tdec.spef``, each copy clocked from a ``clk`` pin of its own, with 8 ps of hold uncertainty and 5%
OCV. With both copies clocked together the worst crossing path keeps +124.4 ps of hold at FF and
+258.8 ps at SS (both through ``ob_w[35]`` of the east copy, run p1 release): the top may clock
a copy up to 124 ps later than its west neighbour. The check runs in ``make check-views`` and fails
with the east copy clocked 300 ps late (-175.6 ps). The block itself was closed with minimum port delays
of 0 ps, that is, with the west neighbour's fastest output arriving with the clock.

The SRAMs are clocked from an early branch of their own. Each macro has a chain from an early buffer of
the tree, with repeaters every 80 um and a last buffer at its clock pins, and the chains lead the mean
register arrival by +46.9 to +75.2 ps at FF (``scripts/check_clock.tcl``, run p1 release), against 40 ps
needed for the macros' input hold. The branch is inside the copy and needs
nothing from the top, but it is left out of the mean arrival that the port budgets count from.

Scan
----

Every flop is a scan flop (SDFH) on one of 8 chains. In run p1 route (commit e959e53) the 12,697 flops
form seven chains of 1,587 and one of 1,588, and every chain passed the flush on the final netlist. The
chains are ordered by clock arrival after the tree is built. In runs p1 closing, p1 final and p1 release
they are again seven of 1,587 flops and one of 1,588, and all eight flushed. SDFH has only an inverted output, so each chain
inverts from flop to flop, and the test program must account for it.

``scan_en`` high selects shift and also opens every clock gate through its test enable. Shift runs at
100 MHz (10 ns), with the tester strobing every port at 20% of the period, which is the 2,000 ps budget
in ``shift`` mode. Shift setup had +7,496.5 ps at SS in sign-off (run p1 release).
``scan_en`` must be held at 0 in functional operation.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide, one of each every 7.2 um (34 of each),
running north to south over the core from y = 1.071 to 148.509 um. The top must join every strap of every copy. The
block's drop figures assume that each strap is fed, and a copy fed from fewer straps will see more drop
than stated here.

The specification allows 2% static drop per rail. The drops of the chip grid and of the block add, so we
share the budget: 1% inside the block from its M9 pins to the cells, and 1% for the chip grid from the
supply to the M9 pins of every copy (design review, R8). The block had 0.54% on VDD and 0.50% on VSS at
65.4 mW (sign-off ``ir``, run p1 release), an estimate for the reason below. The block grid under M9 has M8 straps at the same
pitch, M5 and M6 straps at 2.7 um and via stacks on M7 only in the gaps between the reserved bands.

The sign-off power check reports 65.4 mW for a copy at the workload (same run), but that figure counts
the SRAMs twice. It holds the power of the kit's SRAM models (30.2 mW for the eight macros, listed per
instance in the check's power report) and adds the specification's budgets on top (2.5 mW for each frame
buffer and 1.5 mW for each other SRAM, 14.0 mW in all). Under the specification's assumption, with the kit
models' SRAM power taken out, a copy draws 35.2 mW and a row of sixteen about 0.56 W. This is the
project's power figure, and it is an estimate because the SRAM power is a budget. The drop above stays
signed off at the larger figure, which only makes it conservative.

Reserved M7 bands
-----------------

One third of the M7 tracks over the row belongs to the top. It is reserved as ten bands of 8 um at a
24 um pitch over the full height, centred in each pitch (x = 8 to 16 um, 32 to 40 um and so on to 224 to
232 um). The die width of 240 um is a whole number of pitches, so the bands line up over every copy in the
row. Inside the copy the bands are routing blockages and carry no wire and no supply strap.

The abstract leaves the ten bands free of M7 obstruction and obstructs the eleven gaps between them, so
the top can route through the bands over every copy. Every other layer that the block uses is obstructed
over the whole outline. ``scripts/check_lef_bands.py`` fails on any M7 shape inside a band, and its fault
test fills one band.

Port budgets
------------

The block's own constraints count every port budget from the clock arrival at the register nearest the
mean register arrival, so the budgets need no knowledge of the tree. Minimum port delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input, max (ps)
     - output, max (ps)
   * - ``ib_w``, ``ob_w``
     - ``func``
     - 450
     -
   * - ``ib_e``, ``ob_e``
     - ``func``
     -
     - 400
   * - ``rst_n``, ``id``, ``scan_en``, ``scan_in``
     - ``func``
     - 500
     -
   * - ``scan_out``
     - ``func``
     -
     - 400
   * - every port
     - ``shift``
     - 2,000
     - 2,000

Inputs are driven by a BUFx4_ASAP7_75t_L and outputs load 5 fF. ``func`` has a 1,111 ps period,
``shift`` 10,000 ps, both with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and wires
(10% on the SRAMs). The specification derives the budgets (Timing budget).

The standalone SDCs (``tdec_func_SS.sdc`` and so on) hold the same clock, case analysis, derates, drivers,
loads and budgets, but count the budgets from the ``clk`` port. Each input delay is the budget plus the
clock arrival at that register at the file's corner, and each output delay the budget less it, with the
late arrival for max and the early arrival for min. The comment at the top of each file names the register
and gives both arrivals. ``scripts/check_sdc_views.py`` requires that each file calls only constraint
commands and sources nothing, that it loads in OpenSTA against ``tdec.v`` and the kit's Liberty without a
warning, and that every port slack under it is within 0.05 ps of the slack under the block's own
constraints. Its fault test feeds it the block's own constraints, an unknown command, a port that does not
exist and a budget 10 ps off.

Estimates
---------

The SRAMs ship a typical view only, which the flow and sign-off apply at every corner with a 10% derate.
Every figure on a path through an SRAM is therefore an estimate:

- setup and hold slack of SRAM paths, and the 50 ps SRAM input hold met by the early clock branch
- the clock lead of the SRAM branch and the model's clock figures through the SRAM clock pins
- power, which takes the SRAMs from the specification's budgets, and the static drop that follows from it

The SPEF holds one extraction corner, which the models and the SDC checks use at SS, TT and FF.

Open items
----------

Nothing is open in sign-off. The smallest margin in the block is +1.4 ps of hold at FF on the input path
from ``id[0]`` to ``u_bus_in/symbol_first`` (sign-off, run p1 release, in both modes). The strap is tied
at the top and does not switch in use. The flow's own extraction timed the same path at +16.2 ps; the
difference is the register that each picks as the reference of the input budget with one corner or two
loaded: sign-off and the written SDC at FF count from ``u_loader/g_pack[2].symbol[12]`` (158.8 ps at FF),
the flow from ``g_outer[1].u_siso/beta_out[2]`` (173.6 ps at FF). The written SDCs carry sign-off's
reference, so a top that times the copy with them sees the sign-off figure.
