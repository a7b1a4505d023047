#!/usr/bin/env python3
import statistics
import sys


def read_pairs(path, convert):
    """Reads lines of two fields, a name and a value, into a dictionary."""
    pairs = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            pairs[fields[0]] = convert(fields[1])
    return pairs


def pin_class(pin):
    return {"SI": "scan", "D": "functional"}.get(pin.rsplit("/", 1)[-1], "other")


def net_class(net):
    """The ECO stage names the clock nets that it adds eco_clk_N (leaf splits) and eco_portclk_N."""
    if net.startswith("eco_portclk_"):
        return "port clock buffer"
    if net.startswith("eco_clk_"):
        return "new clock net"
    return "other clock net"


def print_table(title, common, before, after, classify):
    print(f"{title:<18} {'pins':>6} {'worst shift':>12} {'median shift':>13} {'worst after':>12}")
    classes = {}
    for pin in common:
        classes.setdefault(classify(pin), []).append(pin)
    for name in sorted(classes):
        pins = classes[name]
        shifts = [after[pin] - before[pin] for pin in pins]
        print(f"{name:<18} {len(pins):>6} {min(shifts):>12.1f} {statistics.median(shifts):>13.1f} "
              f"{min(after[pin] for pin in pins):>12.1f}")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: hold_shift.py BEFORE AFTER [CLOCK_NETS]")
    before = read_pairs(sys.argv[1], float)
    after = read_pairs(sys.argv[2], float)
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("no register pin is in both reports")

    print_table("endpoint", common, before, after, pin_class)
    if len(sys.argv) == 4:
        nets = read_pairs(sys.argv[3], str)
        missing = [pin for pin in common if pin.rsplit("/", 1)[0] not in nets]
        if missing:
            sys.exit(f"hold_shift: FAIL, {len(missing)} endpoints have no clock net in {sys.argv[3]}, "
                     f"first {missing[0]}")
        print()
        print_table("capture clock", common, before, after,
                    lambda pin: net_class(nets[pin.rsplit("/", 1)[0]]))
    print(f"pins under 50 ps in only one report: {len(set(before) ^ set(after))}")


if __name__ == "__main__":
    main()
