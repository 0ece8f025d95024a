#!/usr/bin/env python3
import collections
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: route_lengths.py FILE.def NET...")
    text = open(sys.argv[1]).read()
    wanted = set(sys.argv[2:])
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"route_lengths.py: {sys.argv[1]} has no units or no NETS section")

    lengths = {}
    for statement in section[1].split(" ;")[:-1]:
        name = statement.split()[1].replace("\\", "")
        if name not in wanted:
            continue
        layers = collections.Counter()
        for path in re.split(r"\s(?:\+ ROUTED|NEW)\s", statement)[1:]:
            layer, rest = re.match(r"\s*(\S+)(.*)", path, re.S).groups()
            last = None
            for x, y, via in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(VIA\d\d)", rest):
                if via:
                    # A via of the kit, such as VIA23, leads to the other of its two layers.
                    lower, upper = f"M{via[3]}", f"M{via[4]}"
                    layer = upper if layer == lower else lower
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last:
                    layers[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        lengths[name] = layers

    missing = wanted - lengths.keys()
    if missing:
        sys.exit(f"route_lengths.py: no routed net {sorted(missing)[0]} and {len(missing) - 1} more")
    scale = int(units[1])
    for name in sys.argv[2:]:
        layers = lengths[name]
        detail = " ".join(f"{layer} {value / scale:.1f}" for layer, value in sorted(layers.items()))
        print(f"{name:28s} {sum(layers.values()) / scale:8.1f} um  {detail}")


if __name__ == "__main__":
    main()
