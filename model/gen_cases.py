#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile
import time
from dataclasses import dataclass
from multiprocessing import Pool
from pathlib import Path

# One BLAS thread per worker, so that the process count is the thread count.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tdec_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CASE_FILES = ("frames.hex", "frame_cfg.hex", "expect_p1.hex", "expect_p2.hex", "cases.txt")
PROCESSES = 4
SEEDS_PER_TASK = 4
MAX_ATTEMPTS = 64

TABLES = {
    "reset": model.RESET_TABLE,
    "offset": (-20, -10, 0, 10, 20, 28, 31, 31),
    "extreme": (-32, -16, 0, 16, 31, 31, 31, 31),
    "scrambled": (5, -7, 12, -32, 31, 0, -1, 17),
}


@dataclass(frozen=True)
class Slot:
    ns: float
    nb: float
    iterations: int
    table: str
    need: str  # property searched for at both P, or "" for none
    purpose: str


# FRAME LIST
# Needs: correct and errors refer to the frame's own iteration count. late has
# errors after 1 and 2 iterations but none at the end. boundary and reset must
# change the decoded words under the faulty variant, reset against the frame before.
FRAMES = [
    Slot(4.0, 0.2, 12, "reset", "correct", "clean signal, workload"),
    Slot(2.0, 0.2, 12, "reset", "late", "corrected only after several iterations, workload"),
    Slot(1.9, 0.2, 12, "reset", "late", "near threshold, corrected late, workload"),
    Slot(1.7, 0.2, 12, "reset", "errors", "below threshold, errors remain, workload"),
    Slot(2.3, 0.2, 12, "offset", "late", "offset table, corrected after several iterations, workload"),
    Slot(3.0, 0.2, 1, "reset", "errors", "errors after 1 iteration"),
    Slot(2.5, 0.2, 2, "reset", "errors", "errors after 2 iterations"),
    Slot(6.0, 0.2, 1, "reset", "correct", "clean after 1 iteration"),
    Slot(5.0, 1.5, 2, "offset", "", "heavy background with saturated counts"),
    Slot(3.0, 0.0, 1, "extreme", "", "no background, extreme table entries"),
    Slot(2.6, 0.2, 2, "extreme", "errors", "extreme table, errors after 2 iterations"),
    Slot(4.0, 0.2, 2, "scrambled", "", "unordered table, checks entry order of the look-up"),
    Slot(0.8, 0.2, 2, "reset", "errors", "far below threshold, most bits wrong"),
    Slot(2.2, 0.2, 2, "reset", "boundary", "shows a boundary metric overwritten early"),
    Slot(1.9, 0.2, 2, "offset", "boundary", "shows a boundary metric overwritten early"),
    Slot(2.0, 0.2, 2, "reset", "boundary", "shows a boundary metric overwritten early"),
    Slot(4.0, 0.2, 12, "reset", "correct", "first of a pair, leaves strong extrinsics, workload"),
    Slot(3.0, 0.2, 1, "reset", "reset", "second of a pair, shows a missing frame reset"),
    Slot(2.5, 0.2, 2, "offset", "", "first of a pair"),
    Slot(2.5, 0.2, 2, "offset", "reset", "second of a pair, shows a missing frame reset"),
    Slot(3.5, 0.2, 1, "extreme", "", "first of a pair"),
    Slot(3.5, 0.2, 2, "reset", "reset", "second of a pair after a table change, shows a missing frame reset"),
    Slot(2.0, 0.2, 1, "offset", "errors", "errors after 1 iteration"),
    Slot(8.0, 0.5, 2, "reset", "correct", "strong signal, saturated pulse counts"),
]


def base_seed(index):
    return 1000 + 100 * index


# TESTBENCH RUNS
# Frame events of each testbench run, in the order the run drives them. The
# frames named here must be those of the run in tb/tdec_tb.sv, which checks them.

def configured(frame):
    return [("control", FRAMES[frame].iterations), ("frame", frame)]


