#!/usr/bin/env python3
import argparse
import bisect
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# FRAME AND CODE
SYMBOLS = 1260
STEPS = 2520
INFO_BITS = 2518
CODED_BITS = 5040
SLOTS = 16
WINDOW = 64
OUT_WORDS = 79
MAX_COUNT = 7

# WIDTHS
LLR_W = 6
INNER_METRIC_W = 10
OUTER_METRIC_W = 9
KNOWN_STATE_OFFSET = 128

# RESET VALUES
RESET_TABLE = tuple(4 * k for k in range(8))
RESET_ITERATIONS = 12

# WORD 78 STATUS
STATUS_SHIFT = 22
DISCARD_LIMIT = 63
LAST_DATA_BITS = INFO_BITS - 32 * (OUT_WORDS - 1)


class MetricWidthError(AssertionError):
    pass


# INTERLEAVER

def interleave_index(n):
    return (11 * n + 210 * n * n) % CODED_BITS


def deinterleave_index(j):
    return (4811 * j + 210 * j * j) % CODED_BITS


INTERLEAVER = np.array([interleave_index(n) for n in range(CODED_BITS)], dtype=np.int64)


# ENCODER

def outer_encode(info):
    bits = list(info) + [0, 0]
    coded = []
    previous = 0
    before = 0
    for u in bits:
        coded.append(u ^ before)
        coded.append(u ^ previous ^ before)
        before = previous
        previous = u
    return coded


def interleave(coded):
    x = [0] * CODED_BITS
    for n, bit in enumerate(coded):
        x[interleave_index(n)] = bit
    return x


def accumulate_ppm(x):
    slots = []
    a = 0
    for t in range(SYMBOLS):
        slot = 0
        for i in range(4):
            a ^= x[4 * t + i]
            slot = 2 * slot + a
        slots.append(slot)
    return slots


def encode(info):
    if len(info) != INFO_BITS:
        raise ValueError(f"expected {INFO_BITS} information bits, got {len(info)}")
    return accumulate_ppm(interleave(outer_encode(info)))


# CHANNEL

def poisson_thresholds(mean):
    # Inverse-CDF thresholds for counts 0 to 6, so one uniform draw gives a count saturated at 7.
    thresholds = []
    term = math.exp(-mean)
    total = term
    for k in range(MAX_COUNT):
        thresholds.append(total)
        term *= mean / (k + 1)
        total += term
    return thresholds


class FrameSource:
    """Seeded information bits and photon counts.

    Only random.Random.random() is used, because its sequence for an integer
    seed is stable across Python versions.
    """

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def info_bits(self):
        return [1 if self.rng.random() < 0.5 else 0 for _ in range(INFO_BITS)]

    def counts(self, slots, ns, nb):
        signal = poisson_thresholds(ns + nb)
        background = poisson_thresholds(nb)
        draw = self.rng.random
        frame = []
        for pulse in slots:
            row = [bisect.bisect_right(background, draw()) for _ in range(SLOTS)]
            row[pulse] = bisect.bisect_right(signal, draw())
            frame.append(row)
        return frame


def make_frame(seed, ns, nb):
    source = FrameSource(seed)
    info = source.info_bits()
    slots = encode(info)
    return info, slots, source.counts(slots, ns, nb)


def noiseless_counts(slots, pulse=MAX_COUNT):
    frame = [[0] * SLOTS for _ in slots]
    for row, slot in zip(frame, slots):
        row[slot] = pulse
    return frame


# TRELLISES

def _inner_tables():
    slot = np.zeros((2, 16), dtype=np.int64)
    end = np.zeros((2, 16), dtype=np.int64)
    bits = np.zeros((16, 4), dtype=np.int64)
    for u in range(16):
        for i in range(4):
            bits[u, i] = (u >> (3 - i)) & 1
        for s in range(2):
            a = s
            m = 0
            for i in range(4):
                a ^= bits[u, i]
                m = 2 * m + a
            slot[s, u] = m
            end[s, u] = a
    groups = np.zeros((2, 2, 8), dtype=np.int64)
    for s in range(2):
        for s_next in range(2):
            groups[s, s_next] = np.flatnonzero(end[s] == s_next)
    return slot, end, bits, groups


