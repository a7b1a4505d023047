#!/usr/bin/env python3
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tdec_model as model  # noqa: E402


# SCALAR REFERENCE
# A plain, loop-by-loop decoder kept apart from the vectorized one, with its
# own trellis and window bookkeeping, so that the two can check each other.

def _wrap(value, width):
    return value % (1 << width)


def _signed(value, width):
    value %= 1 << width
    return value - (1 << width) if value >= 1 << (width - 1) else value


def _modmax(a, b, width):
    return a if _signed(a - b, width) >= 0 else b


def _scale(e):
    return max(-32, min(31, e - (e >> 2)))


def _known(states, width):
    return [0] + [_wrap(-128, width)] * (states - 1)


def _inner_branches(s, lc, la):
    result = []
    for u in range(16):
        bits = [(u >> 3) & 1, (u >> 2) & 1, (u >> 1) & 1, u & 1]
        a = s
        slot = 0
        for bit in bits:
            a ^= bit
            slot = 2 * slot + a
        g = lc[slot] + sum(b * l for b, l in zip(bits, la))
        result.append((bits, a, g))
    return result


def _outer_branches(s, l0, l1):
    previous = s >> 1
    before = s & 1
    result = []
    for u in range(2):
        c0 = u ^ before
        c1 = u ^ previous ^ before
        result.append((u, c0, c1, 2 * u + previous, c0 * l0 + c1 * l1))
    return result


def _run_kind(steps, segments, width, states, transitions, frame_end, store, overwritten):
    """transitions(t) gives [(s, s_next, metric)] with candidates in model order."""
    length = steps // segments
    alpha = {}
    alpha_end = {}
    for p in range(segments):
        base = p * length
        if p == 0:
            a = _known(states, width)
        elif store is not None:
            a = list(store["alpha"][base])
        else:
            a = [0] * states
        for t in range(base, base + length):
            alpha[t] = a
            new = []
            for s_next in range(states):
                candidates = [(s, m) for s, sn, m in transitions(t) if sn == s_next]
                first = _wrap(a[candidates[0][0]] + candidates[0][1], width)
                second = _wrap(a[candidates[1][0]] + candidates[1][1], width)
                new.append(_modmax(first, second, width))
            a = new
        alpha_end[base + length] = a

    windows = []
    for p in range(segments):
        for start in range(p * length, (p + 1) * length, model.WINDOW):
            windows.append((start, min(start + model.WINDOW, (p + 1) * length)))
    beta_next = {}
    beta_start = {}
    for start, end in sorted(windows, reverse=True):
        if end == steps:
            b = frame_end
        elif store is None:
            b = [0] * states
        elif overwritten and end % length == 0:
            b = beta_start[end]
        else:
            b = store["beta"][end]
        for t in range(end - 1, start - 1, -1):
            beta_next[t] = b
            new = []
            for s in range(states):
                candidates = [(sn, m) for s0, sn, m in transitions(t) if s0 == s]
                first = _wrap(b[candidates[0][0]] + candidates[0][1], width)
                second = _wrap(b[candidates[1][0]] + candidates[1][1], width)
                new.append(_modmax(first, second, width))
            b = new
        beta_start[start] = b
    return alpha, beta_next, {"alpha": alpha_end, "beta": beta_start}


def reference_decode(counts, table, iterations, subblocks, overwritten=False, carry=None):
    position = [(11 * n + 210 * n * n) % 5040 for n in range(5040)]
    extrinsic = list(carry["extrinsic"]) if carry else [0] * 5040
    inner_store = carry["inner"] if carry else None
    outer_store = carry["outer"] if carry else None
    first = carry is None
    decisions = []
    for _ in range(iterations):
        # inner half
        lc = [[table[c] for c in row] for row in counts]
        la = [[0 if first else extrinsic[4 * t + i] for i in range(4)] for t in range(1260)]
        first = False
        branches = [[_inner_branches(s, lc[t], la[t]) for s in range(2)] for t in range(1260)]
        supers = []
        for t in range(1260):
            best = {}
            for s in range(2):
                for bits, s_next, g in branches[t][s]:
                    best[(s, s_next)] = max(best.get((s, s_next), -10 ** 9), g)
            supers.append([(s, s_next, best[(s, s_next)]) for s_next in range(2) for s in range(2)])
        alpha, beta_next, inner_store = _run_kind(1260, subblocks, 10, 2, lambda t: supers[t], [0, 0],
                                                  inner_store, overwritten)
        new = [0] * 5040
        for t in range(1260):
            a = [0, _signed(alpha[t][1] - alpha[t][0], 10)]
            b = [0, _signed(beta_next[t][1] - beta_next[t][0], 10)]
            for i in range(4):
                best_one = best_zero = None
                for s in range(2):
                    for bits, s_next, g in branches[t][s]:
                        metric = a[s] + g + b[s_next]
                        if bits[i]:
                            metric -= la[t][i]
                            best_one = metric if best_one is None else max(best_one, metric)
                        else:
                            best_zero = metric if best_zero is None else max(best_zero, metric)
                new[4 * t + i] = _scale(best_one - best_zero)
        extrinsic = new

        # outer half
        l0 = [extrinsic[position[2 * k]] for k in range(2520)]
        l1 = [extrinsic[position[2 * k + 1]] for k in range(2520)]
        outer = [[_outer_branches(s, l0[k], l1[k]) for s in range(4)] for k in range(2520)]

        def outer_transitions(k):
            result = []
            for s_next in range(4):
                for s in range(4):
                    for u, c0, c1, sn, g in outer[k][s]:
                        if sn == s_next:
                            result.append((s, sn, g))
            return result

        alpha, beta_next, outer_store = _run_kind(2520, 2 * subblocks, 9, 4, outer_transitions,
                                                  _known(4, 9), outer_store, overwritten)
        decision = []
        for k in range(2520):
            a = [_signed(alpha[k][s] - alpha[k][0], 9) for s in range(4)]
            b = [_signed(beta_next[k][s] - beta_next[k][0], 9) for s in range(4)]
            best = {}
            for s in range(4):
                for u, c0, c1, s_next, g in outer[k][s]:
                    metric = a[s] + g + b[s_next]
                    for key, own in ((("u", u), 0), (("c0", c0), l0[k] if c0 else 0),
                                     (("c1", c1), l1[k] if c1 else 0)):
                        best[key] = max(best.get(key, -10 ** 9), metric - own)
            extrinsic[position[2 * k]] = _scale(best[("c0", 1)] - best[("c0", 0)])
            extrinsic[position[2 * k + 1]] = _scale(best[("c1", 1)] - best[("c1", 0)])
            decision.append(1 if best[("u", 1)] > best[("u", 0)] else 0)
        decisions.append(decision)
    return decisions, {"extrinsic": extrinsic, "inner": inner_store, "outer": outer_store}


