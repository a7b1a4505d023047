Hogfish-TDEC interface
======================

A copy of ``tdec`` sits in a row of sixteen. It forwards both column buses from west to east, takes the
symbols and configuration packets that carry its own channel number off the inbound bus, and puts its
decoded words into idle slots of the outbound bus. Everything here is seen at the ports, so a testbench can
be written from this page and the reference model alone. All times are in cycles of ``clk``, and "cycle n"
means the clock edge at which a register samples.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - the only clock, 900 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``id``
     - in
     - 4
     - south
     - channel number strap, tied off by the top
   * - ``ib_w``
     - in
     - 55
     - west
     - inbound bus from the west neighbour
   * - ``ib_e``
     - out
     - 55
     - east
     - inbound bus to the east neighbour
   * - ``ob_w``
     - in
     - 38
     - west
     - outbound bus from the west neighbour
   * - ``ob_e``
     - out
     - 38
     - east
     - outbound bus to the east neighbour
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs, ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs

Inbound bus
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - payload: slot m count in bits 3m+2:3m for a symbol, or a packet's data
   * - 51:48
     - channel number
   * - 53:52
     - type: 0 symbol, 1 first symbol of a frame, 2 LLR table, 3 control word
   * - 54
     - valid

A transfer is a cycle with valid at 1. The copy takes a transfer whose channel equals ``id`` and ignores
all others, including every transfer seen while it is in reset.

``ib_e`` is ``ib_w`` delayed by exactly 2 cycles, in every field and in every cycle, whatever the channel,
the type, the valid bit or the reset.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - type
     - payload
     - after reset
   * - 2, LLR table
     - entry k (0 to 7) in bits 6k+5:6k, a signed 6-bit LLR
     - entry k = 4k (0, 4, 8, ... 28)
   * - 3, control word
     - iterations I in bits 3:0 (1 to 15, and 0 is taken as 1); bits 47:4 are ignored
     - I = 12

A packet applies to every frame whose first symbol is taken on a later cycle. Each frame keeps the table
and the iteration count that were in force at its first symbol, so a packet that arrives while a frame is
loading or decoding changes nothing for that frame.

Frames
------

A frame is a first symbol (type 1) followed by 1,259 symbols (type 0) of the same channel. Transfers of
other channels may come between them, and so may this channel's packets. Symbol t of the frame is the t-th
symbol taken, counting the first symbol as 0.

The copy has two frame buffers. At any time each is free, loading, full (waiting for the decoder) or
decoding. A buffer becomes free in the cycle after its decoding ends, before its decoded words have left.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - first symbol, a buffer free, no frame loading
     - a new frame starts loading into a free buffer, preferring one whose decisions have all been read
       (between two free buffers that both hold unread decisions the choice is free)
   * - first symbol while a frame is loading
     - the loading frame is discarded, and the new frame starts loading into the same buffer
   * - first symbol, no buffer free and no frame loading
     - the new frame is discarded; loading resumes only at a later first symbol
   * - symbol while a frame is loading
     - stored as the frame's next symbol; the 1,260th symbol makes the buffer full
   * - symbol while no frame is loading
     - ignored (this covers extra symbols after the 1,260th and the rest of a discarded frame)
   * - buffer full and the decoder idle
     - decoding starts; frames are decoded in the order they were completed
   * - a loading frame takes symbol 5(256 - 20/P) + 4 (symbol 1,184 at P = 1, the last of word 236) before
       the slot of word 72 of the frame last decoded in its buffer
     - the loading frame is discarded, as if it had found no buffer free, and the decoded words still leave
       in full (if the symbol is taken after the slot of word 75 the frame is kept, and in between either
       outcome is allowed)

Decoding of a frame starts in the cycle after its 1,260th symbol is taken, or when the previous frame's
decoding ends if that is later. A frame of I iterations takes at least 2I x 1,324 and at most
2I x 1,364 + 200 cycles to decode at P = 1 (2I x 694 and 2I x 734 + 200 at P = 2). The first decoded word
is ready for an idle slot 11 cycles after the end of decoding. If the previous frame's words are still
leaving then, it is ready at the latest 10 cycles after that frame's last word went out, or 11 cycles after
the end of decoding if that is later. The rest follow at an average of at least one word every 3 cycles,
each ready at most 5 cycles after the previous word went out, so with an idle outbound bus the last word of
a frame leaves within 250 cycles of the end of decoding. With an idle outbound bus, frames whose first symbols are spaced at least as far
apart as the table below gives are never discarded for want of a buffer. A third frame that starts while the
first is decoding and the second is full is always discarded.

.. list-table::
   :header-rows: 1

   * - iterations
     - minimum spacing at P = 1
   * - 1
     - 2,928
   * - 2
     - 5,656
   * - 4
     - 11,112
   * - 8
     - 22,024
   * - 12
     - 32,936
   * - 15
     - 41,120