INNER_SLOT, INNER_NEXT, INNER_BITS, INNER_GROUPS = _inner_tables()


def _outer_tables():
    c0 = np.zeros((4, 2), dtype=np.int64)
    c1 = np.zeros((4, 2), dtype=np.int64)
    following = np.zeros((4, 2), dtype=np.int64)
    for s in range(4):
        previous = s >> 1
        before = s & 1
        for u in range(2):
            c0[s, u] = u ^ before
            c1[s, u] = u ^ previous ^ before
            following[s, u] = 2 * u + previous
    return c0, c1, following


OUTER_C0, OUTER_C1, OUTER_NEXT = _outer_tables()


@dataclass(frozen=True)
class Trellis:
    name: str
    states: int
    width: int
    fwd_from: np.ndarray  # (states, 2) predecessor of each candidate
    fwd_branch: np.ndarray  # (states, 2) branch metric index
    bwd_to: np.ndarray
    bwd_branch: np.ndarray

    @property
    def mask(self):
        return (1 << self.width) - 1

    @property
    def half(self):
        return 1 << (self.width - 1)


# Inner branch index 2s + s' addresses the super-branch metric G(s, s').
INNER = Trellis(
    name="inner",
    states=2,
    width=INNER_METRIC_W,
    fwd_from=np.array([[0, 1], [0, 1]]),
    fwd_branch=np.array([[0, 2], [1, 3]]),
    bwd_to=np.array([[0, 1], [0, 1]]),
    bwd_branch=np.array([[0, 1], [2, 3]]),
)


def _outer_trellis():
    # Outer branch index 2s + u. Candidates are taken in order of the lower
    # predecessor state (forward) or u = 0 first (backward).
    fwd_from = np.zeros((4, 2), dtype=np.int64)
    fwd_branch = np.zeros((4, 2), dtype=np.int64)
    for s_next in range(4):
        u = s_next >> 1
        for k in range(2):
            s = 2 * (s_next & 1) + k
            assert OUTER_NEXT[s, u] == s_next
            fwd_from[s_next, k] = s
            fwd_branch[s_next, k] = 2 * s + u
    bwd_branch = np.array([[2 * s, 2 * s + 1] for s in range(4)])
    return Trellis("outer", 4, OUTER_METRIC_W, fwd_from, fwd_branch, OUTER_NEXT.copy(), bwd_branch)


OUTER = _outer_trellis()


# HELPERS

def to_signed(value, width):
    value = np.asarray(value) & ((1 << width) - 1)
    return np.where(value >= (1 << (width - 1)), value - (1 << width), value)


def scale_extrinsic(e):
    e = np.asarray(e, dtype=np.int64)
    return np.clip(e - (e >> 2), -(1 << (LLR_W - 1)), (1 << (LLR_W - 1)) - 1)


def known_state(trellis, batch_shape):
    metric = np.full(batch_shape + (trellis.states,), -KNOWN_STATE_OFFSET, dtype=np.int64)
    metric[..., 0] = 0
    return metric


def window_layout(length):
    starts = list(range(0, length, WINDOW))
    lengths = [min(WINDOW, length - start) for start in starts]
    position = np.zeros((len(starts), WINDOW), dtype=np.int64)
    active = np.zeros((len(starts), WINDOW), dtype=bool)
    for w, (start, size) in enumerate(zip(starts, lengths)):
        for i in range(WINDOW):
            if i < size:
                position[w, i] = start + size - 1 - i
                active[w, i] = True
            else:
                position[w, i] = start
    return np.array(starts), position, active


# METRIC RECURSIONS