# TESTS

def test_interleaver_facts():
    j = model.INTERLEAVER
    assert sorted(j.tolist()) == list(range(model.CODED_BITS))
    n = np.arange(model.CODED_BITS)
    assert (j % 4 == n % 4).all()
    assert (j[(n + 2520) % 5040] == (j + 2520) % 5040).all()
    assert (j[(n + 1260) % 5040] == (j + 3780) % 5040).all()
    assert all(model.deinterleave_index(int(j[k])) == k for k in range(model.CODED_BITS))


def test_encoder_bit_order():
    info = [1] + [0] * (model.INFO_BITS - 1)
    coded = model.outer_encode(info)
    assert coded[:6] == [1, 1, 0, 1, 1, 1]
    assert sum(coded) == 5
    x = model.interleave(coded)
    assert x[model.interleave_index(0)] == 1
    slots = model.accumulate_ppm([1, 0, 0, 0] + [0] * 5036)
    assert slots[0] == 15 and slots[1] == 15
    slots = model.accumulate_ppm([0, 0, 0, 1] + [1] + [0] * 5035)
    assert slots[0] == 1 and slots[1] == 0


def test_noiseless_round_trip():
    info, slots, _ = model.make_frame(11, 3.0, 0.2)
    counts = model.noiseless_counts(slots, 3)
    for subblocks in (1, 2):
        result = model.decode([counts], [model.RESET_TABLE], 1, subblocks)
        decoded = result.decisions[0][0][:model.INFO_BITS]
        assert int((decoded != np.array(info)).sum()) == 0
        assert model.words_to_bits(model.decisions_to_words(decoded)) == info


def test_output_words():
    bits = [0] * model.INFO_BITS
    bits[0] = bits[33] = bits[2517] = 1
    words = model.decisions_to_words(bits)
    assert len(words) == model.OUT_WORDS
    assert words[0] == 1 and words[1] == 2 and words[78] == 1 << 21


def test_matches_scalar_reference():
    info, slots, counts = model.make_frame(21, 2.2, 0.2)
    table = [-20, -9, 2, 12, 20, 26, 30, 31]
    for subblocks, overwritten, iterations in ((1, False, 2), (2, False, 2), (2, True, 3)):
        result = model.decode([counts], [table], iterations, subblocks, boundary_overwritten=overwritten)
        expected, final = reference_decode(counts, table, iterations, subblocks, overwritten)
        for got, want in zip(result.decisions, expected):
            assert got[0].tolist() == want
        assert result.state.extrinsic[0].tolist() == final["extrinsic"]


def test_carry_matches_scalar_reference():
    _, _, first = model.make_frame(31, 2.5, 0.2)
    _, _, second = model.make_frame(32, 2.5, 0.2)
    table = list(model.RESET_TABLE)
    previous = model.decode([first], [table], 1, 1)
    _, carry = reference_decode(first, table, 1, 1)
    assert previous.state.extrinsic[0].tolist() == carry["extrinsic"]
    result = model.decode([second], [table], 1, 1, carry=previous.state)
    expected, _ = reference_decode(second, table, 1, 1, carry=carry)
    assert result.decisions[0][0].tolist() == expected[0]


def test_modulo_agrees_with_exact():
    _, _, counts = model.make_frame(41, 1.8, 0.2)
    extreme = [-32, -32, -20, 0, 20, 31, 31, 31]
    for subblocks in (1, 2):
        result = model.decode([counts], [extreme], 4, subblocks)
        assert result.comparisons > 0


