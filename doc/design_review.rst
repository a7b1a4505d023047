Hogfish-TDEC design review
==========================

The plan went through a design review before design work, from the requirements and the plan alone. It
worked concrete cases through the plan and reports only faults that it could show. A second review of the
plan later added four cases (S1 to S4). Every fault below is fixed in the specification, and
each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Sixteen copies finish a frame together. The last copy in the row can insert its 79 words only after
       1,185 words from the west, so it held its decoded frame's buffer for about 1,264 cycles while 47
       symbols of the next frame arrived with 5 places to go.
     - Decisions go to the last words of the decoding buffer (from word 236 at P = 1), the buffer returns to
       the loader when decoding ends, and loader and output share its port with the loader first. A loading
       frame that reaches undrained decision words is discarded, and the decoded frame still leaves whole.
     - Bench run ``drain`` (outbound bus kept busy from the west during the drain while the next frame
       streams in, then the collision case).
   * - R2
     - high at P = 2, medium at P = 1
     - The backward unit starts a window late and then works every step, so a half-iteration is
       1,324 + L cycles, not 1,304 + L. With the old bound L < 80, 24 x 1,403 = 33,672 cycles missed
       33,600.
     - Budget L + F/24 <= 76 at P = 1, with L at most 40 and F at most 200.
     - Bench run ``workload`` prints FIGURE frame_cycles, held to 33,600 by the locked goal.
   * - R3
     - high
     - Nothing cleared the banks or the boundary store, so a frame's first iteration started from the
       previous frame's extrinsics and metrics, and after power-up the first frame read unknown values.
     - A-priori LLRs read as 0 in each frame's first inner half-iteration. Boundary metrics read as equal
       (known states forced) in the first iteration.
     - Bench run ``backtoback`` with frames chosen so that a decoder without the fix gives other words, and
       the four-state simulation from power-up (tests/xprop).
   * - R4
     - medium
     - Reset asserted in mid half-iteration closed the SISO's clock gate two cycles later with pipelined
       write enables inside, which then wrote stale data into the banks after release.
     - The internal reset is ORed into every clock gate's enable, and every SISO pipeline's valid bits are
       reset.
     - Bench run ``reset`` (reset in mid-load and mid-decode, then a frame decoded bit-exact and a transfer
       in the first cycle after reset).
   * - R5
     - medium
     - At P = 2 the lagging outer pair wrote window word s one cycle after the leading pair, on a
       single-port SRAM with no write mask, and at each window boundary wrote into the SRAM that the
       backward unit was reading.
     - The leading pair's window-store fields are delayed one register, so all SISOs use one window address
       a cycle.
     - Bench at the chosen P, and the same runs at the other P outside sign-off.
   * - R6
     - medium
     - At P = 2 a frame takes 17,252 cycles at 12 iterations (1.88 times P = 1), and a full row needs about
       1.17 symbols a cycle (20,160 / 17,252) on a bus that carries one.
     - The specification states 17,252 cycles at 12 iterations, 1.88 times P = 1, for one copy and about
       112 Mbps for each copy in a full row, bound by the bus.
     - Bench run ``workload`` at the chosen P; the README states the throughput and the row limit.
   * - R7
     - high
     - A single M7 band over the west third blocked every M8 to M6 via stack above the frame buffers, which
       could then be fed only sideways: 12.9 mV (2.05% of 0.63 V) from SRAM current alone.
     - The reserved third is spread as bands of about 8 um at a 24 um pitch, with via stacks in the gaps.
     - Sign-off ir at the workload's power, and the floorplan check that the M7 bands total one third of
       the tracks.
   * - R8
     - high
     - The drops of the chip grid and of the block add, and the chip's M9 alone was seen at 1.3%, so a
       block held only to 2% left cells at 3.3%.
     - The block's grid is sized for at most 1% at its M9 pins. The locked limit stays at 2%.
     - Sign-off ir (ir_drop_pct) against the 1% budget, in the README.
   * - R9
     - medium
     - A 60 ps SRAM clock lead set at SS fell to about 35 ps at FF, and with OCV the SRAM inputs' 50 ps hold
       left 3 ps, so some 1,250 inputs would have needed delay cells.
     - A lead of at least 40 ps at FF after OCV (about 100 ps at SS).
     - The project's clock script (lead at SS and FF) and sign-off hold at FF.
   * - S1
     - high
     - The M7 bands were to be routing blockages in the LEF abstract. An obstruction in a macro's LEF
       forbids routing by the level above, so the top would find every band closed over all sixteen copies,
       while block sign-off still passed.
     - The bands are blockages for the block's own router only. The LEF abstract obstructs the gaps and
       leaves the bands free.
     - ``scripts/check_lef_bands.py`` on the exported LEF in ``make check-views``, with its fault test
       (passed in run p1 release).
   * - S2
     - high
     - At P = 1 an outer read and a write of the same extrinsic word met in one cycle (backward step 76
       written in cycle 190, when forward step 190 reads bank 0, word 125), on an SRAM behaviour that only the
       project's own model defined.
     - The write lands an even number of cycles after the concurrent read's step, so outer reads and writes
       use opposite bank pairs and inner rows stay at least 5 apart. P = 2, where this cannot hold, is fit
       for production only with a macro that guarantees the read.
     - The same-word assertion in ``tdec_extrinsic_mem``, active in every bench run at P = 1.
   * - S3
     - medium
     - At 15 iterations with frames every 33,600 cycles, a frame arrived while both buffers were occupied,
       and the plan did not say whether it was dropped, overwrote a frame, or was joined to the next one.
     - A first symbol with no free buffer discards that whole frame, and loading resumes at a later first
       symbol. The interface specification gives the minimum frame spacing for each iteration count.
     - Bench run ``overrun``.
   * - S4
     - medium
     - At P = 1 the second outer SISO wrote its new backward metric for step 1,260 early in a half-iteration,
       and the first SISO's last window read it late in the same half-iteration, so it got this iteration's
       value instead of the previous one's.
     - The backward metric at each interior subblock boundary has a second register, and the value in use
       changes only at the end of the half-iteration.
     - Frames chosen by the model for which the wrong rule changes the decoded words, in bench runs
       ``short`` and ``workload``.

