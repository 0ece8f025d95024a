#!/usr/bin/env python3
"""Sets one stage's estimates against a later stage's extraction.

    flow/estimate_error.py hold EARLY.hold_slacks.txt LATE.hold_slacks.txt
    flow/estimate_error.py clock EARLY.clock_arrivals.txt LATE.clock_arrivals.txt

The files are written by write_hold_slacks and write_clock_arrivals (flow/lib/census.tcl). For hold, the
change of each endpoint's slack at FF found in both files is summarised; for clocks, each sink's offset from
its clock's mean. A file that is missing, empty or holds a line that can't be read stops the script with
status 1.
"""
import sys


def load(path, kind):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if kind == "hold" and len(fields) == 2:
                    values[fields[0]] = float(fields[1])
                elif kind == "clock" and len(fields) == 3:
                    values[(fields[0], fields[1])] = float(fields[2])
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read {line.strip()!r}")
    if not values:
        sys.exit(f"{path}: no entries")
    return values


def quantiles(deltas):
    deltas = sorted(deltas)
    count = len(deltas)
    pick = lambda share: deltas[min(count - 1, int(share * count))]
    return (f"min {deltas[0]:+.1f}, 1% {pick(0.01):+.1f}, 5% {pick(0.05):+.1f}, median {pick(0.5):+.1f}, "
            f"95% {pick(0.95):+.1f}, 99% {pick(0.99):+.1f}, max {deltas[-1]:+.1f}, mean {sum(deltas) / count:+.2f} ps")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("hold", "clock"):
        sys.exit(__doc__)
    kind, early_path, late_path = sys.argv[1:]
    early, late = load(early_path, kind), load(late_path, kind)
    common = [key for key in early if key in late]
    if not common:
        sys.exit("no entry in both files")
    print(f"{kind}: {len(early)} entries early, {len(late)} late, {len(common)} in both")
    if kind == "hold":
        print("hold slack at FF, late minus early: " + quantiles([late[key] - early[key] for key in common]))
        return
    for clock in sorted({key[0] for key in common}):
        keys = [key for key in common if key[0] == clock]
        early_mean = sum(early[key] for key in keys) / len(keys)
        late_mean = sum(late[key] for key in keys) / len(keys)
        spread = lambda values: max(values[key] for key in keys) - min(values[key] for key in keys)
        print(f"{clock}: {len(keys)} sinks, mean {early_mean:.1f} -> {late_mean:.1f} ps, "
              f"spread {spread(early):.1f} -> {spread(late):.1f} ps")
        print(f"{clock} offset from the mean, late minus early: " +
              quantiles([(late[key] - late_mean) - (early[key] - early_mean) for key in keys]))


if __name__ == "__main__":
    main()
