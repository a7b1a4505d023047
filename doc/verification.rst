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
- For release 1.1, ``model/test_model.py`` also checks the layout of word 78 and the range of its status
  fields, and the model's frame counter on a frame without discards, a control word of 0, each of the three
  discard rows (the overrun at symbol 1,184 at P = 1 and 1,234 at P = 2), saturation at 63 followed by a
  restart from 0, and a reset.
- Every modulo recursion runs beside an unbounded one, and the model stops if a modulo comparison ever
  disagrees or a relative metric overflows its width. No case frame and no error-rate run tripped it, nor
  did a sweep of extreme tables, signal levels from 0.5 to 8 photons and background from 0 to 3.
- ``python3 model/gen_cases.py --check`` regenerates tests/cases/ and compares it byte for byte. It was
  seen to fail on one changed symbol.
- ``model/gen_cases.py`` also writes ``tests/cases/status_RUN.hex`` for every bench run. It lists the frames
  that become full in the run, in order, each as frame << 12 | bits 31:22 of its word 78, and
  ``status.txt`` gives the same in readable form. The script drives each run's frame events through the
  model's frame counter, and ``--check`` covers these files too.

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
       reset (R4). Then resets of 1, 2 and 3 cycles while a decoded frame's words wait before word 0,
       after 40 words and before word 78, with idle west slots from the first reset cycle, so that a word
       of the abandoned frame would be seen. A table, a first symbol and a control word in the cycle of a
       one-cycle reset are not taken, and a control word, a table and a first symbol in the first cycle
       after it take effect.
   * - ``framing``
     - stray symbols, a frame cut short, extra symbols, a frame one symbol short
   * - ``overrun``
     - third and fourth frames with no free buffer are discarded and a later frame is taken (S3)
   * - ``drain``
     - the outbound bus kept busy from the west during a drain while the next frame streams in, then the
       loader reaching undrained decision words (R1), with the frame after the collision reporting 1 (E3)
   * - ``backtoback``
     - pairs of frames on which a decoder that did not start each frame afresh gives other words (R3)
   * - ``discard``
     - one discard of each of the three kinds (a first symbol while loading, a first symbol with no buffer
       free, an overrun while the west holds the bus), each counted in the next full frame
   * - ``saturate``
     - 70 first symbols on consecutive cycles before a full frame, which reports 63, then two discards and a
       frame that reports 2
   * - ``restart``
     - three discards, a frame, two more discards and a reset in that frame's decode, then first symbols in
       the first two cycles after reset and a 12-iteration frame that reports 1 (E1, E4)
   * - ``hold``
     - a control word changes the iteration count between frames while the west holds the bus from word 76
       of frame n until n's buffer is full again, with (iterations, discarded) of (1, 1), (2, 0) and
       (2, 2) (E2)

Every run checks continuously that ``ib_e`` is ``ib_w`` delayed by exactly 2 cycles, that every valid
``ob_w`` word leaves unchanged 2 cycles later, that idle slots carry either the idle word or one of this
copy's words, that this copy's frames are whole, in order and equal to the model's words, and that each
frame finishes within the decode-time bounds of the interface specification. Word 78 is compared whole,
all 38 bits, with the model's decoded bits and the run's status list, and the frames that become full must
be those of the list, in order. Every cycle in which ``rst_n`` is sampled at 0 is a reset. Its slot and
every later one must carry no word of a frame that the reset abandoned, and the slot of a reset cycle must
leave unchanged. A watchdog ends a hung run. With 12 runs the bench is at the limit of the sign-off
command.

The twelve runs take about 5.6 s of simulation together at P = 1, and all pass at P = 2 (``tb/run.sh -p
2``, outside sign-off). The workload gives 32,348 cycles a frame at P = 1 and 17,252 at P = 2, measured
from first word to first word of the 12-iteration frames, between which the decoder is never idle.

The bench was seen to fail on 15 faults injected one at a time into a behavioural stand-in of the block,
before the RTL existed.