def first_reset_frame():
    return next(f for f, slot in enumerate(FRAMES) if slot.iterations == 12 and slot.table == "reset")


def bench_runs():
    runs = {}
    runs["workload"] = [("reset",)] + [e for f in (1, 3, 4, 16, 17) for e in configured(f)]
    runs["short"] = [("reset",)] + [e for f in (5, 13, 11, 9, 15, 8) for e in configured(f)]
    runs["backtoback"] = [("reset",)] + [e for f in (18, 19, 20, 21) for e in configured(f)]

    # control word for the second frame during the first, 0 taken as 1, a control word just after a first symbol
    runs["config"] = [
        ("reset",), ("control", FRAMES[6].iterations), ("frame", 6, FRAMES[22].iterations), ("frame", 22),
        ("control", 0), ("frame", 9),
        ("control", FRAMES[10].iterations), ("frame", 10, 15 - FRAMES[10].iterations),
    ]

    runs["reset"] = [
        ("reset",), *configured(7)[:1], ("partial", 700), ("reset",), ("stray", 560),
        *configured(12), *configured(23)[:1], ("partial", 400), ("reset",),
        *configured(22), ("reset",),
        ("frame", first_reset_frame()), *configured(9), ("reset",), *configured(17),
    ]

    # resets of 1, 2 and 3 cycles, each with a decoded frame's words waiting; after the one-cycle resets a
    # control word, a table and a first symbol in the first cycle after reset (the last with a frame loading
    # and one discard abandoned). Packets and first symbols in reset cycles are not taken.
    runs["reset"] += [
        ("reset",),
        *configured(7), ("reset",), *configured(5),
        *configured(20), ("reset",), *configured(22),
        *configured(17), ("partial", 50), ("partial", 50), ("reset",), ("frame", first_reset_frame()),
        *configured(9), ("reset",), *configured(22), ("reset",), *configured(5), ("reset",),
        *configured(20), ("reset",), *configured(7), ("reset",), *configured(9), ("reset",),
    ]

    runs["framing"] = [
        ("reset",), ("stray", 100), *configured(12)[:1], ("partial", 500), *configured(15), ("stray", 40),
        *configured(23)[:1], ("partial", model.SYMBOLS - 1), *configured(21),
    ]
    runs["overrun"] = [
        ("reset",), *configured(18), *configured(7),
        *configured(12)[:1], ("blocked",), *configured(23)[:1], ("blocked",), *configured(19),
    ]
    runs["drain"] = [
        ("reset",), *configured(5), *configured(7), *configured(9), *configured(20)[:1], ("overrun",),
        *configured(22),
    ]

    # one discard of each kind
    runs["discard"] = [
        ("reset",), *configured(7)[:1], ("partial", 300), ("frame", 7),
        *configured(20), ("blocked",), *configured(22), ("overrun",), *configured(5),
    ]

    # the count saturates, then starts again from 0
    runs["saturate"] = [("reset",), *configured(17)[:1]] + [("partial", 1)] * 70 + [
        ("frame", 17), *configured(9)[:1], ("partial", 1), ("partial", 1), ("frame", 9),
    ]

    # discards before and after a frame abandoned in its decode, then first symbols in the first two
    # cycles after reset
    runs["restart"] = [("reset",), *configured(7)[:1]] + [("partial", 50)] * 3 + [("frame", 7)] + [
        ("partial", 50)] * 3 + [("reset",), ("partial", 1), ("frame", first_reset_frame())]

    # the west holds word 78 of the first frame while its buffer is refilled at another iteration count
    runs["hold"] = [
        ("reset",), *configured(5)[:1], ("partial", 100), ("frame", 5), *configured(13),
        *configured(21)[:1], ("partial", 100), ("partial", 100), ("frame", 21),
    ]
    return runs