@dataclass
class Metrics:
    """A modulo metric with its unbounded shadow."""
    value: np.ndarray
    exact: np.ndarray

    @classmethod
    def from_exact(cls, exact, trellis):
        exact = np.array(exact, dtype=np.int64)
        return cls(exact & trellis.mask, exact)

    def take(self, index):
        return Metrics(self.value[index], self.exact[index])


class WidthChecker:
    def __init__(self, label=""):
        self.label = label
        self.comparisons = 0

    def compare(self, pick, pick_exact, where, axes):
        self.comparisons += pick.size
        bad = pick != pick_exact
        if bad.any():
            index = tuple(int(i) for i in np.argwhere(bad)[0])
            raise MetricWidthError(
                f"{self.label} {where}: modulo comparison disagrees with exact at ({axes}) = {index},"
                f" {int(bad.sum())} of {bad.size}")

    def relative(self, value, exact, trellis, where):
        relative = to_signed(value - value[..., :1], trellis.width)
        relative_exact = exact - exact[..., :1]
        bad = relative != relative_exact
        if bad.any():
            index = tuple(int(i) for i in np.argwhere(bad)[0])
            raise MetricWidthError(
                f"{self.label} {where}: relative metric {int(relative_exact[index])} does not fit"
                f" {trellis.width} bits at (frame, step, state) = {index}")
        return relative


def _select(candidates, exact_candidates, trellis):
    mask = trellis.mask
    first = candidates[..., 0] & mask
    second = candidates[..., 1] & mask
    pick = ((first - second) & mask) < trellis.half
    exact_first = exact_candidates[..., 0]
    exact_second = exact_candidates[..., 1]
    pick_exact = exact_first >= exact_second
    return (np.where(pick, first, second), pick,
            np.where(pick_exact, exact_first, exact_second), pick_exact)


def forward(branch, trellis, start, checker, where):
    """branch (F, segments, L, branches); start Metrics (F, segments, S).

    Returns the metric at the start of every step and the metric after the last.
    """
    frames, segments, length, _ = branch.shape
    shape = (frames, segments, length, trellis.states)
    value = np.empty(shape, dtype=np.int64)
    exact = np.empty(shape, dtype=np.int64)
    picks = np.empty(shape, dtype=bool)
    picks_exact = np.empty(shape, dtype=bool)
    a = start.value.copy()
    a_exact = start.exact.copy()
    for t in range(length):
        value[:, :, t] = a
        exact[:, :, t] = a_exact
        gamma = branch[:, :, t][..., trellis.fwd_branch]
        a, picks[:, :, t], a_exact, picks_exact[:, :, t] = _select(
            a[..., trellis.fwd_from] + gamma, a_exact[..., trellis.fwd_from] + gamma, trellis)
    checker.compare(picks, picks_exact, f"{where} forward", "frame, segment, step, state")
    return Metrics(value, exact), Metrics(a, a_exact)


def backward(branch, trellis, window_end, checker, where):
    """window_end Metrics (F, segments, windows, S), B at each window's end.

    Returns B(t + 1) for every step and B at every window start.
    """
    frames, segments, length, _ = branch.shape
    starts, position, active = window_layout(length)
    windows = len(starts)
    gamma_all = branch[:, :, position]
    shape = (frames, segments, windows, WINDOW, trellis.states)
    value = np.zeros(shape, dtype=np.int64)
    exact = np.zeros(shape, dtype=np.int64)
    picks = np.zeros(shape, dtype=bool)
    picks_exact = np.zeros(shape, dtype=bool)
    b = window_end.value.copy()
    b_exact = window_end.exact.copy()
    for i in range(WINDOW):
        value[:, :, :, i] = b
        exact[:, :, :, i] = b_exact
        gamma = gamma_all[:, :, :, i][..., trellis.bwd_branch]
        b_new, pick, b_exact_new, pick_exact = _select(
            b[..., trellis.bwd_to] + gamma, b_exact[..., trellis.bwd_to] + gamma, trellis)
        live = active[:, i][None, None, :, None]
        picks[:, :, :, i] = pick & live
        picks_exact[:, :, :, i] = pick_exact & live
        b = np.where(live, b_new, b)
        b_exact = np.where(live, b_exact_new, b_exact)
    checker.compare(picks, picks_exact, f"{where} backward",
                    "frame, segment, window, steps from window end, state")

    step_shape = (frames, segments, length, trellis.states)
    next_value = np.empty(step_shape, dtype=np.int64)
    next_exact = np.empty(step_shape, dtype=np.int64)
    w_index, i_index = np.nonzero(active)
    steps = position[w_index, i_index]
    next_value[:, :, steps] = value[:, :, w_index, i_index]
    next_exact[:, :, steps] = exact[:, :, w_index, i_index]
    return Metrics(next_value, next_exact), Metrics(b, b_exact)


