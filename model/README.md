# Reference model

The reference model is the executable form of the decoder specification. `tdec_model.py` holds the
encoder, the photon-counting channel and a bit-exact decoder at P = 1 and P = 2. Where the RTL and the
model disagree, the RTL is changed. Only numpy is needed (`requirements.txt`). The scripts that use several
processes pin each one to a single BLAS thread.

## Running

| command | result | time |
| --- | --- | --- |
| `python3 model/test_model.py` | self-test, ends with `N passed, N failed` and exit 1 on a failure | 11 s |
| `python3 model/gen_cases.py` | writes `tests/cases/` | 28 s on 4 processes |
| `python3 model/gen_cases.py --check` | regenerates into a scratch folder and compares, exit 1 on a difference | 28 s |
| `python3 model/fer.py --out build/model/fer.txt` | frame and bit error table | 40 s on 4 processes |
| `python3 model/tdec_model.py --frame F --subblocks P --dump DIR` | decodes case frame F, prints its 79 words, dumps the extrinsics | 1 to 3 s |

The dump writes one file per half-iteration with the 6-bit extrinsic of position j at line j, which
is the quickest way to find the first half-iteration where an RTL run departs from the model.

## Decoder

The decoder works on a batch of frames at once. Branch and super-branch metrics, extrinsics and
decisions are computed for all steps together. The forward recursion runs step by step over the
subblock, with all subblocks and frames in parallel, and the backward recursion runs the 64 steps of
every window in parallel. Decisions are kept after every iteration, because the first k iterations do
not depend on the iteration count.

Each modulo recursion is shadowed by the same recursion on unbounded integers, started from the same
values. Every modulo comparison must pick the same candidate as the exact one, and every relative
metric used for the extrinsics (A(t, s) - A(t, 0) and B(t + 1, s) - B(t + 1, 0)) must fit its signed
width. Otherwise `MetricWidthError` is raised with the frame, step and state. No violation was seen in
the case frames, in the error-rate runs, or in a sweep of extreme tables (all entries at -32 or 31,
random tables) from ns = 0.5 to 8 and nb = 0 to 3, at P = 1 and 2, with both faulty variants.

`test_model.py` also contains a plain loop-by-loop decoder written separately from the spec text. The
vectorized decoder must match it in decisions and extrinsics at P = 1 and 2, with the boundary fault,
and with a carried state.

## Interpretation

These points are not spelled out by the specification, and the model settles them as follows.

- The modulo maximum takes the candidate from the lower-numbered predecessor state as a (forward) and
  the u = 0 branch as a (backward). The order only matters at a difference of exactly 2^(W-1), which
  the width check rejects.
- E >>> 2 is an arithmetic shift, so it rounds towards minus infinity (E = -1 scales to 0, E = -5 to -3).
- The tail steps 2,518 and 2,519 are decoded like the others. Their decisions are not output, and their
  extrinsics are written back as usual.
- An iteration count of 0 in a control word is decoded as 1.
- A frame's status counts the discards from the cycle after the previous frame became full (or after
  reset) up to the cycle in which it becomes full. A first symbol that is discarded itself and a loading
  frame lost to a new first symbol or to an overrun each count one. Ignored symbols count nothing.

## Frame status

`FrameCounter` follows the frame events of one copy (first symbols, symbols, control words, overruns
and resets) and returns the iteration count and discard count that a frame carries in bits 31:22 of
word 78 when it becomes full. Whether a buffer is free and whether a loading frame meets undrained
decisions depend on decode and drain times, so the caller states them. `last_word` builds the whole
38-bit word 78 from the decoded bits and the status.

## Faulty variants

Two deliberate faults are used only to choose frames that expose them.

- `boundary_overwritten=True` makes the last window of every subblock but the last take the backward
  metric that the next subblock's first window produced in the same half-iteration. The boundary store
  still reads as equal in the first iteration of a frame, so the fault shows from the second iteration
  on. At P = 1 it only affects the outer boundary at step 1,260.
- `carry=state` starts a frame from the state that the previous frame left (boundary metrics of both
  kinds, their valid flags and the extrinsic banks), and the first inner half-iteration then reads the
  banks instead of zeros. This models a decoder that misses the frame reset.

## Test cases

`gen_cases.py` writes the four hex files and `cases.txt` in `tests/cases/`. The information bits and
counts of a frame come from `random.Random(seed)`, whose `random()` sequence is stable across Python
versions, with Poisson counts drawn by inverse CDF and saturated at 7. Frames with a property to show
(for example errors that remain after 2 iterations, or a word change under a faulty variant) search
seeds upwards from a base of 1000 + 100 x index until the property holds at both P = 1 and P = 2, so
the chosen seeds are deterministic. The generator then checks the whole set again and fails if a
property is lost.

It also writes `status_RUN.hex` for every testbench run: the frames that become full in that run, in
order, each with its status (frame << 12 | bits 31:22), from the run's frame events driven through
`FrameCounter`. `status.txt` lists the same in readable form. The events of each run are written out in
`gen_cases.py` and must follow the run in `tb/tdec_tb.sv`, which fails when a full frame differs from
the list.

Each line of `cases.txt` gives the seed, ns, nb, iterations, table, the bit errors at each P, whether
the P = 1 and P = 2 words differ, and at which P each faulty variant changes the words. The missing
reset column compares the frame decoded after the frame before it with its normal decode.

The P = 1 and P = 2 words differ in 14 of the 24 case frames, because the windows, subblock starts and
boundary metrics differ. All of these have bit errors at one size at least. Frames that both sizes
decode without errors give the same words, and so does frame 18, which has 4 errors at each size.
The bench must therefore compare against the expected file of its own P.

## Error rate

Frame and bit errors at 12 iterations, P = 1, nb = 0.2 and the reset table, 50 frames per point
(`python3 model/fer.py --out build/model/fer.txt`):

| ns | photons per bit | frame errors | bit errors | BER | frame errors at 8 iterations |
| --- | --- | --- | --- | --- | --- |
| 1.75 | 0.876 | 50 | 17,624 | 1.4e-1 | 50 |
| 1.80 | 0.901 | 36 | 7,098 | 5.6e-2 | 48 |
| 1.85 | 0.926 | 20 | 2,833 | 2.3e-2 | 43 |
| 1.90 | 0.951 | 6 | 545 | 4.3e-3 | 25 |
| 1.95 | 0.976 | 1 | 114 | 9.1e-4 | 7 |
| 2.00 | 1.001 | 0 | 0 | 0 | 1 |

The same run at P = 2 (`--subblocks 2`) gives 49, 35, 20, 7, 1 and 0 frame errors at these points, with
slightly more bit errors in the failed frames (763 against 545 at ns = 1.9), so the extra subblock
boundaries cost little.
