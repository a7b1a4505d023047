#!/usr/bin/env python3
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    return slacks


def pin_class(pin):
    return {"SI": "scan", "D": "functional"}.get(pin.rsplit("/", 1)[-1], "other")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_shift.py BEFORE AFTER")
    before = read_slacks(sys.argv[1])
    after = read_slacks(sys.argv[2])
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("no register pin is in both reports")

    print(f"{'class':<11} {'pins':>6} {'worst shift':>12} {'median shift':>13} {'worst after':>12}")
    for name in ("functional", "scan", "other"):
        pins = [pin for pin in common if pin_class(pin) == name]
        if not pins:
            continue
        shifts = [after[pin] - before[pin] for pin in pins]
        print(f"{name:<11} {len(pins):>6} {min(shifts):>12.1f} {statistics.median(shifts):>13.1f} "
              f"{min(after[pin] for pin in pins):>12.1f}")
    print(f"pins under 50 ps in only one report: {len(set(before) ^ set(after))}")


if __name__ == "__main__":
    main()