Frame status runs
-----------------

These runs were first made on the patched copy of release 1.1, with ``signoff run`` limited to ``--only
design,bench``, and with ``tb/run.sh -p 2`` for P = 2. The sources now carry the frame status.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - frozen release 1.0
     - all 12 runs fail, each only on word 78
   * - patched, release 1.1
     - all 12 runs pass at P = 1 and P = 2

Each of these faults, injected alone into the patched RTL, was seen to fail the runs named.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
   * - count wraps instead of saturating
     - ``saturate``
   * - reset does not clear the count
     - ``restart``
   * - status read from the buffer when word 78 leaves
     - ``hold``
   * - overrun not counted
     - ``discard``, ``drain``
   * - blocked first symbol not counted
     - ``discard``, ``overrun``

One-cycle reset runs
--------------------

The ``reset`` run ends with resets of 1, 2 and 3 cycles. On the RTL before the output unit waited for both
reset registers (commit 34e2625), it fails at P = 1 and at P = 2 on the three one-cycle resets, and the
other eleven runs pass::

    BENCH FAIL: cycle 56376: own word 2597b5465b with no frame due, which is word 0 of dropped frame 7
    BENCH FAIL: cycle 64659: own word 254a63c788 with no frame due, which is word 40 of dropped frame 20
    BENCH FAIL: cycle 73137: own word 350040f123 with no frame due, which is word 78 of dropped frame 17

The current RTL passes all 12 runs at P = 1 and P = 2. Three faults, each injected alone into a copy of
the RTL, were seen to fail the same reset sequence while it was still a run of its own: a transfer taken
in the reset cycle, a transfer ignored in the first cycle after reset, and a word put into the slot of
the first reset cycle. The last one passes every other run.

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

In the sign-off run of run p1 release 1.2b (commit e121680) the bench reaches 100% of lines (1,059) and branches (331). Of the mutants drawn, 28 of 30 over all modules and 16 of 20 in control logic are caught, and one
more is proved equivalent by the command. Six survivors remain, the same six as in release 1.0. Each was
simulated beside the original release 1.0 design on the same inputs, with every port and every memory write compared, including resets placed on
chosen decode cycles. None changed anything at the ports, for these reasons.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port behaviour changes
   * - ``tdec_loader.sv:219``, ``!ready_buffer`` stuck at 0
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

- The ``decoder_blocked`` assertion in ``tdec_loader`` can fire in the first cycle of a simulation from a
  random power-up state, before the internal reset is defined. Sign-off's runs do not hit it.
- The 15-iteration overrun case of the design review does not fit the bench's time budget, so the
  ``overrun`` run uses the same situation at 1 and 2 iterations.
- P = 2 relies on the extrinsic banks returning unwritten fields of a word that is written in the same
  cycle, which only the project's model of the macro provides.
- The frame events of each run are written both in ``model/gen_cases.py`` and in the bench, so a discard
  changed in only one of them shows only as a word-78 mismatch.
- The ``hold`` run starts holding the bus after 76 words, a value taken from the output unit's read-ahead.
  Its scenario checks would flag a change in the read-ahead.
- The E4 frame of ``restart`` decodes at 12 iterations, because a first symbol in the first cycle after
  reset leaves no cycle for a control word.
- In the short resets of the ``reset`` run the slot just before each reset is always busy. An own word may
  still fill that slot, so a design that wrongly refused it would not be caught.
- No one-cycle reset falls in a decode or in a long load. The loading frame that one of them abandons has
  50 symbols.
- In the 2-cycle resets the table and control word sent in the reset cycles are overwritten by the next
  frame's settings, so only the first symbol of the 3-cycle resets is checked, through the discard count.
- The short resets assume that a frame's next word is ready after the west has held the bus for 16
  cycles, as the interface's word rate implies. The run does not check it, although the failures of the
  RTL of commit 34e2625 on all three one-cycle cases show that the words were waiting.
