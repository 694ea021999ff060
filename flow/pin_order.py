#!/usr/bin/env python3
"""Pin order of a level, from its abstract LEF, for the hand-off."""

import argparse
import csv
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(lef_text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
    if not size:
        raise ValueError("no SIZE in the abstract")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        shape = re.search(r"^\s*LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M)
        if not direction or not shape:
            raise ValueError(f"pin {name} has no direction or no shape")
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        pins.append({"pin": name.replace("\\", ""), "direction": direction.group(1).lower(),
                     "edge": edge, "layer": shape.group(1), "x_um": x, "y_um": y})
    return width, height, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.lef) as file:
        width, height, pins = read_pins(file.read())
    if not pins:
        print(f"FAIL pin_order {arguments.lef}: no signal pins", file=sys.stderr)
        return 1

    # West and east edges run south to north, north and south edges west to east.
    rows = []
    for edge in EDGES:
        along = "y_um" if edge in ("west", "east") else "x_um"
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[along])
        for order, pin in enumerate(on_edge):
            rows.append(dict(pin, order=order))
    with open(arguments.output, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        writer.writeheader()
        for row in rows:
            writer.writerow(dict(row, x_um=f"{row['x_um']:.3f}", y_um=f"{row['y_um']:.3f}"))
    counts = ", ".join(f"{edge} {sum(1 for pin in pins if pin['edge'] == edge)}" for edge in EDGES)
    print(f"pin order: {len(pins)} pins of {width} x {height} um ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