def test_width_check_catches_narrow_metrics():
    narrow = model.Trellis("narrow", 2, 6, model.INNER.fwd_from, model.INNER.fwd_branch,
                           model.INNER.bwd_to, model.INNER.bwd_branch)
    branch = np.zeros((1, 1, 8, 4), dtype=np.int64)
    branch[..., 0] = 40
    start = model.Metrics.from_exact(np.array([[[0, -20]]]), narrow)
    try:
        model.forward(branch, narrow, start, model.WidthChecker("narrow"), "test")
    except model.MetricWidthError:
        return
    raise AssertionError("a 6-bit metric with a spread of 60 was not flagged")


def test_case_files_match_model():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    frames = model.load_cases(cases)
    short = [f for f, (_, _, iterations) in enumerate(frames) if iterations <= 2]
    assert short
    for subblocks in (1, 2):
        expected = model.read_hex(cases / f"expect_p{subblocks}.hex")
        assert len(expected) == len(frames) * model.OUT_WORDS
        for iterations in (1, 2):
            group = [f for f in short if frames[f][2] == iterations]
            result = model.decode([frames[f][0] for f in group], [frames[f][1] for f in group], iterations,
                                  subblocks)
            for k, f in enumerate(group):
                words = model.decisions_to_words(result.decisions[-1][k])
                assert words == expected[f * model.OUT_WORDS:(f + 1) * model.OUT_WORDS], f"frame {f} P={subblocks}"


def test_hex_fields():
    table = [-32, -1, 0, 1, 31, 5, -7, 12]
    assert model.word_table(model.table_word(table)) == table
    row = list(range(8)) + list(range(7, -1, -1))
    assert model.payload_counts(model.symbol_payload(row)) == row


def _full_frame(counter):
    status = None
    for _ in range(model.SYMBOLS - 1):
        assert status is None
        status = counter.symbol()
    return status


def test_status_word_layout():
    word = model.last_word(1 << 21, 15, 63, 5)
    assert word >> 36 == 3 and (word >> 32) & 0xF == 5
    assert (word >> 26) & 0x3F == 63 and (word >> 22) & 0xF == 15 and word & 0x3FFFFF == 1 << 21
    assert model.last_word(1, 1, 0, 0) == (3 << 36) | (1 << 22) | 1
    for bad in ((0, 0), (16, 0), (1, 64)):
        try:
            model.status_field(*bad)
        except ValueError:
            continue
        raise AssertionError(f"status {bad} accepted")


def test_status_without_discards():
    counter = model.FrameCounter()
    assert counter.first_symbol()
    assert _full_frame(counter) == (model.RESET_ITERATIONS, 0)
    counter.control(0)
    counter.first_symbol()
    counter.control(7)
    assert _full_frame(counter) == (1, 0)
    assert counter.symbol() is None


def test_status_discard_while_loading():
    counter = model.FrameCounter()
    counter.control(2)
    counter.first_symbol()
    for _ in range(500):
        counter.symbol()
    counter.control(1)
    counter.first_symbol()
    assert _full_frame(counter) == (1, 1)


def test_status_discard_without_buffer():
    counter = model.FrameCounter()
    counter.control(1)
    counter.first_symbol()
    assert _full_frame(counter) == (1, 0)
    assert not counter.first_symbol(buffer_free=False)
    for _ in range(2000):
        assert counter.symbol() is None
    assert not counter.first_symbol(buffer_free=False)
    assert counter.first_symbol()
    assert _full_frame(counter) == (1, 2)


def test_status_discard_on_overrun():
    for subblocks, symbol in ((1, 1184), (2, 1234)):
        assert model.overrun_symbol(subblocks) == symbol
        counter = model.FrameCounter()
        counter.first_symbol()
        for _ in range(symbol - 1):
            counter.symbol()
        counter.overrun(subblocks)
        for _ in range(model.SYMBOLS):
            assert counter.symbol() is None
        counter.first_symbol()
        assert _full_frame(counter) == (model.RESET_ITERATIONS, 1)
    try:
        counter.overrun(1)
    except ValueError:
        return
    raise AssertionError("overrun accepted at symbol 1")


def test_status_saturates():
    counter = model.FrameCounter()
    for _ in range(70):
        counter.first_symbol()
    assert _full_frame(counter) == (model.RESET_ITERATIONS, 63)
    for _ in range(64):
        counter.first_symbol(buffer_free=False)
    counter.first_symbol()
    assert _full_frame(counter) == (model.RESET_ITERATIONS, 63)
    counter.first_symbol()
    counter.first_symbol()
    assert _full_frame(counter) == (model.RESET_ITERATIONS, 1)


def test_status_reset():
    counter = model.FrameCounter()
    counter.control(3)
    for _ in range(5):
        counter.first_symbol()
    counter.reset()
    assert counter.symbol() is None
    counter.first_symbol()
    counter.first_symbol()
    assert _full_frame(counter) == (model.RESET_ITERATIONS, 1)


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