def run_statuses(events):
    """(frame, status field) of every frame that becomes full, in order."""
    counter = model.FrameCounter()
    full = []

    def symbols(count, frame=None):
        for _ in range(count):
            status = counter.symbol()
            if status is not None:
                if frame is None:
                    raise RuntimeError("a partial frame became full")
                full.append((frame, model.status_field(*status)))

    for event in events:
        kind = event[0]
        if kind == "reset":
            counter.reset()
        elif kind == "control":
            counter.control(event[1])
        elif kind == "frame":
            counter.first_symbol()
            if len(event) > 2:
                counter.control(event[2])
            symbols(model.SYMBOLS - 1, event[1])
        elif kind == "partial":
            counter.first_symbol()
            symbols(event[1] - 1)
        elif kind == "stray":
            symbols(event[1])
        elif kind == "blocked":
            counter.first_symbol(buffer_free=False)
            symbols(model.SYMBOLS - 1)
        elif kind == "overrun":
            counter.first_symbol()
            symbols(model.overrun_symbol(1) - 1)
            counter.overrun(1)
            symbols(model.SYMBOLS - 1 - model.overrun_symbol(1))
        else:
            raise ValueError(f"unknown event {event}")
    return full


def write_statuses(folder):
    lines = ["Word 78 status of every frame that becomes full in a testbench run, in order"
             " (status_RUN.hex holds frame << 12 | bits 31:22)."]
    for run, events in bench_runs().items():
        full = run_statuses(events)
        (folder / f"status_{run}.hex").write_text("".join(f"{f:02x}{status:03x}\n" for f, status in full))
        frames = " ".join(f"{f}:{status & 0xF}/{status >> 4}" for f, status in full)
        lines.append(f"run={run} frames(frame:iterations/discarded)={frames}")
    (folder / "status.txt").write_text("\n".join(lines) + "\n")


def output_files():
    return CASE_FILES + ("status.txt",) + tuple(f"status_{run}.hex" for run in bench_runs())


# DECODING

def decode_words(result):
    return [model.decisions_to_words(d) for d in result.decisions[-1]]


def group_by_iterations(indices):
    groups = {}
    for f in indices:
        groups.setdefault(FRAMES[f].iterations, []).append(f)
    return groups


def frame_data(index, seed):
    slot = FRAMES[index]
    info, _, counts = model.make_frame(seed, slot.ns, slot.nb)
    return info, counts


def bit_errors(result, info):
    """Errors of every frame of a batch after each iteration, as [iteration][frame]."""
    info = np.array(info)
    return [[int(e) for e in (d[:, :model.INFO_BITS] != info).sum(axis=1)] for d in result.decisions]


def meets(need, errors, boundary_changed, reset_changed):
    if need == "correct":
        return errors[-1] == 0
    if need == "errors":
        return errors[-1] > 0
    if need == "late":
        return errors[0] > 0 and errors[1] > 0 and errors[-1] == 0
    if need == "boundary":
        return boundary_changed
    if need == "reset":
        return reset_changed
    return True


def search_task(task):
    """Returns the first seed of the task that meets the slot's need at P = 1 and 2, or None."""
    index, seeds, previous = task
    slot = FRAMES[index]
    table = TABLES[slot.table]
    frames = [frame_data(index, seed) for seed in seeds]
    counts = [c for _, c in frames]
    good = np.ones(len(seeds), dtype=bool)
    for subblocks in (1, 2):
        label = f"search frame {index} P={subblocks}"
        result = model.decode(counts, [table] * len(seeds), slot.iterations, subblocks, label=label)
        words = decode_words(result)
        errors = bit_errors(result, [info for info, _ in frames])
        boundary = reset = [False] * len(seeds)
        if slot.need == "boundary":
            faulty = model.decode(counts, [table] * len(seeds), slot.iterations, subblocks,
                                  boundary_overwritten=True, label=label)
            boundary = [a != b for a, b in zip(words, decode_words(faulty))]
        if slot.need == "reset":
            before_index, before_seed = previous
            before = FRAMES[before_index]
            _, before_counts = frame_data(before_index, before_seed)
            first = model.decode([before_counts], [TABLES[before.table]], before.iterations, subblocks,
                                 label=label)
            carry = first.state.take([0] * len(seeds))
            faulty = model.decode(counts, [table] * len(seeds), slot.iterations, subblocks, carry=carry,
                                  label=label)
            reset = [a != b for a, b in zip(words, decode_words(faulty))]
        for k in range(len(seeds)):
            per_iteration = [e[k] for e in errors]
            good[k] &= meets(slot.need, per_iteration, boundary[k], reset[k])
    hits = np.flatnonzero(good)
    return int(seeds[hits[0]]) if len(hits) else None


