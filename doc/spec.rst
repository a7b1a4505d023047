Hogfish-TDEC specification
==========================

Hogfish-TDEC decodes one channel of a serially concatenated PPM (SCPPM) optical link. It takes 16-ary PPM
symbols for its own channel off a 55-bit inbound column bus, holds one frame while it decodes the previous
one, runs a set number of turbo iterations between an inner accumulate-PPM decoder and two outer
convolutional decoders, and merges the decoded bits onto a 38-bit outbound column bus. Sixteen abutted
copies form a row, so every bus signal passes through each copy from west to east.

The block is one level, ``tdec``, hardened on ASAP7 with one clock, ``clk``, at 900 MHz (1.111 ns). The
decoding algorithm, the super-branch metrics, the 6-bit quantization with 0.75 extrinsic scaling and the
modulo-normalized metric widths follow "High-Throughput Hardware Decoder Implementation for Optical
Deep-Space Communications" (sections II and V.A), and the banking of the extrinsic memory by index modulo 4
follows its section IV. The windowed schedule follows the sliding-window scheduling of the LBCJR algorithm
in the parallel turbo decoder thesis excerpt (chapter 4, "A Modified Sliding Window Approach"). Ports, bus
fields and frame rules are in the interface specification.

Code and frame
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outer code
     - 4 states, rate 1/2, generators 5 and 7 (octal), feed-forward, terminated by 2 zero bits
   * - frame
     - K = 2,520 outer trellis steps: 2,518 information bits u(0) to u(2517), then 2 zero tail bits
   * - coded bits
     - N = 5,040, in outer order c(2k) (generator 5) and c(2k+1) (generator 7)
   * - interleaver
     - position j = (11n + 210n\ :sup:`2`) mod 5,040 receives c(n), so x(j) = c(n)
   * - inner code
     - accumulator a(j) = a(j-1) xor x(j), with a(-1) = 0 at each frame start
   * - PPM
     - T = 1,260 symbols, symbol t carries a(4t) to a(4t+3) as slot m = 8a(4t) + 4a(4t+1) + 2a(4t+2) + a(4t+3)
   * - channel input
     - 16 slot counts of 3 bits (saturated), slot m in bits 3m+2:3m of a symbol
   * - LLR table
     - 8 entries of 6 bits, signed, entry k is the LLR of a slot that counted k photons
   * - metrics
     - max-log, modulo normalized, 10 bits inner and 9 bits outer
   * - extrinsic
     - 6 bits signed, scaled by x - (x >>> 2), then saturated to -32 to 31
   * - iterations
     - 1 to 15 by the control word, 12 after reset

The outer encoder's state before step k is s = 2u(k-1) + u(k-2), zero before step 0. Input u gives
c(2k) = u xor u(k-2), c(2k+1) = u xor u(k-1) xor u(k-2) and the next state 2u + u(k-1).

The interleaver keeps the index modulo 4 (j mod 4 = n mod 4). It maps n + 2,520 to j + 2,520 and n + 1,260 to
j + 3,780 (mod 5,040). The memory plan below rests on these three facts. Its inverse is
n = (4811j + 210j\ :sup:`2`) mod 5,040.

Decoding algorithm
------------------

All LLRs use the sign convention that a positive value favours a 1. Branch metrics are correlations: a bit
that is 1 on a branch adds its LLR, a bit that is 0 adds nothing. The decoder is bit-exact with the reference
model (model/), and every figure below is an integer.

Inner SISO
~~~~~~~~~~

The inner trellis has one step per PPM symbol and 2 states, the accumulator value a(4t-1) before symbol t.
From state s, the 16 input patterns u = (u0, u1, u2, u3), which are the interleaved bits x(4t) to x(4t+3),
give a0 = s xor u0, a1 = a0 xor u1, a2 = a1 xor u2, a3 = a2 xor u3, slot m = 8a0 + 4a1 + 2a2 + a3 and end
state a3. With channel LLRs Lc(m) = table[count of slot m] and a-priori LLRs La0 to La3 of the four input
bits:

- branch metric g(s, u) = Lc(m) + u0 La0 + u1 La1 + u2 La2 + u3 La3
- super-branch metric G(s, s') = the largest g(s, u) over the 8 patterns that lead from s to s'
- forward: A(t+1, s') = max over s of A(t, s) + G(s, s'), modulo 2\ :sup:`10`
- backward: B(t, s) = max over s' of B(t+1, s') + G(s, s'), modulo 2\ :sup:`10`

A modulo maximum of a and b is a when (a - b) mod 2\ :sup:`10`, read as a signed 10-bit number, is at least 0,
else b. Going forward, a is the candidate from the lower-numbered state, and going backward a is the
branch with input 0 (inner: end state 0). The order matters only at a difference of exactly 2\ :sup:`9`,
which the metric widths never reach. Branch and super-branch metrics are plain signed integers, and the modulo arithmetic applies only
to the state metrics.

For the extrinsic output of symbol t, state metrics are taken relative to state 0, as signed 10-bit
differences: a(s) = A(t, s) - A(t, 0) and b(s') = B(t+1, s') - B(t+1, 0). Each branch then has
M(s, u) = a(s) + g(s, u) + b(s'), in plain integers. The extrinsic of input bit i is

- E(i) = max over branches with ui = 1 of (M - La(i)), less max over branches with ui = 0 of M

and the stored value is the scaled and saturated E(i) - (E(i) >>> 2), at position j = 4t + i. The shift is arithmetic,
so it rounds towards minus infinity (-5 gives -2, and -5 - (-2) = -3).

Outer SISO
~~~~~~~~~~

The outer trellis has 4 states and 2 branches from each. With a-priori LLRs L0 of c(2k) and L1 of c(2k+1),
read from the extrinsic memory at their interleaved positions:

- branch metric g(s, u) = c0 L0 + c1 L1
- forward and backward recursions as for the inner SISO, with g in place of G, modulo 2\ :sup:`9`

For step k, with a(s) = A(k, s) - A(k, 0) and b(s') = B(k+1, s') - B(k+1, 0) as signed 9-bit differences
and M = a(s) + g(s, u) + b(s'):

- extrinsic of c(2k): max over branches with c0 = 1 of (M - L0), less max over branches with c0 = 0 of M
- extrinsic of c(2k+1): the same with c1 and L1
- decision u(k): 1 when the largest M with u = 1 exceeds the largest M with u = 0, else 0

The tail steps 2,518 and 2,519 are decoded like any other step. Their extrinsics are written back, and their
decisions are not sent.

Both extrinsics are scaled and saturated as above and written back at the positions that they were read
from.

Metric initialization
~~~~~~~~~~~~~~~~~~~~~

A known state starts at 0 and every other state at -128 (modulo the metric width). Equal metrics are all 0.

.. list-table::
   :header-rows: 1

   * - metric
     - first iteration of a frame
     - later iterations
   * - inner forward at symbol 0
     - known state 0
     - known state 0
   * - inner backward at symbol 1,260
     - equal
     - equal
   * - outer forward at step 0
     - known state 0
     - known state 0
   * - outer backward at step 2,520
     - known state 0
     - known state 0
   * - forward at any other subblock start
     - equal
     - the forward metric that the subblock before reached in the previous iteration
   * - backward at a window end inside the frame
     - equal
     - the backward metric that the window after produced in the previous iteration

"The previous iteration" means the previous half-iteration of the same SISO kind, in the same frame.
The backward metric at a subblock end is a window end like any other. It must be the value from the
previous iteration even where the neighbouring subblock has already produced this iteration's value, so the
boundary store keeps both (see the design review table, outer subblock boundary).

Every frame starts from its own data only. The first inner half-iteration of a frame reads every a-priori
LLR as 0, whatever the extrinsic banks hold, and writes all 5,040 positions.

Iterations
~~~~~~~~~~

An iteration is an inner half-iteration followed by an outer half-iteration. The decisions of the last
outer half-iteration are the decoded bits. Each position is read once and written once in a
half-iteration, and always read before it is written, so a half-iteration is a function of the banks'
contents when it starts.

Subblocks and windows
---------------------

The size parameter ``SUBBLOCKS`` (P) is 1 or 2, with P inner SISOs and 2P outer SISOs. The range of steps
that one SISO works is its subblock, so the outer trellis has 2P subblocks even at P = 1.

.. list-table::
   :header-rows: 1

   * - item
     - P = 1
     - P = 2
   * - inner SISOs, symbols each
     - 1, symbols 0 to 1,259
     - 2, symbols 630p to 630p + 629
   * - outer SISOs, steps each
     - 2, steps 1,260q to 1,260q + 1,259
     - 4, steps 630q to 630q + 629
   * - windows per SISO
     - 20 (19 of 64 steps, the last of 44)
     - 10 (9 of 64 steps, the last of 54)
   * - half-iteration
     - 1,324 + L cycles
     - 694 + L cycles

Windows start at the subblock start and run 64 steps each. Every SISO works its subblock forward, one step
a cycle, and writes the branch inputs and forward metrics of each window to a window SRAM. A window later,
the backward recursion works through that window in reverse, from the window's end metric, and produces
the extrinsics and decisions. The backward metric at each window start is kept for the next iteration.

Half-iterations do not overlap, because the next one reads interleaved positions that the last window may
still be writing. L is the pipeline latency from the last backward step to the last bank write, plus the
turn-around. L is at most 40 at P = 1, and the frame overhead F (buffer hand-over, first reads, decision
flush) is at most 200 cycles, so L + F/24 stays within the budget of 76 that 33,600 cycles a frame allows.

Decoding performance
--------------------

The reference model shows the code's waterfall at the specified quantization. The table below comes from
``python3 model/fer.py`` (P = 1, 12 iterations, background nb = 0.2 photons a slot, the reset LLR table,
50 frames a point, seeded). The same run at P = 2 gives 49, 35, 20, 7, 1 and 0 frame errors.

.. list-table::
   :header-rows: 1

   * - signal photons a pulse slot (ns)
     - frame errors of 50
     - bit error rate
     - frame errors after 8 iterations
   * - 1.75
     - 50
     - 1.4e-1
     - 50
   * - 1.80
     - 36
     - 5.6e-2
     - 48
   * - 1.85
     - 20
     - 2.3e-2
     - 43
   * - 1.90
     - 6
     - 4.3e-3
     - 25
   * - 1.95
     - 1
     - 9.1e-4
     - 7
   * - 2.00
     - 0
     - 0
     - 1

Fifty frames a point bound only the steep part of the curve. The threshold near ns = 1.9 agrees with the
figure that the decoder paper gives for its longer frames at nb = 0.2.

Throughput
----------

A frame of I iterations takes T(I) = 2I (1,324 + L) + F cycles at P = 1, at most 2I x 1,364 + 200. At 12
iterations that is at most 32,936 cycles, within the specification's 33,600. The RTL reaches L = 27 after an
inner and L = 20 after an outer half-iteration, with F = 8, so a 12-iteration frame takes 32,348 cycles, or
about 70 Mbps of information bits at 900 MHz. The workload run of the testbench measures the figure
(FIGURE frame_cycles) from first word to first word of frames between which the decoder is never idle.

At P = 2 a half-iteration takes 694 + L cycles, so a frame takes 1,437 I + 8 cycles, 17,252 at 12
iterations measured in the same way, 1.88 times the rate of P = 1 rather than 2. A full row of sixteen copies at P = 2 is then limited by the inbound bus, which carries
one symbol a cycle for all copies, to one frame per 20,160 cycles for each copy (about 112 Mbps).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_fb0``, ``u_fb1``
     - fakeram7_256x256, single port
     - frame buffers, one loading and one decoding
   * - ``u_ws0``, ``u_ws1``
     - fakeram7_64x256, single port
     - window store, even and odd windows
   * - ``u_xb0`` to ``u_xb3``
     - fakeregfile_128x64, one read and one write port, write mask
     - extrinsics, bank b holds the positions j with j mod 4 = b

Frame buffer
~~~~~~~~~~~~

Word w holds symbols 5w to 5w + 4, symbol 5w + s in bits 48s+47:48s, so words 0 to 251 hold a frame.
The decisions of the last outer half-iteration go to the last words of the decoding buffer, one word a
window period, from word 256 - 20/P (word 236 at P = 1, 246 at P = 2). Outer SISO q puts the decision of
window step i (0 to 63) of window w in bit 64q + i of word 256 - 20/P + w. The symbols in those words are not
needed by then.

Window store
~~~~~~~~~~~~

Window w of every SISO goes to ``u_ws0`` when w is even and to ``u_ws1`` when it is odd, step i of the
window at word i. The inner and outer SISOs never run together, so a word holds one kind.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - inner SISO p: slot counts of the symbol
     - 92p+47 : 92p
   * - inner SISO p: a-priori LLR of bit i (0 to 3)
     - 92p+53+6i : 92p+48+6i
   * - inner SISO p: forward metric of state s (0, 1)
     - 92p+81+10s : 92p+72+10s
   * - outer SISO q: a-priori LLRs of c(2k) and c(2k+1)
     - 48q+5 : 48q and 48q+11 : 48q+6
   * - outer SISO q: forward metric of state s (0 to 3)
     - 48q+20+9s : 48q+12+9s
   * - inner SISO 0: bank row of the step (member 194, word 193:187, slot 186:184)
     - 194 : 184
   * - outer leading pair: write position of the step
     - 211 : 192
   * - outer trailing pair (P = 2): write position of the step
     - 231 : 212

The forward metric stored with a step is the one at its start, A(t). A write position holds the bank pair (bit 19, banks 2 and 3
when set), the slot (18:16), and the member and word of c(2k+1) (15 and 14:8) and of c(2k) (7 and 6:0). The
other SISO of the pair uses the other member. Storing the positions saves a backward interleaver.

Extrinsic banks
~~~~~~~~~~~~~~~

Position j is in bank j mod 4, at row r = (j mod 2,520) / 4, which is word r / 5 and slot r mod 5. Member
j / 2,520 picks one of the slot's two fields, so slot s, member m lies in bits 12s+6m+5 : 12s+6m. Words 0 to
125 are used.

- Inner SISO p at symbol t reads and writes row t mod 630 of all four banks, member t / 630. At P = 2 both
  inner SISOs use one word in each bank, with members 0 and 1.
- At P = 1 the two outer SISOs work on n and n + 2,520, which land in one word of one bank, so one read and
  one masked write serve both. Step k reads banks 2k mod 4 and 2k + 1 mod 4.
- At P = 2 the second pair of outer SISOs works on n + 1,260, which lands in the same bank as n, one step
  behind the first pair, which puts the pairs on opposite bank pairs. The leading pair's window-store fields
  are delayed one register, so that all SISOs use one window address per cycle.

A bank never sees a read and a write of the same word in one cycle. The macro's behaviour for that case is
not characterized, so the design avoids it rather than rely on a model. At P = 1 a write lands an even number
of cycles after the read of the step that the backward recursion works in the same window period, so the
outer SISOs read one bank pair while they write the other, and the inner SISO's read and write rows stay at
least 5 rows apart. An assertion in ``tdec_extrinsic_mem`` flags any same-word access at P = 1.

At P = 2 both bank pairs are read and written in every cycle, so a read can meet a masked write of other
fields of the same word. P = 2 then relies on a read returning the fields that are not being written,
which the project's model of the macro provides and the macro itself does not promise. P = 2 is therefore
built and simulated for size and throughput figures, and is fit for production only with a macro that
guarantees that read.

Boundary store
~~~~~~~~~~~~~~

Registers hold the backward metric at every window start of every SISO, and the forward metric at every
subblock start but the first, from the previous half-iteration of the same kind. A valid flag per kind is
cleared at each frame start, and the metrics read as equal while it is clear. The backward metric at an
interior subblock boundary is written by the next subblock's first window early in a half-iteration and read
by the previous subblock's last window late in it, so it has a second register that takes the new value only
at the end of the half-iteration.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tdec_bus_in``
     - pass-through registers of the inbound bus, channel match, symbol and packet decode
   * - ``tdec_config``
     - LLR table and control word, and a copy for each frame buffer taken at the frame's first symbol
   * - ``tdec_loader``
     - packs 5 symbols per frame-buffer word, counts 1,260 symbols, hands a full buffer to the decoder
   * - ``tdec_slot_reader``
     - reads the decoding buffer and unpacks one symbol a cycle for each inner SISO
   * - ``tdec_inner_siso``
     - channel LLR look-up, branch and super-branch metrics, forward and backward ACS, extrinsics
   * - ``tdec_outer_siso``
     - branch metrics, 4-state forward and backward ACS, 2 extrinsics and 1 decision a step
   * - ``tdec_qpp_addr``
     - incremental interleaver addresses for the outer SISOs
   * - ``tdec_extrinsic_mem``
     - four bank wrappers, port muxing between the SISOs, field select and write masks
   * - ``tdec_window_mem``
     - two window SRAM wrappers, alternation by window, packing of branch inputs and forward metrics
   * - ``tdec_boundary_store``
     - window-start backward metrics and subblock-start forward metrics from the previous iteration
   * - ``tdec_control``
     - frame, iteration, half-iteration and window sequencing
   * - ``tdec_output``
     - reads decisions back in frame order and merges words onto the outbound bus
   * - ``tdec_frame_status``
     - discard count and the status of each frame for word 78 (release 1.1)
   * - wrappers
     - ``tdec_sram_256x256``, ``tdec_sram_64x256``, ``tdec_regfile_128x64``, ``tdec_clock_gate``

Each recursion advances one trellis step a cycle in each direction. Its add, modulo compare and select is
the one loop that cannot be pipelined, so its operands (branch and super-branch metrics) are registered
ahead of it, and its registers feed only the next step and a pipeline register. The channel look-up, the
super-branch maximum, the extrinsic trees, the scaling and all address generation are pipelined freely.
Every SRAM input is registered beside its macro, and every SRAM output is registered before any logic.

Every SISO, and each wide register group of the interface units, is clocked through
``tdec_clock_gate``, an integrated clock gate whose test enable is ``scan_en``. The internal reset is ORed
into every gate's enable, and the valid bits of every SISO pipeline are reset, so that no write enable is
frozen behind a closed gate.

Frame status
------------

Release 1.1 puts a frame status in bits 31:22 of word 78, which release 1.0 sends as 0 (see the interface
specification, Frame status), with no change to the ports, the frame timing or the throughput. Release 1.1
added it as a functional ECO on the release 1.0 database, and from release 1.2 the sources carry it.

The state lives in ``tdec_frame_status``. The loader gives it a discard pulse for any of the three discard
rows, a full pulse for each buffer, and the buffer of each readback with ``readback_start``.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded
   * - running discard count
     - 6
     - up by 1 at each discard, held at 63, cleared by reset and in the cycle a frame becomes full
   * - status of buffer 0 and of buffer 1
     - 10 each
     - the count and the buffer's iteration count from ``tdec_config``, when the buffer's frame becomes full
   * - status of the frame being read
     - 10
     - the status of the buffer that the loader names, at readback start

These 36 flops are on the ungated ``clk`` with enables, so they add no clock gate to the tree. Like every
other flop they are scan flops on the 8 chains. Only the count has a reset. A buffer's status is written when
its frame becomes full and the readback status at readback start, both after the last reset and before they
are used. An assertion flags a discard and a full pulse in one cycle.

The status travels with the frame's words rather than staying with its buffer. A buffer is freed at the
end of its decoding, and it can be reloaded and even full again while its frame's last word still waits for
an idle slot. The status is therefore copied when the frame's readback starts. Up to that point the
buffer's own status cannot change, because the overrun rule discards a frame that takes symbol
5(256 - 20/P) + 4 of the buffer before the last decision read has been granted. The output unit puts the
copied status into bits 31:22 of the word register as it pops the frame's last word. The next readback,
which replaces the copy, starts only after ``readback_done``, which follows that pop, and the word register
holds the status until the word leaves.

Clocks, reset and test
----------------------

There is one clock, ``clk``. The modes are ``func`` (1.111 ns, ``scan_en`` at 0) and ``shift`` (10 ns,
``scan_en`` at 1). ``rst_n`` is synchronous and active low. It is registered at the south edge and
distributed through one more register stage, and the inbound capture stages are matched to it (see the
interface specification for the first cycle after reset). The output unit inserts no word while either
register is set, because its word register is cleared only by the second, so a reset of one cycle drops
the waiting word as a longer one does.

All flip-flops are scanned (ASAP7 SDFH) in 8 chains, balanced to within one flop and stitched by placement.
The scan ports are declared in the RTL, with ``scan_out`` tied low until the chains are stitched.

The SRAMs are clocked from an early branch of the tree that leads the registers by at least 40 ps at the
fast corner after OCV (about 100 ps at the slow corner). This meets their 50 ps input hold, which their
typical-only model applies at every corner, without delay cells on some 2,100 SRAM inputs. Insertion delay to
every sink, SRAM clock pins included, is at most 350 ps.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS, 0.63 V, 100 C
   * - register to register
     - 1,111 ps less 30 ps uncertainty and 5% OCV on clock and data
   * - SRAM read
     - 218 ps clock to output, derated 10% to 240 ps for a typical-only view, then one register
   * - column bus input
     - 450 ps outside, so ``ib_w`` and ``ob_w`` are registered within a few microns of their pins
   * - column bus output
     - 400 ps outside, so ``ib_e`` and ``ob_e`` are driven straight from registers at the east edge
   * - reset
     - 500 ps outside, one register at the south edge

Port delays have a minimum of 0 ps, since an abutted copy's fastest output is taken as arriving with the
clock, and both budgets count from the mean register clock arrival. The west to east crossing of the
pass-through bus (about 210 um) gets one full cycle of buffered wire.

Floorplan
---------

The core is sized from the measured cell area so that cells and macros fill 53% of it, at about 3:2 with the
long side east-west. Macros face their logic with R0 or MY. At P = 1 the synthesized cells take 8,752 um2
(flops counted as their scan twins) and the macros 9,822 um2, so the core needs 35,050 um2. The die width
is rounded to a whole number of 24 um band pitches, so that every copy carries the same M7 bands, which
gives a die of 240.0 by 149.6 um (1.60:1) and 53.4% utilization at the floorplan. The plan's 215 by 143 um
assumed about 6,500 um2 of cells.

.. code-block:: text

    north
    +--------+--------+--------+--------+----------------------+--------+
    | u_fb0  | load,  | u_fb1  | u_ws0  |  inner SISO | outer  | u_ws1  |
    | MY     | slot,  | R0     | MY     |  u_xb0..3 (2 x 2)    | R0     |
    | pins E | output | pins W | pins E |  boundary store      | pins W |
    +--------+ channel+--------+--------+                      +--------+
    | west bus registers,    control, QPP, slot pipe     east bus regs |
    +-------------------------------------------------------------------+
    south: clk, rst_n, id, scan_en, scan_in, scan_out

- The frame buffers face one channel of about 28 um that holds the loader's packing register, the 240-bit
  read registers and buffer multiplexer, the unpacking and the output unit.
- The window SRAMs face the SISO area from both sides, and the four banks sit in its middle as two
  back-to-back pairs, so the inner SISO reaches them from the west and the outer SISOs from the east.
- Column bus pins lie in one band of the west and east edges, below the macros, each east pin at its west
  partner's offset, layer and width. South pins are spread along the south edge under the logic.
- Channels between macros are either 0 or at least 14 um, so that every row gets its taps.
- The top reserves one third of the M7 tracks as vertical bands of about 8 um at a 24 um pitch, full height.
  The block's router treats them as blockages. The LEF abstract leaves the bands free of M7 obstructions
  and obstructs only the gaps between them, so that the top can route its buses over every copy.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps over the core and the SRAMs' M4 pins, and M8 and M9 straps
that the top joins, with the block's supply pins on M9. M7 carries only the via stacks between M6 and M8, in
the gaps of the reserved bands. The specification's limit is 2% static drop per rail at the workload's
power, with 2.5 mW for each frame buffer and 1.5 mW for each other SRAM. Because the chip grid's drop adds to
the block's own, we size the block's grid for at most 1% at its M9 pins and leave the rest to the chip.
Standard cells use LVT and SLVT, LVT first, with SLVT at most 32% of cells.