# BOUNDARY STORE

@dataclass
class Boundary:
    """Metrics kept from the previous half-iteration of one SISO kind."""
    valid: bool
    alpha_end: Metrics = None  # (F, segments, S) forward metric after each segment
    beta_start: Metrics = None  # (F, segments, windows, S) backward metric at each window start

    def take(self, index):
        if not self.valid:
            return Boundary(False)
        return Boundary(True, self.alpha_end.take(index), self.beta_start.take(index))


@dataclass
class DecoderState:
    inner: Boundary
    outer: Boundary
    extrinsic: np.ndarray  # (F, 5040) by interleaved position j

    def take(self, index):
        return DecoderState(self.inner.take(index), self.outer.take(index), self.extrinsic[index])


def _forward_start(trellis, store, frames, segments):
    start = np.zeros((frames, segments, trellis.states), dtype=np.int64)
    start_exact = start.copy()
    if store.valid:
        start[:, 1:] = store.alpha_end.value[:, :-1]
        start_exact[:, 1:] = store.alpha_end.exact[:, :-1]
    start[:, 0] = known_state(trellis, (frames,))
    start_exact[:, 0] = known_state(trellis, (frames,))
    return Metrics(start, start_exact)


def _window_ends(trellis, beta_start, valid, frame_end, frames, segments, windows):
    # Window k (flat over segments) ends where window k + 1 starts.
    count = segments * windows
    shape = (frames, count, trellis.states)
    ends = np.zeros(shape, dtype=np.int64)
    ends_exact = np.zeros(shape, dtype=np.int64)
    if valid:
        ends[:, :-1] = beta_start.value.reshape(shape)[:, 1:]
        ends_exact[:, :-1] = beta_start.exact.reshape(shape)[:, 1:]
    ends[:, -1] = frame_end.value
    ends_exact[:, -1] = frame_end.exact
    final_shape = (frames, segments, windows, trellis.states)
    return Metrics(ends.reshape(final_shape), ends_exact.reshape(final_shape))


def siso_recursions(branch, trellis, segments, store, frame_end, boundary_overwritten, checker, where):
    """Forward and windowed backward recursions of one half-iteration.

    branch is (F, steps, branches). Returns A(t) and B(t + 1) per step, as
    (F, steps, S) Metrics, and the boundary store for the next half-iteration.
    """
    frames, steps, branches = branch.shape
    length = steps // segments
    branch = branch.reshape(frames, segments, length, branches)
    windows = len(range(0, length, WINDOW))

    start = _forward_start(trellis, store, frames, segments)
    alpha, alpha_end = forward(branch, trellis, start, checker, where)

    beta_previous = store.beta_start if store.valid else None
    ends = _window_ends(trellis, beta_previous, store.valid, frame_end, frames, segments, windows)
    beta_next, beta_start = backward(branch, trellis, ends, checker, where)

    if boundary_overwritten and store.valid and segments > 1:
        # Faulty variant: the last window of each segment takes the backward
        # metric that the next segment's first window produced in this half.
        for metric, current in ((ends.value, beta_start.value), (ends.exact, beta_start.exact)):
            metric[:, :-1, -1] = current[:, 1:, 0]
        beta_next, beta_start = backward(branch, trellis, ends, checker, where)

    flat = (frames, steps, trellis.states)
    alpha = Metrics(alpha.value.reshape(flat), alpha.exact.reshape(flat))
    beta_next = Metrics(beta_next.value.reshape(flat), beta_next.exact.reshape(flat))
    return alpha, beta_next, Boundary(True, alpha_end, beta_start)


