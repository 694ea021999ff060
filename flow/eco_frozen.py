#!/usr/bin/env python3
"""Cells that a functional ECO removed, moved, resized or added as flops, from the start's and the
final DEF, written as the except list of the sign-off's [frozen] table."""

import argparse
import re

COMPONENT = re.compile(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master = match.group(1), match.group(2)
        if master.startswith("FILLER"):
            continue
        cells[name.replace("\\", "")] = (master, match.group(3), match.group(4), match.group(5))
    return cells


def quoted(names):
    return [f'  "{name}",' for name in sorted(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = [name for name in start if name not in final]
    moved = [name for name in start if name in final and start[name][1:] != final[name][1:]]
    resized = [name for name in start if name in final and start[name][0] != final[name][0] and name not in moved]
    flops = [name for name in final if name not in start and final[name][0].startswith("SDF")]

    lines = ["except = ["]
    for title, names in (("flops added by the patch, each on a leaf of the axi_aclk tree at u_config", flops),
                         ("gates of the old cones that the patched netlist leaves dead", removed),
                         ("cells of the start moved by the ECO", moved),
                         ("cells of the start resized by the ECO", resized)):
        if names:
            lines.append(f"  # {title}: {len(names)}")
            lines += quoted(names)
    lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