Outbound bus
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - 32 decoded bits, the earliest in bit 0
   * - 35:32
     - channel number (``id`` of the copy that sent the word)
   * - 36
     - last word of a frame
   * - 37
     - valid

A decoded frame leaves as 79 words that carry u(0) to u(2517) in order. Words 0 to 77 hold 32 bits each,
and word 78, the only one with bit 36 set, holds u(2496) to u(2517) in bits 21:0 and the frame status in
bits 31:22 (see Frame status). Frames leave in the order they were decoded, and the words of one frame never
interleave with another frame's words from the same copy.

``ob_e`` is ``ob_w`` delayed by exactly 2 cycles whenever that word was valid. When it was not valid (an
idle slot) and the copy has a word waiting, the copy puts its word in that slot instead. Otherwise the idle
word passes unchanged. The copy never delays or drops a valid word from the west, so its own words wait for
idle slots as long as the west keeps the bus busy.

Frame status
------------

From release 1.1, word 78 tells how many iterations the frame was decoded with and how many frames the copy
discarded before it. Release 1.0 sends bits 31:22 of word 78 at 0, and words 0 to 77 are the same in both
releases.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 21:0
     - decoded bits
     - u(2496) to u(2517)
   * - 25:22
     - iterations
     - 1 to 15, the iteration count in force at the frame's first symbol (a control word of 0 is taken
       as 1)
   * - 31:26
     - discarded
     - 0 to 63, the frames discarded after the previous frame became full (or after the end of reset)
       and up to this frame becoming full
   * - 35:32, 36, 37
     - channel, last, valid
     - as in every word, with bit 36 at 1

A frame becomes full in the cycle in which its 1,260th symbol is taken. The copy keeps a running count of
discarded frames, which saturates at 63. In the cycle in which a frame becomes full, the count is captured
as that frame's discarded field and starts again from 0. At most one transfer is taken a cycle, so a discard
and a full frame never fall in the same cycle.

Three rows of the table of frame events (see Frames) lose a frame, and each counts one discard under the
conditions given there:

- a first symbol while a frame is loading (the loading frame is lost)
- a first symbol with no buffer free and no frame loading (the new frame is lost)
- a loading frame that takes symbol 5(256 - 20/P) + 4 too early, as the last row of that table gives (the
  loading frame is lost)

Symbols ignored while no frame is loading belong to no frame and count nothing.

Without a reset, every full frame is decoded and leaves whole, so the status of frame n covers the discards
between the delivered frames n-1 and n, in delivery order.

A reset sets the count to 0, as it restores the configuration. Discards before the reset and frames
abandoned by it are not reported, because the controller that resets a copy knows that its frames in flight
are lost. Both buffers are free in the first cycle after reset and a transfer in that cycle is taken, so a
first symbol there starts a frame. A first symbol in the next cycle discards that frame and counts 1.

Reset
-----

The copy has one clock domain and one reset. A cycle in which ``rst_n`` is sampled at 0 puts the copy in
reset: both buffers become free, any frame being loaded, decoded or sent is abandoned, and the configuration
returns to its values after reset. An idle slot that arrives on ``ob_w`` in a cycle in which ``rst_n`` is
sampled at 0 leaves on ``ob_e`` idle. The pass-through paths have no reset. ``ib_e`` and ``ob_e`` keep
forwarding ``ib_w`` and ``ob_w`` with their 2-cycle delay during and after reset, so a reset of one channel
leaves the other fifteen running. While in reset the copy takes no transfer and inserts no word.

The first cycle after reset is the first in which ``rst_n`` is sampled at 1. A transfer on ``ib_w`` in
that cycle is taken. A transfer in any cycle in which ``rst_n`` is sampled at 0 is not. Words that the copy
had not yet inserted when reset began never appear, and no word of an abandoned frame appears after reset.

From power-up, every output is known once ``rst_n`` has been sampled at 0 for 3 cycles and 2 more cycles
have passed for the pass-through registers to fill.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - frame buffer port
     - loader write and output read in one cycle
     - the loader goes first and the output unit reads a later cycle
   * - frame buffer port
     - decoder reads and decision writes
     - never meet: the decoder only writes decisions in the last outer half-iteration, when the inner
       SISO reads no symbols
   * - extrinsic bank
     - read and write of the same word in one cycle
     - never occurs by schedule, and an assertion flags it
   * - extrinsic bank
     - inner and outer SISOs
     - never meet: half-iterations do not overlap
   * - outbound slot
     - a valid word from the west and a waiting own word
     - the west word passes, and the own word waits for an idle slot
   * - decision words
     - loader reaches them before the output unit has read them
     - the loading frame is discarded (see Frames)