# INNER SISO

def inner_branch_metrics(lc, apriori):
    """lc (F, T, 16) channel LLR per slot; apriori (F, T, 4). Returns g (F, T, 2, 16)."""
    correlation = np.einsum("ftb,ub->ftu", apriori, INNER_BITS)
    return lc[..., INNER_SLOT] + correlation[:, :, None, :]


def inner_half(lc, extrinsic, store, first, segments, boundary_overwritten, checker):
    frames = lc.shape[0]
    apriori = extrinsic.reshape(frames, SYMBOLS, 4)
    if first:
        apriori = np.zeros_like(apriori)
    g = inner_branch_metrics(lc, apriori)
    super_branch = np.empty((frames, SYMBOLS, 4), dtype=np.int64)
    for s in range(2):
        for s_next in range(2):
            super_branch[:, :, 2 * s + s_next] = g[:, :, s, INNER_GROUPS[s, s_next]].max(axis=-1)

    frame_end = Metrics.from_exact(np.zeros((frames, 2), dtype=np.int64), INNER)
    alpha, beta_next, store = siso_recursions(
        super_branch, INNER, segments, store, frame_end, boundary_overwritten, checker, "inner")

    a = checker.relative(alpha.value, alpha.exact, INNER, "inner forward")
    b = checker.relative(beta_next.value, beta_next.exact, INNER, "inner backward")
    metric = a[:, :, :, None] + g + b[:, :, INNER_NEXT]
    output = np.empty((frames, SYMBOLS, 4), dtype=np.int64)
    for i in range(4):
        ones = INNER_BITS[:, i] == 1
        with_one = (metric[:, :, :, ones] - apriori[:, :, i, None, None]).max(axis=(2, 3))
        with_zero = metric[:, :, :, ~ones].max(axis=(2, 3))
        output[:, :, i] = with_one - with_zero
    return scale_extrinsic(output).reshape(frames, CODED_BITS), store


# OUTER SISO

def outer_half(extrinsic, store, segments, boundary_overwritten, checker):
    frames = extrinsic.shape[0]
    apriori = extrinsic[:, INTERLEAVER].reshape(frames, STEPS, 2)
    l0 = apriori[:, :, 0, None, None]
    l1 = apriori[:, :, 1, None, None]
    g = OUTER_C0 * l0 + OUTER_C1 * l1

    frame_end = Metrics.from_exact(known_state(OUTER, (frames,)), OUTER)
    alpha, beta_next, store = siso_recursions(
        g.reshape(frames, STEPS, 8), OUTER, 2 * segments, store, frame_end, boundary_overwritten,
        checker, "outer")

    a = checker.relative(alpha.value, alpha.exact, OUTER, "outer forward")
    b = checker.relative(beta_next.value, beta_next.exact, OUTER, "outer backward")
    metric = a[:, :, :, None] + g + b[:, :, OUTER_NEXT]

    def extrinsic_of(bits, llr):
        ones = bits == 1
        with_one = (metric - llr)[:, :, ones].max(axis=-1)
        with_zero = metric[:, :, ~ones].max(axis=-1)
        return with_one - with_zero

    e0 = extrinsic_of(OUTER_C0, l0)
    e1 = extrinsic_of(OUTER_C1, l1)
    decision = metric[:, :, :, 1].max(axis=-1) > metric[:, :, :, 0].max(axis=-1)

    output = np.empty_like(extrinsic)
    output[:, INTERLEAVER] = scale_extrinsic(np.stack([e0, e1], axis=-1).reshape(frames, CODED_BITS))
    return output, decision.astype(np.int64), store


