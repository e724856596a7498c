#!/usr/bin/env python3
"""Copy of the tile's bump sources with one bump left on each supply net, for the hand-off IR check.

    tests/cases/ir_handoff_few_bumps.py signoff/sf_tile.sources.toml OUT.toml
"""
import re
import sys

# A bump's points lie on the straps under one 16 um pad.
PAD_UM = 16.0

POINT = re.compile(r'\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]')


def main():
    source, target = sys.argv[1:3]
    kept = []
    first = None
    net = None
    counts = {}
    with open(source) as lines:
        for line in lines:
            start = re.match(r'\s*sources\.(\w+)\s*=\s*\[', line)
            point = POINT.search(line)
            if start:
                net, first = start.group(1), None
                counts[net] = [0, 0]
            elif net and point:
                x, y = float(point.group(2)), float(point.group(3))
                if first is None:
                    first = (x, y)
                counts[net][0] += 1
                if abs(x - first[0]) > PAD_UM or abs(y - first[1]) > PAD_UM:
                    continue
                counts[net][1] += 1
            elif re.match(r'\s*\]', line):
                net = None
            kept.append(line)
    if not counts or any(total == 0 for total, _ in counts.values()):
        sys.exit(f"ir_handoff_few_bumps: no source points in {source}")
    with open(target, "w") as out:
        out.write(f"# {source} with the first bump of each net alone\n")
        out.writelines(kept)
    for name, (total, left) in counts.items():
        print(f"{name}: {left} of {total} source points kept")


if __name__ == "__main__":
    main()