def choose_seeds(pool):
    chosen = {}
    for index, slot in enumerate(FRAMES):
        if not slot.need:
            chosen[index] = base_seed(index)
    attempts = {index: 0 for index, slot in enumerate(FRAMES) if slot.need}

    # Reset slots wait for the frame before them, so that the carry is final.
    while attempts:
        tasks = []
        for index in sorted(attempts):
            previous = None
            if FRAMES[index].need == "reset":
                if index - 1 not in chosen:
                    continue
                previous = (index - 1, chosen[index - 1])
            first = base_seed(index) + attempts[index]
            tasks.append((index, list(range(first, first + SEEDS_PER_TASK)), previous))
        for (index, seeds, _), seed in zip(tasks, pool.map(search_task, tasks)):
            if seed is not None:
                chosen[index] = seed
                del attempts[index]
                continue
            attempts[index] += SEEDS_PER_TASK
            if attempts[index] >= MAX_ATTEMPTS:
                raise RuntimeError(f"no seed in {MAX_ATTEMPTS} meets '{FRAMES[index].need}' for frame {index}")
    return [chosen[index] for index in range(len(FRAMES))]


def final_task(task):
    """Decodes every frame at one P, either normally and then without frame
    resets, or with the boundary fault."""
    subblocks, variant, seeds = task
    frames = [frame_data(index, seed) for index, seed in enumerate(seeds)]
    words = [None] * len(FRAMES)
    errors = [None] * len(FRAMES)
    states = [None] * len(FRAMES)
    for iterations, indices in group_by_iterations(range(len(FRAMES))).items():
        counts = [frames[f][1] for f in indices]
        tables = [TABLES[FRAMES[f].table] for f in indices]
        result = model.decode(counts, tables, iterations, subblocks,
                              boundary_overwritten=(variant == "boundary"), label=f"P={subblocks}")
        per_iteration = bit_errors(result, [frames[f][0] for f in indices])
        for k, (f, frame_words) in enumerate(zip(indices, decode_words(result))):
            words[f] = frame_words
            errors[f] = [e[k] for e in per_iteration]
            states[f] = result.state.take([k])
    if variant == "boundary":
        return subblocks, variant, words, errors

    # No frame reset: each frame starts from the state that the frame before left.
    faulty = [None] * len(FRAMES)
    for iterations, indices in group_by_iterations(range(1, len(FRAMES))).items():
        counts = [frames[f][1] for f in indices]
        tables = [TABLES[FRAMES[f].table] for f in indices]
        carry = model.stack_states([states[f - 1] for f in indices])
        result = model.decode(counts, tables, iterations, subblocks, carry=carry, label=f"P={subblocks}")
        for f, frame_words in zip(indices, decode_words(result)):
            faulty[f] = frame_words
    return subblocks, variant, (words, faulty), errors


# FILES

def describe(changed):
    found = [f"p{p}" for p in (1, 2) if changed[p]]
    return ",".join(found) if found else "none"