Release 1.1 change review
-------------------------

The frame status of release 1.1 was reviewed before work on it started, from the requirements, both
specifications and the released RTL. The review found two faults of medium severity and two minor ones, and
confirmed that a discard and a full frame never fall in one cycle and that, without a reset, every frame
is either delivered or counted once. Every fault below is fixed in the specifications, and each row names
the run that covers it. Bench runs ``discard`` (one discard of each of the three kinds) and ``saturate``
(the count held at 63, then restarted from 0) cover the rest of the definition.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - medium
     - Frames were discarded, then a reset abandoned frame n, and frame n+1 left with a count of 0. The
       status was defined to cover every discard between delivered frames, which a reset breaks.
     - The status covers the discards between delivered frames only without a reset. A reset clears the
       count, and neither the discards before it nor the frames it abandons are reported, because the
       controller that resets a copy knows that its frames in flight are lost.
     - Bench run ``restart`` (three discards, a frame, two more discards, a reset in that frame's decode,
       then a full frame whose count of 1 holds only the discard after the reset).
   * - E2
     - medium
     - With the outbound bus held busy from the west, frame n's buffer was freed, reloaded with frame n+2
       at a new iteration count and full again while word 78 of frame n still waited. A status kept only
       for each buffer would have sent frame n+2's status with frame n's words.
     - The status of the frame being read is copied from its buffer when readback starts and goes into the
       word register with the last word. The new state (count, a status for each buffer and the leaving
       frame's status, 36 flops) is named, and its flops are held to the block's scan and clock tree
       targets.
     - Bench run ``hold`` (a control word changes the iteration count between frames while the west holds
       the bus from word 76 of frame n until n's buffer is full again, with (iterations, discarded) of
       (1, 1), (2, 0) and (2, 2)). ``scripts/scan_flush.sh`` on the ECO netlist and the project's clock
       script on the ECO database.
   * - E3
     - low
     - The overrun discard was described as decision words not yet read. With every decision word read but
       the second lane's last read not yet granted, the interface table discards the loading frame and the
       description did not.
     - The status definition takes the table's own condition (symbol 5(256 - 20/P) + 4 taken before the
       last decision read is granted).
     - Bench run ``drain``, whose frame after the collision is now checked whole with a discarded count
       of 1.
   * - E4
     - low
     - A discard was counted in the first cycle after reset, which cannot happen. Both buffers are free
       then, so a first symbol starts a frame.
     - A first symbol in the first cycle after reset starts a frame, and one in the next cycle discards it
       and counts 1.
     - Bench run ``restart`` (first symbols in the first two cycles after reset, then a full frame with a
       count of 1).
