#!/usr/bin/env python3
import argparse
import os
import sys
import time
from multiprocessing import Pool
from pathlib import Path

# One BLAS thread per worker, so that the process count is the thread count.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tdec_model as model  # noqa: E402

BATCH = 10


def run_batch(job):
    ns, nb, iterations, subblocks, seeds = job
    frames = [model.make_frame(seed, ns, nb) for seed in seeds]
    result = model.decode([counts for _, _, counts in frames], [model.RESET_TABLE] * len(frames), iterations,
                          subblocks, label=f"ns {ns}")
    info = np.array([bits for bits, _, _ in frames])
    errors = [(decision[:, :model.INFO_BITS] != info).sum(axis=1) for decision in result.decisions]
    return ns, np.array(errors)


def main():
    parser = argparse.ArgumentParser(description="Frame and bit error rates of the reference model.")
    parser.add_argument("--ns", type=float, nargs="+", default=[1.75, 1.8, 1.85, 1.9, 1.95, 2.0])
    parser.add_argument("--nb", type=float, default=0.2)
    parser.add_argument("--frames", type=int, default=50)
    parser.add_argument("--iterations", type=int, default=12)
    parser.add_argument("--subblocks", type=int, default=1, choices=(1, 2))
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    # SEEDED JOBS
    jobs = []
    for point, ns in enumerate(args.ns):
        seeds = [500000 + 1000 * point + f for f in range(args.frames)]
        for first in range(0, args.frames, BATCH):
            jobs.append((ns, args.nb, args.iterations, args.subblocks, seeds[first:first + BATCH]))

    started = time.time()
    with Pool(args.processes) as pool:
        results = pool.map(run_batch, jobs)
    elapsed = time.time() - started

    # TABLE
    per_point = {ns: [] for ns in args.ns}
    for ns, errors in results:
        per_point[ns].append(errors)
    check = [4, 8]
    lines = [
        f"Reference model, P = {args.subblocks}, nb = {args.nb} photons per slot, reset LLR table,"
        f" {args.frames} frames per point",
        "",
        f"{'ns':>5} {'ns/bit':>7} {'frames':>7} {'frame err':>10} {'bit err':>8} {'BER':>9}   "
        + " ".join(f"{'FE@' + str(i):>6}" for i in check),
    ]
    for ns in args.ns:
        errors = np.concatenate(per_point[ns], axis=1)
        final = errors[args.iterations - 1]
        bits = final.sum()
        ber = bits / (errors.shape[1] * model.INFO_BITS)
        early = " ".join(f"{int((errors[i - 1] > 0).sum()):>6}" for i in check if i <= args.iterations)
        lines.append(f"{ns:>5.3f} {ns * model.SYMBOLS / model.INFO_BITS:>7.3f} {errors.shape[1]:>7}"
                     f" {int((final > 0).sum()):>10} {int(bits):>8} {ber:>9.2e}   {early}")
    lines.append("")
    lines.append(f"Errors are counted at {args.iterations} iterations. FE@n is the frame error count after n"
                 f" iterations. ns/bit is signal photons per information bit.")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    print(f"{args.frames * len(args.ns)} frames in {elapsed:.1f} s on {args.processes} processes")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
