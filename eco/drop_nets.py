#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_nets.py PATTERN IN.spef OUT.spef")
    pattern = re.compile(sys.argv[1])
    source, target = sys.argv[2], sys.argv[3]

    names = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]

            if line.startswith("*D_NET "):
                net = line.split()[1]
                skipping = bool(pattern.fullmatch(names.get(net, net)))
                dropped += skipping
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False

    if dropped == 0:
        sys.exit(f"drop_nets.py: no net of {source} matches {sys.argv[1]}")
    print(f"{target}: {dropped} nets left out")


if __name__ == "__main__":
    main()
