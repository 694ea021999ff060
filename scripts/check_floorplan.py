#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# TARGETS
TARGETS = {
    "lane_slice": {
        "utilization_pct": 54.0,
        "top_layer": "M6",
        "supply_layers": {"M5", "M6"},
        "supply_pin_layer": "M6",
        "macros": 2,
        "chains": [("scan_in[0]", "scan_out[0]", "clk"), ("scan_in[1]", "scan_out[1]", "clk")],
    },
    "memory_port": {
        "utilization_pct": 46.0,
        "top_layer": "M6",
        "supply_layers": {"M5", "M6"},
        "supply_pin_layer": "M6",
        "macros": 8,
        "chains": [("scan_in[0]", "scan_out[0]", "clk"), ("scan_in[1]", "scan_out[1]", "clk")],
    },
    "segment_lsu": {
        "aspect_ratio": 1.5,
        "top_layer": "M7",
        "supply_layers": {"M7", "M8", "M9"},
        "supply_pin_layer": "M9",
        "slice_orientations": ["R0", "R0", "MY", "MY"],
        "chains": [("scan_in[10]", "scan_out[10]", "clk"), ("scan_in[11]", "scan_out[11]", "axi_aclk")],
        "partition_chains": {"u_slice0": 0, "u_slice1": 2, "u_slice2": 4, "u_slice3": 6, "u_memory_port": 8},
    },
}
UTILIZATION_TOLERANCE = 2.0   # points, synthesized cells and macros over the core
PLACED_UTILIZATION_MAX = 70.0  # room for the clock tree, repair and routing
CHANNEL_MAX = 12.0
BAND_MAX = 12.0
COLUMN_RANGE = (11.0, 12.5)
ASPECT_TOLERANCE = 0.02
MIN_HALO = 0.5
CLOCK_PIN_TOLERANCE = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SETTINGS = [
    "die_size", "macro_master", "macro_lefs", "macro_halo", "signal_layers", "clock_layers",
    "pin_layer_horizontal", "pin_layer_vertical", "grid_pin_layer", "strap_layers", "scan_chains",
    "slice_width", "slice_height", "slice_gap", "port_width", "port_height", "column_width",
    "band_height", "slice_utilization", "port_utilization", "slice_orientations", "edge_strip",
]


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


# SETTINGS
def read_settings(level, build, platform):
    script = "set platform {%s}\nset ::env(BUILD) {%s}\n" % (platform, build)
    script += "source flow/outline.tcl\nsource flow/%s.tcl\n" % level
    for name in SETTINGS:
        script += 'if {[info exists %s]} {puts "%s\\t[set %s]"}\n' % (name, name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Splits a Tcl list whose elements hold at most one level of braces."""
    items = []
    word = None
    depth = 0
    for character in text:
        if character == "{":
            if depth > 0:
                word += character
            else:
                word = ""
            depth += 1
        elif character == "}":
            depth -= 1
            if depth > 0:
                word += character
        elif character.isspace() and depth == 0:
            if word is not None:
                items.append(word)
            word = None
        else:
            word = (word or "") + character
    if word is not None:
        items.append(word)
    return items


# LEF
def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}, "layers": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "LAYER":
                master["layers"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# DEF
def def_statements(path, section):
    """Yields the statements of one DEF section, each joined into one line."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []


def read_def(path):
    design = {"die": None, "components": {}, "pins": {}, "nets": {}, "units": 1000.0}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
                break
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][unescape(words[1])] = {"master": words[2], "place": location}
    for statement in def_statements(path, "PINS"):
        name = unescape(statement.split()[1])
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        special = "+ SPECIAL" in statement
        point = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        design["pins"][name] = {
            "net": net.group(1) if net else None,
            "layers": {layer[0] for layer in layers},
            "point": point,
            "special": special,
            "direction": direction.group(1) if direction else "INPUT",
        }
    for statement in def_statements(path, "NETS"):
        name = unescape(statement.split()[1])
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        design["nets"][name] = [(unescape(instance), unescape(pin)) for instance, pin in connections]
    return design


def unescape(name):
    return name.replace("\\", "")


# GEOMETRY
def bbox(component, masters):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def side_of(point, die, slack=0.2):
    x, y = point
    if abs(y - die[3]) <= slack:
        return "north"
    if abs(y - die[1]) <= slack:
        return "south"
    if abs(x - die[0]) <= slack:
        return "west"
    if abs(x - die[2]) <= slack:
        return "east"
    return "inside"


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, topic, text):
        if not condition:
            self.failures.append("%s: %s" % (topic, text))
        return condition