# DECODER

def stack_states(states):
    def metrics(items):
        return Metrics(np.concatenate([m.value for m in items]), np.concatenate([m.exact for m in items]))

    def boundary(items):
        if not all(b.valid for b in items):
            if any(b.valid for b in items):
                raise ValueError("cannot stack fresh and used boundary stores")
            return Boundary(False)
        return Boundary(True, metrics([b.alpha_end for b in items]), metrics([b.beta_start for b in items]))

    return DecoderState(boundary([s.inner for s in states]), boundary([s.outer for s in states]),
                        np.concatenate([s.extrinsic for s in states]))


def fresh_state(frames):
    return DecoderState(Boundary(False), Boundary(False), np.zeros((frames, CODED_BITS), dtype=np.int64))


@dataclass
class DecodeResult:
    decisions: list  # per iteration, (F, 2520) of 0 and 1
    state: DecoderState
    history: list  # extrinsics after each half-iteration when kept
    comparisons: int


def channel_llr(counts, table):
    counts = np.asarray(counts, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    frames = counts.shape[0]
    return table[np.arange(frames)[:, None, None], counts]


def decode(counts, table, iterations, subblocks=1, boundary_overwritten=False, carry=None,
           keep_history=False, label=""):
    """Decode a batch of frames.

    counts (F, 1260, 16), table (F, 8) signed entries. carry, when given, is the
    state left by the previous frame and is used instead of a frame reset.
    """
    if subblocks not in (1, 2):
        raise ValueError("subblocks must be 1 or 2")
    counts = np.asarray(counts, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    frames = counts.shape[0]
    lc = channel_llr(counts, table)
    checker = WidthChecker(label)

    state = carry if carry is not None else fresh_state(frames)
    extrinsic = state.extrinsic.copy()
    inner_store = state.inner
    outer_store = state.outer
    first = carry is None
    decisions = []
    history = []
    for _ in range(max(1, iterations)):
        extrinsic, inner_store = inner_half(lc, extrinsic, inner_store, first, subblocks,
                                            boundary_overwritten, checker)
        first = False
        if keep_history:
            history.append(extrinsic.copy())
        extrinsic, decision, outer_store = outer_half(extrinsic, outer_store, subblocks,
                                                      boundary_overwritten, checker)
        if keep_history:
            history.append(extrinsic.copy())
        decisions.append(decision)
    final = DecoderState(inner_store, outer_store, extrinsic)
    return DecodeResult(decisions, final, history, checker.comparisons)


# OUTBOUND WORDS

def decisions_to_words(bits):
    bits = list(bits)[:INFO_BITS]
    words = []
    for w in range(OUT_WORDS):
        word = 0
        for b, bit in enumerate(bits[32 * w:32 * w + 32]):
            word |= int(bit) << b
        words.append(word)
    return words


def words_to_bits(words):
    bits = []
    for word in words:
        bits.extend((word >> b) & 1 for b in range(32))
    return bits[:INFO_BITS]


# BUS FIELDS

def symbol_payload(row):
    payload = 0
    for m, count in enumerate(row):
        payload |= (int(count) & 7) << (3 * m)
    return payload


def payload_counts(payload):
    return [(payload >> (3 * m)) & 7 for m in range(SLOTS)]


def table_word(table):
    word = 0
    for k, entry in enumerate(table):
        if not -32 <= entry <= 31:
            raise ValueError(f"table entry {entry} does not fit 6 bits")
        word |= (entry & 0x3F) << (6 * k)
    return word


def word_table(word):
    return [int(to_signed((word >> (6 * k)) & 0x3F, LLR_W)) for k in range(8)]


# FRAME STATUS

def status_field(iterations, discarded):
    """Bits 31:22 of word 78, right-aligned."""
    if not 1 <= iterations <= 15 or not 0 <= discarded <= DISCARD_LIMIT:
        raise ValueError(f"status out of range: {iterations} iterations, {discarded} discarded")
    return (discarded << 4) | iterations


def last_word(data, iterations, discarded, channel):
    """The whole 38-bit word 78 of a frame, from its decoded word and its status."""
    if data >> LAST_DATA_BITS:
        raise ValueError(f"word 78 data {data:08x} has bits above {LAST_DATA_BITS - 1}")
    return ((1 << 37) | (1 << 36) | ((channel & 0xF) << 32)
            | (status_field(iterations, discarded) << STATUS_SHIFT) | data)


class FrameCounter:
    """Frame events of one copy and the status each frame takes when it becomes full. Whether a buffer is
    free and whether a loading frame meets undrained decisions depend on decode and drain times, so the
    caller states them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.control_iterations = RESET_ITERATIONS
        self.discarded = 0
        self.loading = None            # iterations of the loading frame
        self.taken = 0

    def control(self, value):
        self.control_iterations = value & 0xF

    def _discard(self):
        self.discarded = min(self.discarded + 1, DISCARD_LIMIT)

    def first_symbol(self, buffer_free=True):
        """Returns True when a frame starts loading."""
        if self.loading is None and not buffer_free:
            self._discard()
            return False
        if self.loading is not None:
            self._discard()
        self.loading = max(self.control_iterations, 1)
        self.taken = 1
        return True

    def symbol(self):
        """Returns (iterations, discarded) when this symbol makes the frame full, else None."""
        if self.loading is None:
            return None
        self.taken += 1
        if self.taken < SYMBOLS:
            return None
        status = (self.loading, self.discarded)
        self.loading = None
        self.discarded = 0
        return status

    def overrun(self, subblocks=1):
        """Takes symbol 5(256 - 20/P) + 4 while that buffer's last decision read is still to be granted."""
        if self.loading is None or self.taken != overrun_symbol(subblocks):
            raise ValueError(f"no frame at symbol {overrun_symbol(subblocks)} to lose to an overrun")
        self.loading = None
        self._discard()


def overrun_symbol(subblocks):
    return 5 * (256 - 20 // subblocks) + 4


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def load_cases(folder):
    folder = Path(folder)
    payloads = read_hex(folder / "frames.hex")
    configs = read_hex(folder / "frame_cfg.hex")
    frames = []
    for f, config in enumerate(configs):
        counts = [payload_counts(p) for p in payloads[f * SYMBOLS:(f + 1) * SYMBOLS]]
        iterations = (config >> 48) & 0xF
        frames.append((counts, word_table(config & ((1 << 48) - 1)), max(1, iterations)))
    return frames


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode frames of a case folder with the reference model.")
    parser.add_argument("--cases", default=Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="case folder (default tests/cases)")
    parser.add_argument("--subblocks", type=int, default=1, choices=(1, 2), help="P (default 1)")
    parser.add_argument("--frame", type=int, action="append", help="frame index (default all)")
    parser.add_argument("--dump", help="folder for the extrinsics after every half-iteration, position j at line j")
    args = parser.parse_args(argv)

    frames = load_cases(args.cases)
    selected = args.frame if args.frame else range(len(frames))
    for f in selected:
        counts, table, iterations = frames[f]
        result = decode([counts], [table], iterations, args.subblocks, keep_history=bool(args.dump),
                        label=f"frame {f}")
        words = decisions_to_words(result.decisions[-1][0])
        print(f"frame {f} iterations {iterations} table {table}")
        print(" ".join(f"{w:08x}" for w in words))
        if args.dump:
            folder = Path(args.dump)
            folder.mkdir(parents=True, exist_ok=True)
            for h, extrinsic in enumerate(result.history):
                kind = "inner" if h % 2 == 0 else "outer"
                name = folder / f"frame{f}_p{args.subblocks}_it{h // 2 + 1}_{kind}.hex"
                name.write_text("".join(f"{int(e) & 0x3F:02x}\n" for e in extrinsic[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
