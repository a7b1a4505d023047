Hogfish-TDEC verification
=========================

The design is checked against the reference model (model/), which is written from the specification and
decodes bit-exactly at P = 1 and P = 2. The self-checking testbench (tb/tdec_tb.sv) is written from the
interface specification alone. It drives the ports only and compares every outbound word and both
pass-through buses with what the specification and the model's expected words require.

Reference model
---------------

- ``python3 model/test_model.py`` checks the interleaver facts, the encoder bit order, a noiseless round
  trip, the output word layout, and a second, loop-by-loop decoder written separately from the
  specification against the main one at P = 1 and 2. It was seen to fail on a flipped expected word.
- Every modulo recursion runs beside an unbounded one, and the model stops if a modulo comparison ever
  disagrees or a relative metric overflows its width. No case frame and no error-rate run tripped it, nor
  did a sweep of extreme tables, signal levels from 0.5 to 8 photons and background from 0 to 3.
- ``python3 model/gen_cases.py --check`` regenerates tests/cases/ and compares it byte for byte. It was
  seen to fail on one changed symbol.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - frames 1, 3, 4 and 16 at 12 iterations with the decoder kept busy, then frame 17; prints
       FIGURE frame_cycles
   * - ``short``
     - frames at 1 and 2 iterations, clean and marginal, four LLR tables, and the frames on which a
       subblock-boundary metric taken from the current iteration changes the words (S4)
   * - ``config``
     - packets during load and decode, a control word of 0, packets on the cycles around a first symbol
   * - ``reset``
     - resets in mid-load, mid-decode and mid-drain (also during the second readback lane), a control word
       in the last reset cycle, and a 12-iteration frame whose first symbol is in the first cycle after
       reset (R4)
   * - ``framing``
     - stray symbols, a frame cut short, extra symbols, a frame one symbol short
   * - ``overrun``
     - third and fourth frames with no free buffer are discarded and a later frame is taken (S3)
   * - ``drain``
     - the outbound bus kept busy from the west during a drain while the next frame streams in, then the
       loader reaching undrained decision words (R1)
   * - ``backtoback``
     - pairs of frames on which a decoder that did not start each frame afresh gives other words (R3)

Every run checks continuously that ``ib_e`` is ``ib_w`` delayed by exactly 2 cycles, that every valid
``ob_w`` word leaves unchanged 2 cycles later, that idle slots carry either the idle word or one of this
copy's words, that this copy's frames are whole, in order and equal to the model's words, and that each
frame finishes within the decode-time bounds of the interface specification. A watchdog ends a hung run.
The runs take about 3.5 s of simulation together. The same runs at P = 2 (``tb/run.sh -p 2``, outside
sign-off) all pass, with 17,253 cycles a frame in the workload.

The bench was seen to fail on 15 faults injected one at a time into a behavioural stand-in of the block,
before the RTL existed.

Four-state simulation
---------------------

``tests/xprop/run.sh`` runs the RTL in Icarus from power-up with every register unknown, holds ``rst_n``
low for 3 cycles, and requires every output bit to be known from 2 cycles after reset for the rest of a
whole decode (cycles 5 to 4,598), in which frame 7 decodes bit-exact. Icarus cannot parse some of the
RTL's SystemVerilog, so the script first writes the RTL as plain Verilog with the slang front end of
Yosys, with the assertions removed. An unknown ``if`` or ``case`` select is then treated as a gate
netlist would treat it. The script was seen to fail (``XPROP FAIL``) with an unknown forced onto
``ob_e[7]``.

Mutants and coverage
--------------------

``signoff run signoff/tdec.toml --only mutants,coverage`` reaches 100% of lines (1,044) and branches
(319). Of the mutants drawn, 28 of 30 over all modules and 16 of 20 in control logic are caught, and one
more is proved equivalent by the command. Six survivors remain. Each was simulated beside the original
design on the same inputs, with every port and every memory write compared, including resets placed on
chosen decode cycles. None changed anything at the ports, for these reasons.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port behaviour changes
   * - ``tdec_loader.sv:206``, ``!ready_buffer`` stuck at 0
     - the flag of the next buffer to decode is rewritten by the next completed frame before it is read,
       because both buffers are never full at once
   * - ``tdec_slot_reader.sv:49``, ``reading`` never cleared
     - the extra reads lose the buffer port to every other access, and their data is used only during the
       inner forward pass (the ``decoder_blocked`` assertion does flag it, but assertions are off in
       mutant runs)
   * - ``tdec_boundary_store.sv:137``, window 10 gate enable inverted
     - the register reloads the same held value until the next window's pulse, long before it is read
   * - ``tdec_outer_siso.sv:230``, ``fwd_end_pending`` inverted
     - the end metric settles one cycle later at the same value, several cycles before the next subblock
       reads it
   * - ``tdec_inner_siso.sv:400``, reset of ``ws_valid_pipe`` lost
     - the stale valid clocks only the window-store staging register, and the SRAM write enable comes from
       the control unit
   * - ``tdec_control.sv:249``, load stream launched outside RUN
     - needs a reset that freezes the cycle counter at 78; the early stream is relaunched before the
       backward pass reads anything

Known weaknesses
----------------

- The bench recognises a reset only after two low samples of ``rst_n``. Resets of one to three cycles were
  simulated outside the bench and decode correctly afterwards, but no bench run holds them.
- The ``decoder_blocked`` assertion in ``tdec_loader`` can fire in the first cycle of a simulation from a
  random power-up state, before the internal reset is defined. Sign-off's runs do not hit it.
- The 15-iteration overrun case of the design review does not fit the bench's time budget, so the
  ``overrun`` run uses the same situation at 1 and 2 iterations.
- P = 2 relies on the extrinsic banks returning unwritten fields of a word that is written in the same
  cycle, which only the project's model of the macro provides.