# CONNECTIVITY
def build_connectivity(design, masters):
    """Maps (instance, pin) to net, and net to its driver and loads."""
    pin_net = {}
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = "OUTPUT" if design_port_is_input(design, pin) else "INPUT"
            else:
                master = design["components"].get(instance, {}).get("master")
                direction = masters.get(master, {}).get("pins", {}).get(pin, "INOUT")
            pin_net[(instance, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return pin_net, drivers, loads


def design_port_is_input(design, name):
    return design["pins"].get(name, {}).get("direction", "INPUT") == "INPUT"


def clock_source(design, masters, pin_net, drivers, instance):
    """Follows a flop's clock back through buffers and clock gates to a port."""
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        source, pin = drivers[net]
        if source == "PIN":
            return pin
        master = design["components"][source]["master"]
        inputs = [name for name, direction in masters[master]["pins"].items() if direction == "INPUT"]
        through = "CLK" if "CLK" in inputs else ("A" if inputs == ["A"] else None)
        if through is None:
            return None
        net = pin_net.get((source, through))
    return None


# CHECKS
def check_settings(check, level, settings, target):
    top = layer_index(target["top_layer"])
    for name in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(name, "").partition("-")
        check.expect(layer_index(high) >= 0 and layer_index(high) <= top, "layers",
                     "%s %s goes above %s" % (name, settings.get(name), target["top_layer"]))
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        check.expect(0 <= layer_index(settings.get(name, "")) <= top, "layers",
                     "%s %s goes above %s" % (name, settings.get(name), target["top_layer"]))
    check.expect(settings.get("grid_pin_layer") == target["supply_pin_layer"], "power",
                 "supply pins on %s, not %s" % (settings.get("grid_pin_layer"), target["supply_pin_layer"]))
    straps = set(settings.get("strap_layers", "").split())
    check.expect(straps == target["supply_layers"], "power",
                 "straps on %s, not %s" % (" ".join(sorted(straps)), " ".join(sorted(target["supply_layers"]))))
    if "utilization_pct" in target:
        key = "slice_utilization" if level == "lane_slice" else "port_utilization"
        check.expect(abs(float(settings.get(key, 0)) * 100 - target["utilization_pct"]) < 0.01, "utilization",
                     "outline sized for %s, not %.0f%%" % (settings.get(key), target["utilization_pct"]))
    else:
        check.expect(settings.get("slice_orientations", "").split() == target["slice_orientations"], "orientation",
                     "slice orientations %s" % settings.get("slice_orientations"))
    chains = [tuple(tcl_list(item)) for item in tcl_list(settings.get("scan_chains", ""))]
    check.expect(chains == target["chains"], "chains", "flow's chains %s" % chains)


def check_partition_outline(check, level, settings, placed, floorplan, masters, target):
    die = placed["die"]
    width, height = (float(value) for value in settings["die_size"].split())
    check.expect(abs(die[2] - die[0] - width) < 0.001 and abs(die[3] - die[1] - height) < 0.001, "outline",
                 "die %.3f x %.3f differs from the outline %.3f x %.3f" % (die[2] - die[0], die[3] - die[1],
                                                                            width, height))
    core = (die[2] - die[0]) * (die[3] - die[1])

    def area(design, with_taps):
        total = 0.0
        for component in design["components"].values():
            master = masters[component["master"]]
            if master["class"] == "CORE" and component["master"].startswith("TAPCELL") and not with_taps:
                continue
            total += master["size"][0] * master["size"][1]
        return 100.0 * total / core

    synthesized = area(floorplan, False)
    placed_pct = area(placed, True)
    print("utilization: synthesized %.1f%%, placed %.1f%% (target %.0f%%)"
          % (synthesized, placed_pct, target["utilization_pct"]))
    check.expect(abs(synthesized - target["utilization_pct"]) <= UTILIZATION_TOLERANCE, "utilization",
                 "synthesized cells and macros fill %.1f%% of the core, target %.0f%%"
                 % (synthesized, target["utilization_pct"]))
    check.expect(placed_pct <= PLACED_UTILIZATION_MAX, "utilization",
                 "placed cells fill %.1f%% of the core, above %.0f%%" % (placed_pct, PLACED_UTILIZATION_MAX))


def check_keepouts(check, placed, masters, halo):
    check.expect(halo >= MIN_HALO, "keep-out", "macro halo %.2f under %.2f um" % (halo, MIN_HALO))
    blocks = [bbox(component, masters) for component in placed["components"].values()
              if masters[component["master"]]["class"] == "BLOCK" and component["place"]]
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in blocks]
    intruders = []
    for name, component in placed["components"].items():
        if masters[component["master"]]["class"] == "BLOCK":
            continue
        if component["place"] is None:
            intruders.append(name + " (unplaced)")
            continue
        box = bbox(component, masters)
        for zone in zones:
            if box[0] < zone[2] - 1e-3 and zone[0] < box[2] - 1e-3 and box[1] < zone[3] - 1e-3 and zone[1] < box[3] - 1e-3:
                intruders.append(name)
                break
    check.expect(not intruders, "keep-out", "%d cells within %.2f um of a macro or block, such as %s"
                 % (len(intruders), halo, intruders[:3]))
    return blocks


def check_pins(check, placed, rules, top_layer):
    die = placed["die"]
    wrong = []
    high = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if pin["point"] is None:
            wrong.append(name + " (unplaced)")
            continue
        for layer in pin["layers"]:
            if layer_index(layer) > layer_index(top_layer):
                high.append(name)
        for pattern, rule in rules:
            if re.fullmatch(pattern, name):
                if not rule(name, pin["point"], side_of(pin["point"], die)):
                    wrong.append("%s at (%.2f, %.2f)" % (name, *pin["point"]))
                break
        else:
            wrong.append(name + " (no rule)")
    check.expect(not wrong, "pins", "%d pins off their edge, such as %s" % (len(wrong), wrong[:3]))
    check.expect(not high, "layers", "%d pins above %s, such as %s" % (len(high), top_layer, high[:3]))


def on_side(side):
    return lambda name, point, actual: actual == side


def centred(side, x_centre):
    return lambda name, point, actual: actual == side and abs(point[0] - x_centre) <= CLOCK_PIN_TOLERANCE


def check_slice(check, settings, placed, masters):
    width = float(settings["slice_width"])
    centre = width / 2.0
    macros = [(name, component) for name, component in placed["components"].items()
              if component["master"] == settings["macro_master"]]
    check.expect(len(macros) == TARGETS["lane_slice"]["macros"], "macros", "%d staging macros" % len(macros))
    for name, component in macros:
        box = bbox(component, masters)
        orientation = component["place"][2]
        # Pins lie on the macro's west edge, or its east edge when mirrored.
        pin_edge = box[2] if orientation == "FN" else box[0]
        facing = (pin_edge <= centre) if orientation == "FN" else (pin_edge >= centre)
        check.expect(orientation in ("N", "FN") and facing, "orientation",
                     "%s is %s, pins not facing the logic column" % (name, orientation))
    rules = [
        (r"clk", centred("south", centre)),
        (r"rf_.*", on_side("north")),
        (r"(rd_|wr_|out_data|wb_pop|sq_push|ev_|rst_n|scan_).*", on_side("south")),
    ]
    check_pins(check, placed, rules, TARGETS["lane_slice"]["top_layer"])


def check_port(check, settings, placed, masters):
    slice_width = float(settings["slice_width"])
    gap = float(settings["slice_gap"])
    port_width = float(settings["port_width"])

    def column(lane):
        start = lane * (slice_width + gap)
        return start, start + slice_width

    macros = []
    for name, component in placed["components"].items():
        if component["master"] == settings["macro_master"]:
            bank = re.findall(r"\[(\d+)\]", name)
            macros.append((int(bank[-1]) if bank else -1, name, component))
    macros.sort()
    check.expect(len(macros) == TARGETS["memory_port"]["macros"], "macros", "%d line-buffer macros" % len(macros))
    previous = -1.0
    for bank, name, component in macros:
        box = bbox(component, masters)
        low, high = column(bank // 2)
        orientation = component["place"][2]
        want = "FN" if bank % 2 == 0 else "N"
        check.expect(box[0] > previous, "macros", "bank %d is not east of bank %d" % (bank, bank - 1))
        check.expect(low <= box[0] and box[2] <= high, "macros", "bank %d lies outside slice column %d"
                     % (bank, bank // 2))
        check.expect(orientation == want, "orientation", "bank %d is %s, not %s" % (bank, orientation, want))
        previous = box[0]

    def below_slice(name, point, actual):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        low, high = column(bit // 128)
        return actual == "north" and low <= point[0] <= high

    rules = [
        (r"clk", centred("north", port_width / 2.0)),
        (r"scan_en", lambda name, point, actual: actual == "north" and abs(point[0] - port_width / 2.0) <= 5.0),
        (r"(fill_data|st_data)\[\d+\]", below_slice),
        (r"l2_.*", on_side("south")),
        (r"(op_|fill_ready|fill_pop|st_valid|st_credit|st_done|cfg_|ev_|rst_n|scan_in|scan_out).*", on_side("west")),
    ]
    check_pins(check, placed, rules, TARGETS["memory_port"]["top_layer"])


def check_top(check, settings, placed, masters, target):
    die = placed["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    print("outline: %.3f x %.3f um, %.3f:1" % (width, height, ratio))
    check.expect(abs(ratio - target["aspect_ratio"]) <= ASPECT_TOLERANCE, "outline",
                 "die is %.3f:1, not %.1f:1" % (ratio, target["aspect_ratio"]))
    slices = sorted((name, component) for name, component in placed["components"].items()
                    if component["master"] == "lane_slice")
    ports = [component for component in placed["components"].values() if component["master"] == "memory_port"]
    if not check.expect(len(slices) == 4 and len(ports) == 1, "partitions",
                        "%d slices and %d memory ports" % (len(slices), len(ports))):
        return
    port_box = bbox(ports[0], masters)
    check.expect(ports[0]["place"][2] == "N", "orientation", "memory port is %s" % ports[0]["place"][2])
    strip = float(settings["edge_strip"])
    check.expect(abs(port_box[1] - die[1] - strip) < 0.01, "partitions",
                 "memory port is not %.2f um above the south edge" % strip)
    column = port_box[0] - die[0]
    check.expect(COLUMN_RANGE[0] <= column <= COLUMN_RANGE[1], "outline", "control column %.3f um" % column)
    boxes = []
    for lane, (name, component) in enumerate(slices):
        box = bbox(component, masters)
        boxes.append(box)
        orientation = {"N": "R0", "FN": "MY"}.get(component["place"][2], component["place"][2])
        check.expect(orientation == target["slice_orientations"][lane], "orientation",
                     "%s is %s" % (name, orientation))
        check.expect(abs(die[3] - box[3] - strip) < 0.01, "partitions",
                     "%s is not %.2f um below the north edge" % (name, strip))
        band = box[1] - port_box[3]
        check.expect(0 < band <= BAND_MAX, "outline", "band under %s is %.3f um" % (name, band))
        if lane > 0:
            channel = box[0] - boxes[lane - 1][2]
            check.expect(0 < channel <= CHANNEL_MAX, "outline", "channel west of %s is %.3f um" % (name, channel))
    check.expect(abs(boxes[0][0] - port_box[0]) < 0.01 and abs(boxes[3][2] - port_box[2]) < 0.01, "partitions",
                 "memory port does not span the slice row")

    def lane_north(name, point, actual):
        lane = int(re.match(r"rf_(?:wr|rd)(\d)", name).group(1))
        return actual == "north" and boxes[lane][0] <= point[0] <= boxes[lane][2]

    def corner(name, point, actual):
        if actual == "south":
            return point[0] - die[0] <= column
        return actual == "west" and point[1] - die[1] <= column

    rules = [
        (r"clk|axi_aclk", corner),
        (r"rf_(wr|rd)\d_.*", lane_north),
        (r"l2_.*", on_side("south")),
        (r"(uop_|axi_|scan_|rst_n).*", on_side("west")),
    ]
    check_pins(check, placed, rules, target["top_layer"])
    return [bbox(component, masters) for component in placed["components"].values()
            if masters[component["master"]]["class"] == "BLOCK"]


def check_chains(check, level, placed, masters, target):
    pin_net, drivers, loads = build_connectivity(placed, masters)
    scan_flops = {name for name, component in placed["components"].items()
                  if component["master"].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, component in placed["components"].items()
                   if component["master"].startswith("SDFH") and name.startswith("spare_")}
    plain_flops = [name for name, component in placed["components"].items()
                   if re.match(r"(DFF|DHL|DLL)", component["master"])]
    check.expect(not plain_flops, "chains", "%d flops without scan, such as %s"
                 % (len(plain_flops), plain_flops[:3]))
    def reach_nets(net):
        """A net and those behind buffers and inverters that it drives."""
        nets, pending = set(), [net]
        while pending:
            current = pending.pop()
            if current is None or current in nets:
                continue
            nets.add(current)
            for instance, pin in loads.get(current, []):
                if instance != "PIN" and re.match(r"(BUF|INV|HB)", placed["components"][instance]["master"]):
                    pending.append(pin_net.get((instance, "Y")))
        return nets

    def reach(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        flops, ports, pending, visited = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and instance in scan_flops:
                    flops.append(instance)
                elif re.match(r"(BUF|INV|HB)", placed["components"][instance]["master"]):
                    pending.append(pin_net.get((instance, "Y")))
        return flops, ports

    lengths = []
    seen = set()
    for scan_in, scan_out, domain in target["chains"]:
        net = pin_net.get(("PIN", scan_in))
        length = 0
        end = None
        while net is not None:
            following, outputs = reach(net)
            if scan_out in outputs:
                end = scan_out
            if len(following) != 1:
                check.expect(not following, "chains", "%s forks after %d flops" % (scan_in, length))
                break
            flop = following[0]
            if not check.expect(flop not in seen, "chains", "%s reaches %s twice" % (scan_in, flop)):
                break
            seen.add(flop)
            length += 1
            source = clock_source(placed, masters, pin_net, drivers, flop)
            check.expect(source == domain, "chains", "%s on %s is clocked by %s" % (flop, scan_in, source))
            net = pin_net.get((flop, "QN"))
        check.expect(end == scan_out, "chains", "%s does not reach %s" % (scan_in, scan_out))
        check.expect(length > 0, "chains", "%s holds no flops" % scan_in)
        print("chain %s -> %s (%s): %d flops" % (scan_in, scan_out, domain, length))
        lengths.append(length)
    check.expect(not spare_flops & seen, "chains", "spare flops on chains, such as %s"
                 % sorted(spare_flops & seen)[:3])
    missing = scan_flops - seen
    check.expect(not missing, "chains", "%d scan flops on no chain, such as %s"
                 % (len(missing), sorted(missing)[:3]))
    domains = {}
    for (_, _, domain), length in zip(target["chains"], lengths):
        domains.setdefault(domain, []).append(length)
    for domain, counts in domains.items():
        check.expect(max(counts) - min(counts) <= 1, "chains", "chains on %s differ in length: %s" % (domain, counts))
    for instance, offset in target.get("partition_chains", {}).items():
        for k in range(2):
            for port, pin in (("scan_in[%d]" % (offset + k), "scan_in[%d]" % k),
                              ("scan_out[%d]" % (offset + k), "scan_out[%d]" % k)):
                if port.startswith("scan_in"):
                    joined = pin_net.get((instance, pin)) in reach_nets(pin_net.get(("PIN", port)))
                else:
                    joined = pin_net.get(("PIN", port)) in reach_nets(pin_net.get((instance, pin)))
                check.expect(joined, "chains", "%s is not joined to %s/%s" % (port, instance, pin))


def check_partition_views(check, partitions, masters):
    for partition in partitions:
        layers = {layer for layer in masters.get(partition, {}).get("layers", set()) if layer in LAYERS}
        above = [layer for layer in layers if layer_index(layer) > layer_index("M6")]
        check.expect(not above, "layers", "%s abstract uses %s" % (partition, " ".join(sorted(above))))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--placed", help="placed DEF (default BUILD/LEVEL/placed.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default BUILD/LEVEL/floorplan.def)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    level = args.level
    target = TARGETS[level]
    placed_path = args.placed or os.path.join(args.build, level, "placed.def")
    floorplan_path = args.floorplan or os.path.join(args.build, level, "floorplan.def")

    check = Check()
    settings = read_settings(level, args.build, args.platform)
    masters = {}
    for flavour in ("R", "L", "SL"):
        read_lef(os.path.join(args.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour), masters)
    for path in tcl_list(settings.get("macro_lefs", "")):
        if check.expect(os.path.exists(path), "views", "missing %s" % path):
            read_lef(path, masters)
    for path in (placed_path, floorplan_path):
        if not check.expect(os.path.exists(path), "views", "missing %s" % path):
            report(check)
    placed = read_def(placed_path)
    print("%s: %s, %d components, %d pins" % (level, placed_path, len(placed["components"]), len(placed["pins"])))
    unknown = {component["master"] for component in placed["components"].values()} - set(masters)
    if not check.expect(not unknown, "views", "no LEF for %s" % " ".join(sorted(unknown))):
        report(check)

    check_settings(check, level, settings, target)
    if level == "segment_lsu":
        check_top(check, settings, placed, masters, target)
        check_keepouts(check, placed, masters, float(settings["macro_halo"]))
        check_partition_views(check, ["lane_slice", "memory_port"], masters)
    else:
        check_partition_outline(check, level, settings, placed, read_def(floorplan_path), masters, target)
        check_keepouts(check, placed, masters, float(settings["macro_halo"]))
        if level == "lane_slice":
            check_slice(check, settings, placed, masters)
        else:
            check_port(check, settings, placed, masters)
    check_chains(check, level, placed, masters, target)
    report(check)


def report(check):
    for failure in check.failures:
        print("FAIL " + failure)
    print("floorplan check: %s" % ("FAIL" if check.failures else "PASS"))
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
