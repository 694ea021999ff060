#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEVELS = ("lane_slice", "memory_port", "segment_lsu")
PARTITIONS = {"u_slice0": "lane_slice", "u_slice1": "lane_slice", "u_slice2": "lane_slice",
              "u_slice3": "lane_slice", "u_memory_port": "memory_port"}

# TARGETS
LATENCY_MAX = 595.0          # ps, every flop of both clocks
SKEW_MAX = 100.0             # ps
UTILIZATION = {"lane_slice": 54.0, "memory_port": 46.0}
UTILIZATION_TOLERANCE = 2.0  # points
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX = 12.0           # um
SLVT_MAX = 28.0              # percent of all cells
TOP_LAYER = {"lane_slice": 6, "memory_port": 6, "segment_lsu": 7}
GRID_LAYERS = {8, 9}         # the top's grid
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % os.path.relpath(path, ROOT))
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LEF
def cell_sizes():
    sizes = {}
    files = [os.path.join(PLATFORM, "lef", name) for name in
             ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
              "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")]
    for path in files:
        master = None
        with opened(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


# DEF
def read_def(path):
    design = {"die": None, "components": [], "signal_layers": set(), "power_layers": {}, "pin_layers": set()}
    section = None
    statement = ""
    units = 1000.0
    with opened(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    place = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if place:
                        design["components"].append((place.group(1), place.group(2), int(place.group(3)) / units,
                                                     int(place.group(4)) / units, place.group(5)))
                    statement = ""
            elif section == "NETS":
                design["signal_layers"].update(int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", line))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", line):
                    design["power_layers"].setdefault(net, set()).add(int(layer))
            elif section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    if not re.search(r"\+ USE (POWER|GROUND)", statement):
                        design["pin_layers"].update(int(layer) for layer in re.findall(r"\+ LAYER M(\d+)", statement))
                    statement = ""
    if design["die"] is None:
        raise Unreadable("no DIEAREA in %s" % os.path.relpath(path, ROOT))
    return design


def synthesized_cells(path, sizes):
    cells = []
    with opened(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\S+)\s+\\?\S+\s*\(", line)
            if match and match.group(1) in sizes:
                cells.append(match.group(1))
    if not cells:
        raise Unreadable("no cells in %s" % os.path.relpath(path, ROOT))
    return cells


def area(die):
    return (die[2] - die[0]) * (die[3] - die[1])


# CLOCKS
# A flop's latency is taken midway between its early and late arrival, as
# for the budgets' mean arrival, so the 5 % derate is left out.
def clock_items(item, flat, layouts):
    newest = max((os.path.getmtime(path) for path in layouts if os.path.isfile(path)), default=0.0)
    for corner in ("slow", "fast"):
        path = os.path.join(flat, "func.%s" % corner, "clock_arrivals.tsv")
        try:
            if os.path.isfile(path) and os.path.getmtime(path) < newest:
                raise Unreadable("%s is older than the layouts" % os.path.relpath(path, ROOT))
            with opened(path) as handle:
                rows = [row for row in csv.DictReader(handle, delimiter="\t")]
            latencies = {}
            for row in rows:
                middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2.0
                latencies.setdefault(row["clock"], []).append((middle, row["pin"]))
            if set(latencies) != {"clk", "axi_aclk"}:
                raise Unreadable("%s has clocks %s" % (path, sorted(latencies)))
        except (Unreadable, KeyError, ValueError) as error:
            item(False, "clock %s: %s" % (corner, error))
            continue
        every = sorted(value for values in latencies.values() for value in values)
        clocks = ", ".join("%s %.1f to %.1f ps over %d flops" % (clock, min(values)[0], max(values)[0], len(values))
                           for clock, values in sorted(latencies.items()))
        latest, earliest = every[-1], every[0]
        item(latest[0] <= LATENCY_MAX, "clock insertion delay %s: %.1f ps at %s (at most %.0f ps; %s)"
             % (corner, latest[0], latest[1], LATENCY_MAX, clocks))
        item(latest[0] - earliest[0] <= SKEW_MAX, "clock skew %s: %.1f ps over both clocks, %s to %s (at most %.0f ps)"
             % (corner, latest[0] - earliest[0], earliest[1], latest[1], SKEW_MAX))


# FLOORPLAN
def utilization_items(item, designs, sizes, synth):
    for level, target in UTILIZATION.items():
        try:
            cells = synthesized_cells(synth[level], sizes)
        except Unreadable as error:
            item(False, "utilization %s: %s" % (level, error))
            continue
        core = area(designs[level]["die"])
        synthesized = 100.0 * sum(sizes[cell] for cell in cells) / core
        placed = [(name, master) for name, master, x, y, orientation in designs[level]["components"]
                  if not PHYSICAL.match(master)]
        routed = 100.0 * sum(sizes.get(master, 0.0) for name, master in placed) / core
        spares = 100.0 * sum(sizes.get(master, 0.0) for name, master in placed if name.startswith("spare_")) / core
        item(abs(synthesized - target) <= UTILIZATION_TOLERANCE,
             "utilization %s: synthesized cells and macros %.1f %% of the core (%.0f +- %.0f %%), %.1f %% as routed "
             "with spares, %.1f %% without" % (level, synthesized, target, UTILIZATION_TOLERANCE, routed, routed - spares))


def outline_items(item, designs):
    top = designs["segment_lsu"]
    die = top["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    item(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, "outline: %.3f x %.3f um, %.3f:1 (%.1f:1 +- %.2f)"
         % (die[2] - die[0], die[3] - die[1], ratio, ASPECT_RATIO, ASPECT_TOLERANCE))

    # Boxes of the partitions from their own outlines; none is turned by 90 degrees.
    boxes = {}
    for name, master, x, y, orientation in top["components"]:
        if name in PARTITIONS:
            if orientation in ("E", "W", "FE", "FW"):
                item(False, "channels: %s is turned (%s)" % (name, orientation))
                return
            partition = designs[PARTITIONS[name]]["die"]
            boxes[name] = (x, y, x + partition[2] - partition[0], y + partition[3] - partition[1])
    if set(boxes) != set(PARTITIONS):
        item(False, "channels: partitions %s not placed" % sorted(set(PARTITIONS) - set(boxes)))
        return
    gaps = []
    slices = sorted((box for name, box in boxes.items() if name.startswith("u_slice")), key=lambda box: box[0])
    for left, right in zip(slices, slices[1:]):
        gaps.append(right[0] - left[2])
    port = boxes["u_memory_port"]
    band = min(box[1] for box in slices) - port[3]
    gaps.append(band)
    item(max(gaps) <= CHANNEL_MAX and min(gaps) >= 0.0,
         "channels: between slices %s um, band %.3f um (at most %.0f um)"
         % (", ".join("%.3f" % gap for gap in gaps[:-1]), band, CHANNEL_MAX))


def slvt_item(item, designs):
    counts = {}
    for level, design in designs.items():
        cells = [master for name, master, x, y, orientation in design["components"]
                 if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
        counts[level] = (sum(master.endswith("_SL") for master in cells), len(cells))
    copies = {"lane_slice": 4, "memory_port": 1, "segment_lsu": 1}
    slvt = sum(counts[level][0] * copies[level] for level in counts)
    total = sum(counts[level][1] * copies[level] for level in counts)
    if total == 0:
        item(False, "SLVT: no cells")
        return
    levels = ", ".join("%s %.1f %%" % (level, 100.0 * slvt_cells / max(cells, 1))
                       for level, (slvt_cells, cells) in sorted(counts.items()))
    item(100.0 * slvt / total <= SLVT_MAX, "SLVT: %d of %d cells of the assembly, %.1f %% (at most %.0f %%; %s)"
         % (slvt, total, 100.0 * slvt / total, SLVT_MAX, levels))

    # Cells as placed, tap and fill cells aside, with and without the spares.
    spares = sum(sum(name.startswith("spare_") for name, master, x, y, orientation in design["components"]
                     if "_ASAP7_75t_" in master and not PHYSICAL.match(master)) * copies[level]
                 for level, design in designs.items())
    print("cells of the assembly: %d as placed with %d spares, %d without" % (total, spares, total - spares))


def layer_items(item, designs):
    for level, design in designs.items():
        top = TOP_LAYER[level]
        signals = design["signal_layers"] | design["pin_layers"]
        power = set().union(*design["power_layers"].values()) if design["power_layers"] else set()
        used = "signals %s, power %s" % (layer_range(signals), layer_range(power))
        if level == "segment_lsu":
            grid = all(GRID_LAYERS <= layers for layers in design["power_layers"].values()) and design["power_layers"]
            item(bool(signals) and max(signals) <= top and grid and max(power) <= max(GRID_LAYERS),
                 "layers %s: %s (signals M1-M%d, grid on M8 and M9)" % (level, used, top))
        else:
            item(bool(signals) and max(signals | power) <= top,
                 "layers %s: %s (signals and power M1-M%d)" % (level, used, top))


def layer_range(layers):
    return "M%d-M%d" % (min(layers), max(layers)) if layers else "none"


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure.")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's layout (default build/LEVEL/final/LEVEL.def)")
    parser.add_argument("--synth", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's synthesized netlist (default build/LEVEL/synth/synth.v)")
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "checks", "flat"),
                        help="flat timing results, with func.slow and func.fast")
    arguments = parser.parse_args()
    defs = {level: os.path.join(ROOT, "build", level, "final", level + ".def") for level in LEVELS}
    synth = {level: os.path.join(ROOT, "build", level, "synth", "synth.v") for level in LEVELS}
    for option, table in ((arguments.defs, defs), (arguments.synth, synth)):
        for pair in option:
            level, _, path = pair.partition("=")
            table[level] = os.path.abspath(path)
    failed = False

    def item(passed, text):
        nonlocal failed
        failed |= not passed
        print("%s targets %s" % ("PASS" if passed else "FAIL", text))

    clock_items(item, arguments.flat, defs.values())
    try:
        sizes = cell_sizes()
        designs = {level: read_def(defs[level]) for level in LEVELS}
    except (Unreadable, OSError, ValueError) as error:
        item(False, "layouts: %s" % error)
        return 1
    utilization_items(item, designs, sizes, synth)
    outline_items(item, designs)
    slvt_item(item, designs)
    layer_items(item, designs)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