def write_cases(folder, seeds, results):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    words = {p: results[(p, "normal")][0][0] for p in (1, 2)}
    reset_words = {p: results[(p, "normal")][0][1] for p in (1, 2)}
    boundary_words = {p: results[(p, "boundary")][0] for p in (1, 2)}
    errors = {p: results[(p, "normal")][1] for p in (1, 2)}

    symbols = []
    configs = []
    for index, seed in enumerate(seeds):
        slot = FRAMES[index]
        _, counts = frame_data(index, seed)
        symbols.extend(f"{model.symbol_payload(row):012x}\n" for row in counts)
        configs.append(f"{(slot.iterations << 48) | model.table_word(TABLES[slot.table]):013x}\n")
    (folder / "frames.hex").write_text("".join(symbols))
    (folder / "frame_cfg.hex").write_text("".join(configs))
    for p in (1, 2):
        lines = [f"{w:08x}\n" for frame_words in words[p] for w in frame_words]
        (folder / f"expect_p{p}.hex").write_text("".join(lines))

    lines = ["This folder is generated by model/gen_cases.py and must not be edited by hand."]
    summary = []
    for index, seed in enumerate(seeds):
        slot = FRAMES[index]
        boundary = {p: boundary_words[p][index] != words[p][index] for p in (1, 2)}
        if index == 0:
            reset = "n/a"
        else:
            reset = describe({p: reset_words[p][index] != words[p][index] for p in (1, 2)})
        table = ",".join(str(e) for e in TABLES[slot.table])
        lines.append(
            f"frame={index} seed={seed} ns={slot.ns:.2f} nb={slot.nb:.2f} iterations={slot.iterations}"
            f" table={slot.table}({table})"
            f" bit_errors=p1:{errors[1][index][-1]},p2:{errors[2][index][-1]}"
            f" p1_p2_differ={'yes' if words[1][index] != words[2][index] else 'no'}"
            f" changed_by_boundary_fault={describe(boundary)}"
            f" changed_by_missing_reset={reset}"
            f" purpose={slot.purpose}")
        summary.append((index, slot, boundary, reset, errors[1][index], errors[2][index]))
    (folder / "cases.txt").write_text("\n".join(lines) + "\n")
    return summary


def check_summary(summary):
    problems = []
    for index, slot, boundary, reset, errors_p1, errors_p2 in summary:
        for p, errors in ((1, errors_p1), (2, errors_p2)):
            if not meets(slot.need, errors, boundary[p], f"p{p}" in reset):
                problems.append(f"frame {index} does not meet '{slot.need}' at P = {p}")
    long_frames = [s for s in summary if s[1].iterations == 12]
    boundary_frames = [s for s in summary if s[1].iterations <= 2 and s[2][1]]
    reset_pairs = [s for s in summary if "p1" in s[3]]
    if len(long_frames) < 4:
        problems.append("fewer than 4 frames at 12 iterations")
    if len(boundary_frames) < 2:
        problems.append("fewer than 2 frames at 1 or 2 iterations show the boundary fault at P = 1")
    if len(reset_pairs) < 2:
        problems.append("fewer than 2 pairs show a missing frame reset at P = 1")
    return problems


def generate(folder, processes):
    with Pool(processes) as pool:
        seeds = choose_seeds(pool)
        tasks = [(p, variant, seeds) for p in (1, 2) for variant in ("normal", "boundary")]
        results = {(p, variant): (words, errors) for p, variant, words, errors in pool.map(final_task, tasks)}
    summary = write_cases(folder, seeds, results)
    write_statuses(Path(folder))
    return check_summary(summary)


def main():
    parser = argparse.ArgumentParser(description="Write the decoder test frames and expected words.")
    parser.add_argument("--out", default=str(CASES), help="output folder (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    args = parser.parse_args()

    started = time.time()
    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            problems = generate(scratch, args.processes)
            differ = []
            for name in output_files():
                mine = Path(args.out) / name
                if not mine.exists() or not filecmp.cmp(mine, Path(scratch) / name, shallow=False):
                    differ.append(name)
    else:
        problems = generate(args.out, args.processes)
        differ = []
    elapsed = time.time() - started

    for problem in problems:
        print(f"ERROR {problem}")
    for name in differ:
        print(f"DIFFERS {name}")
    status = "FAIL" if problems or differ else "PASS"
    action = "check" if args.check else "generate"
    print(f"gen_cases {action} {status} ({len(FRAMES)} frames, {elapsed:.1f} s)")
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
