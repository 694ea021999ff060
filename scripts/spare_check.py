#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from scan_shift import read_netlists

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef")
MACROS = {"fakeregfile_64x64", "lane_slice", "memory_port"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
REACH = 25.0                 # um
SHARE = (1.5, 3.0)           # percent of the level's standard cells
SHOWN = 3                    # examples on a failing line


class Unreadable(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % shown_path(path))
    return open(path)


def shown_path(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def examples(texts):
    texts = list(texts)
    return ", ".join(texts[:SHOWN]) + (" and %d more" % (len(texts) - SHOWN) if len(texts) > SHOWN else "")


# PLAN
def read_table(path, columns):
    with opened(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    rows = [row for row in rows if row and not row[0].startswith("#")]
    if not rows or rows[0] != columns:
        raise Unreadable("%s: header is not %s" % (shown_path(path), " ".join(columns)))
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Unreadable("%s: row %d has %d columns, not %d" % (shown_path(path), number, len(row), len(columns)))
    if len(rows) < 2:
        raise Unreadable("%s: no rows" % shown_path(path))
    return rows[1:]


def read_kinds(path):
    kinds = {}
    for kind, master in read_table(path, ["kind", "master"]):
        if kind in kinds:
            raise Unreadable("%s: kind %s twice" % (shown_path(path), kind))
        kinds[kind] = master
    if "tie" not in kinds:
        raise Unreadable("%s: no tie kind" % shown_path(path))
    return kinds


# Groups in file order: region by region, each region row by row from the
# south and each row from the west.
def read_groups(path):
    groups = []
    for row in read_table(path, ["region", "x0", "y0", "x1", "y1", "columns", "rows"]):
        try:
            x0, y0, x1, y1 = (float(value) for value in row[1:5])
            columns, rows = int(row[5]), int(row[6])
        except ValueError:
            raise Unreadable("%s: region %s has a field that is not a number" % (shown_path(path), row[0]))
        if x1 <= x0 or y1 <= y0 or columns < 1 or rows < 1:
            raise Unreadable("%s: region %s is empty" % (shown_path(path), row[0]))
        for j in range(rows):
            for i in range(columns):
                groups.append({"region": row[0], "column": i, "row": j,
                               "centre": (x0 + (i + 0.5) * (x1 - x0) / columns, y0 + (j + 0.5) * (y1 - y0) / rows)})
    return groups


# ECO PLAN
# Each pin that a metal-only change moves, with the net it lies on afterwards
def read_eco(path):
    pins = {}
    for instance, pin, net, role in read_table(path, ["instance", "pin", "net", "role"]):
        if not instance or not pin or not net:
            raise Unreadable("%s: a row of %s lacks its instance, pin or net" % (shown_path(path), instance or "-"))
        if pins.get((instance, pin), net) != net:
            raise Unreadable("%s: %s %s on both %s and %s"
                             % (shown_path(path), instance, pin, pins[(instance, pin)], net))
        pins[(instance, pin)] = net
    return pins


# LEF
# Size and signal pins of every kit cell
def read_cells():
    cells = {}
    for name in KIT_LEFS:
        master = pin = None
        with opened(os.path.join(PLATFORM, "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "pins": {}}
                    cells[words[1]] = master
                elif words[0] == "SIZE" and master is not None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master is not None:
                    pin = {"direction": None, "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and master is not None:
                    if words[1] in master["pins"]:
                        pin = None
    for master in cells.values():
        master["pins"] = {name: pin for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not cells:
        raise Unreadable("no cells in the kit's LEFs")
    return cells


def inputs_of(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "INPUT")


def outputs_of(cell):
    return sorted(name for name, pin in cell["pins"].items() if pin["direction"] in ("OUTPUT", "INOUT"))


# DEF
# Components in the form that OpenROAD writes, then in any other
ONE_LINE = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) $")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ (?!PLACED|FIXED|COVER)\w+(?: [^+]+)?)*"
                       r" \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)(?: \+ \w+(?: [^+]+)?)*$")


def read_layout(path):
    with opened(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^\s*COMPONENTS (\d+) ;", text, re.M)
    end = text.find("END COMPONENTS", start.end()) if start else -1
    if not units or end < 0:
        raise Unreadable("%s: no %s" % (shown_path(path), "UNITS" if not units else "COMPONENTS section"))
    units = float(units.group(1))
    components = {}
    statements = text[start.end():end].split(";")
    if statements[-1].strip():
        statements[-1] += ";"
    for statement in statements[:-1]:
        match = ONE_LINE.match(statement) or COMPONENT.match(" ".join(statement.split()))
        if not match:
            line = text.count("\n", 0, text.find(statement, start.end())) + 2
            raise Unreadable("%s line %d: component not understood: %s"
                             % (shown_path(path), line, " ".join(statement.split())[:100]))
        name, master, status, x, y, orientation = match.groups()
        name = unescape(name)
        if name in components:
            raise Unreadable("%s: component %s twice" % (shown_path(path), name))
        components[name] = (master, int(x) / units, int(y) / units, orientation, status)
    if len(components) != int(start.group(1)):
        raise Unreadable("%s: %d components read, %s declared" % (shown_path(path), len(components), start.group(1)))

    # Clock nets, from the statement that each USE CLOCK closes
    clock_nets = set()
    nets = text.find("\nNETS ", end)
    if nets > 0:
        last = text.find("\nEND NETS", nets)
        for use in re.compile(r"\+ USE CLOCK\b").finditer(text, nets, last if last > 0 else len(text)):
            words = text[text.rfind(";", 0, use.start()) + 1:use.start()].split()
            if len(words) > 1 and words[0] == "-":
                clock_nets.add(unescape(words[1]))
    return {"units": units, "components": components, "clock_nets": clock_nets}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def box(cell, x, y, orientation):
    width, height = cell["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# NETLIST
# Pins of every instance, and what each net of interest connects to
class Netlist:
    def __init__(self, path, level):
        try:
            modules = read_netlists([path])
        except OSError as error:
            raise Unreadable("%s: %s" % (shown_path(path), error.strerror))
        except (ValueError, IndexError, KeyError) as error:
            raise Unreadable("%s not understood (%s)" % (shown_path(path), error))
        if level not in modules:
            raise Unreadable("no module %s in %s" % (level, shown_path(path)))
        module = modules[level]
        self.module = module
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[plain(name)] = (cell, pins)
        if not self.instances:
            raise Unreadable("no instances in module %s of %s" % (level, shown_path(path)))
        self.connections = {}

    def index(self, instances):
        connections = {plain(bit): [] for name in instances if name in self.instances
                       for bits in self.instances[name][1].values() for bit in bits}
        self.connections = connections
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if plain(bit) in connections:
                        connections[plain(bit)].append((name, pin))
        for name, direction, bits in self.module.ports:
            for bit in bits:
                if plain(bit) in connections:
                    connections[plain(bit)].append(("port", name))
        for left, right in self.module.assigns:
            for bit in left + right:
                if plain(bit) in connections:
                    connections[plain(bit)].append(("assign", bit))

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        return plain(bits[0]) if bits else None


def plain(name):
    return name[1:] if name.startswith("\\") else name


# SPARES
class Spares:
    def __init__(self, level, kinds, groups, layout, netlist, cells):
        self.level = level
        self.kinds = kinds
        self.groups = groups
        self.layout = layout
        self.netlist = netlist
        self.cells = cells
        pattern = re.compile(r"spare_%s_g(\d\d+)_(\w+)$" % re.escape(level))
        names = {name for name in layout["components"] if name.startswith("spare_")}
        names |= {name for name in netlist.instances if name.startswith("spare_")}
        self.planned = {}
        self.unplanned = []
        for name in sorted(names):
            match = pattern.match(name)
            index = int(match.group(1)) if match else None
            if match and match.group(1) == "%02d" % index and index < len(groups) and match.group(2) in kinds:
                self.planned[name] = (index, match.group(2))
            else:
                self.unplanned.append(name)
        self.eco = {}
        self.eco_path = None
        self.used = set()
        self.note = ""

    def use(self, eco, path):
        self.eco = eco
        self.eco_path = path
        self.used = {instance for instance, pin in self.eco if instance in self.planned}
        self.note = ", not in the ECO plan"

    # Spares left for a later change; a group's tie cell stays with its free inputs
    def free_cells(self):
        return [(index, kind) for name, (index, kind) in self.planned.items()
                if kind != "tie" and name not in self.used]

    def touched(self):
        return sorted({self.planned[name][0] for name in self.used})

    def besides(self):
        if self.eco_path is None:
            return ""
        return ", the %d used spare%s aside" % (len(self.used), "" if len(self.used) == 1 else "s")

    def name(self, index, kind):
        return "spare_%s_g%02d_%s" % (self.level, index, kind)

    def tie_net(self, index):
        return "spare_%s_g%02d_low" % (self.level, index)

    def group_name(self, index):
        return "g%02d" % index

    def cell(self, name):
        instance = self.netlist.instances.get(name)
        return self.cells.get(instance[0]) if instance else None

    # Spares in the netlist with a kit master, for the pin checks
    def connected(self):
        for name, (index, kind) in sorted(self.planned.items()):
            if self.cell(name):
                yield name, index, kind, self.cell(name)

    def free(self):
        for name, index, kind, cell in self.connected():
            if name not in self.used:
                yield name, index, kind, cell

    # Loads on an output, besides a tie cell's own group and the pins that
    # the ECO plan puts on its tie net
    def loads(self, name, index, kind, pin):
        net = self.netlist.net(name, pin)
        expected = {(name, pin)}
        if kind == "tie":
            for other in (self.name(index, other) for other in self.kinds if other != "tie"):
                if self.cell(other):
                    expected |= {(other, input) for input in inputs_of(self.cell(other))}
            expected |= {key for key, planned in self.eco.items() if planned == net}
        return net, [load for load in self.netlist.connections.get(net, []) if load not in expected]

    def placed(self, index):
        boxes = []
        for kind in self.kinds:
            name = self.name(index, kind)
            if name in self.layout["components"]:
                master, x, y, orientation, status = self.layout["components"][name]
                if master in self.cells:
                    boxes.append(box(self.cells[master], x, y, orientation))
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# ITEMS
def group_items(item, spares):
    components = spares.layout["components"]
    instances = spares.netlist.instances
    complete = 0
    problems = []
    for index in range(len(spares.groups)):
        group = spares.group_name(index)
        names = {kind: spares.name(index, kind) for kind in spares.kinds}
        if not any(name in components or name in instances for name in names.values()):
            problems.append("%s missing" % group)
            continue
        before = len(problems)
        lacking = [kind for kind, name in names.items() if name not in components and name not in instances]
        if lacking:
            problems.append("%s lacks %s" % (group, " ".join(lacking)))
        for kind, name in names.items():
            master = spares.kinds[kind]
            if (name in components) != (name in instances):
                problems.append("%s %s only in the %s" % (group, kind, "DEF" if name in components else "netlist"))
            found = {source[name][0] for source in (components, instances) if name in source} - {master}
            if found:
                problems.append("%s %s is %s, not %s" % (group, kind, "/".join(sorted(found)), master))
        complete += len(problems) == before
    item(not problems and complete > 0, "groups: %d of %d planned groups complete, %d kinds each with their masters%s"
         % (complete, len(spares.groups), len(spares.kinds), "; " + examples(problems) if problems else ""))
    item(not spares.unplanned, "names: %d spare_* instances outside the plan%s"
         % (len(spares.unplanned), ", such as " + examples(spares.unplanned) if spares.unplanned else ""))


def tie_items(item, spares):
    netlist = spares.netlist
    checked = 0
    loose = []
    for name, index, kind, cell in spares.free():
        if kind == "tie":
            continue
        for pin in inputs_of(cell):
            checked += 1
            net = netlist.net(name, pin)
            if net is None:
                loose.append("%s %s floating%s" % (name, pin, spares.note))
            elif net != spares.tie_net(index):
                loose.append("%s %s on %s%s" % (name, pin, net, spares.note))
    undriven = []
    for index in range(len(spares.groups)):
        tie = spares.name(index, "tie")
        if spares.cell(tie):
            if [netlist.net(tie, pin) for pin in outputs_of(spares.cell(tie))] != [spares.tie_net(index)]:
                undriven.append("%s not driven by %s" % (spares.tie_net(index), tie))
    problems = loose + undriven
    item(not problems and checked > 0, "ties: %d of %d spare inputs on their group's tie net%s%s"
         % (checked - len(loose), checked, spares.besides(), "; " + examples(problems) if problems else ""))


def load_items(item, spares):
    netlist = spares.netlist
    outputs = ties = 0
    problems = []
    for name, index, kind, cell in spares.free():
        for pin in outputs_of(cell):
            net, loads = spares.loads(name, index, kind, pin)
            if loads:
                problems.append("%s %s drives %s (%s)%s" % (name, pin, net, examples(" ".join(load) for load in loads),
                                                            spares.note))
            elif kind == "tie":
                ties += 1
            else:
                outputs += 1
    item(not problems and outputs + ties > 0, "loads: %d spare outputs unloaded, %d tie outputs on their own group only%s%s"
         % (outputs, ties, spares.besides(), "; " + examples(problems) if problems else ""))


def fixed_item(item, spares):
    components = spares.layout["components"]
    placed = [name for name in spares.planned if name in components]
    loose = ["%s %s" % (name, components[name][4]) for name in sorted(placed) if components[name][4] != "FIXED"]
    item(not loose and len(placed) > 0, "fixed: %d of %d spares FIXED in the DEF%s"
         % (len(placed) - len(loose), len(placed), "; " + examples(loose) if loose else ""))


def scan_item(item, spares, chains):
    netlist = spares.netlist
    reported = set()
    if chains:
        try:
            with opened(chains) as handle:
                reported = {unescape(word) for word in handle.read().split()}
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            item(False, "scan: chain report unreadable: %s" % error)
            return
    flops = []
    problems = []
    for name, index, kind, cell in spares.free():
        if "SI" not in cell["pins"]:
            continue
        flops.append(name)
        for pin in ("SI", "SE"):
            if netlist.net(name, pin) != spares.tie_net(index):
                problems.append((name, "%s %s on %s%s" % (name, pin, netlist.net(name, pin) or "nothing", spares.note)))
        for pin in outputs_of(cell):
            net = netlist.net(name, pin)
            if net and any(load != (name, pin) for load in netlist.connections[net]):
                problems.append((name, "%s %s drives %s%s" % (name, pin, net, spares.note)))
        if name in reported:
            problems.append((name, "%s in %s%s" % (name, shown_path(chains), spares.note)))
    chained = {name for name, text in problems}
    item(not problems and len(flops) > 0, "scan: %d of %d spare flops off the scan chains, SI and SE tied, QN unloaded%s%s%s"
         % (len(flops) - len(chained), len(flops), ", not in %s" % shown_path(chains) if chains else "",
            spares.besides(), "; " + examples(text for name, text in problems) if problems else ""))


def clock_item(item, spares):
    netlist = spares.netlist
    clock_nets = spares.layout["clock_nets"]
    pins = 0
    loose = []
    clocked = []
    for name, index, kind, cell in spares.free():
        for pin, details in cell["pins"].items():
            net = netlist.net(name, pin)
            if details["use"] == "CLOCK":
                pins += 1
                if net != spares.tie_net(index):
                    loose.append("%s %s on %s%s%s" % (name, pin, net or "nothing",
                                                      ", a clock net" if net in clock_nets else "", spares.note))
            elif net in clock_nets:
                clocked.append("%s %s on clock net %s%s" % (name, pin, net, spares.note))
    problems = loose + clocked
    item(not problems and pins > 0, "clock: %d of %d spare clock pins on their tie nets, %d other spare pins on clock nets%s%s"
         % (pins - len(loose), pins, len(clocked), spares.besides(), "; " + examples(problems) if problems else ""))


# ECO
def eco_item(item, spares):
    netlist = spares.netlist
    wrong = []
    for (instance, pin), net in spares.eco.items():
        master = netlist.instances.get(instance, (None,))[0]
        if master is None:
            wrong.append((instance, "%s missing" % instance))
        elif instance.startswith("spare_") and instance not in spares.planned:
            wrong.append((instance, "%s is no spare of the grid" % instance))
        elif master in spares.cells and pin not in spares.cells[master]["pins"]:
            wrong.append((instance, "%s (%s) has no pin %s" % (instance, master, pin)))
        elif netlist.net(instance, pin) != net:
            found = netlist.net(instance, pin) or "nothing"
            wrong.append((instance, "%s %s on %s, not %s" % (instance, pin, found, net)))

    # A used spare that the change has not reached is named once
    idle = {name for name, index, kind, cell in spares.connected() if name in spares.used
            and all(netlist.net(name, pin) == spares.tie_net(index) for pin in inputs_of(cell))
            and not any(spares.loads(name, index, kind, pin)[1] for pin in outputs_of(cell))}
    shown = []
    for instance, text in wrong:
        if instance not in idle:
            shown.append(text)
        elif "%s still tied off as a free spare" % instance not in shown:
            shown.append("%s still tied off as a free spare" % instance)
    on_spares = sum(instance in spares.used for instance, pin in spares.eco)
    item(not wrong, "eco: %d of %d pins of %s on their planned nets, %d of the pins on %d used spares%s"
         % (len(spares.eco) - len(wrong), len(spares.eco), shown_path(spares.eco_path), on_spares, len(spares.used),
            "; " + examples(shown) if shown else ""))


# A used spare keeps the pins that the plan does not name tied or open. Any
# other spare with an input on a net or a load is in use outside the plan.
def used_item(item, spares):
    netlist = spares.netlist
    problems = []
    unnamed = 0
    for name, index, kind, cell in spares.connected():
        used = name in spares.used
        named = {pin for instance, pin in spares.eco if instance == name}
        uses = []
        for pin in inputs_of(cell):
            net = netlist.net(name, pin)
            if pin in named or net == spares.tie_net(index) or (net is None and not used):
                continue
            uses.append("%s %s" % (pin, "on " + net if net else "floating"))
        for pin in outputs_of(cell):
            net, loads = spares.loads(name, index, kind, pin)
            if pin not in named and loads:
                uses.append("%s drives %s" % (pin, net))
        if uses and used:
            problems.append("%s %s, pins that the plan leaves tied or open" % (name, examples(uses)))
        elif uses:
            unnamed += 1
            problems.append("%s in use but not in %s (%s)" % (name, shown_path(spares.eco_path), examples(uses)))
    item(not problems, "used: %d spares named by the ECO plan with their other pins tied or open, "
         "%d other spares in use%s" % (len(spares.used), unnamed, "; " + examples(problems) if problems else ""))


# A metal-only change keeps every spare's master, place and status.
def base_item(item, spares, base, base_path):
    if base is None:
        item(False, "base: no DEF of the release before the ECO to compare the spares with")
        return
    before = {name: value for name, value in base["components"].items() if name.startswith("spare_")}
    after = {name: value for name, value in spares.layout["components"].items() if name.startswith("spare_")}
    fields = ("master", "x", "y", "orientation", "status")
    changed = {}
    for name in sorted(before.keys() | after.keys()):
        if name not in after:
            changed[name] = "%s not in the DEF" % name
        elif name not in before:
            changed[name] = "%s added" % name
        else:
            differences = [field for field, old, new in zip(fields, before[name], after[name]) if old != new]
            if differences:
                changed[name] = "%s %s changed" % (name, "/".join(differences))
    kept = {name for name in before if name not in changed}
    item(not changed and len(kept) > 0, "base: %d of %d spares keep the master, place and status of %s, "
         "%d of %d used spares among them%s"
         % (len(kept), len(before), shown_path(base_path), len(spares.used & kept), len(spares.used),
            "; " + examples(changed.values()) if changed else ""))


def capacity_item(item, spares):
    free = spares.free_cells()
    total = sum(kind != "tie" for index, kind in spares.planned.values())
    touched = " ".join(spares.group_name(index) for index in spares.touched()) or "no group"
    item(len(free) > 0, "capacity: %d of %d spares free, tie cells aside, %d used in %s"
         % (len(free), total, len(spares.used), touched))


def standard_cells(spares):
    for name, (master, x, y, orientation, status) in spares.layout["components"].items():
        if master in spares.cells and not PHYSICAL.match(master):
            yield name, master, box(spares.cells[master], x, y, orientation)


def reach_item(item, spares, reach, skip_rows):
    boxes = [(spares.group_name(index), spares.placed(index)) for index in range(len(spares.groups))]
    boxes = [(group, placed) for group, placed in boxes if placed]
    if not boxes:
        item(False, "reach: no spare group placed")
        return
    worst = None
    measured = skipped = 0
    for name, master, (x0, y0, x1, y1) in standard_cells(spares):
        if name.startswith("spare_"):
            continue
        x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        if any(low <= y <= high for low, high in skip_rows):
            skipped += 1
            continue
        measured += 1
        nearest = None
        for group, (gx0, gy0, gx1, gy1) in boxes:
            distance = max(gx0 - x, 0.0, x - gx1) + max(gy0 - y, 0.0, y - gy1)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, group)
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], nearest[1], name, master, x, y)
    if worst is None:
        item(False, "reach: no standard cell to measure")
        return
    distance, group, name, master, x, y = worst
    item(distance <= reach, "reach: %d cells, farthest %s (%s) at (%.3f, %.3f) is %.3f um from %s (at most %g um)%s"
         % (measured, name, master, x, y, distance, group, reach,
            "; %d cells in the edge rows left out" % skipped if skip_rows else ""))


def share_item(item, spares, low, high):
    cells = list(standard_cells(spares))
    count = sum(name.startswith("spare_") for name, master, placed in cells)
    if not cells:
        item(False, "share: no standard cells in the DEF")
        return
    share = 100.0 * count / len(cells)
    item(low <= share <= high, "share: %d spares of %d standard cells, %.2f %% (%g to %g %%)"
         % (count, len(cells), share, low, high))


# REPORT
def table(spares):
    eco = spares.eco_path is not None
    free = spares.free_cells()
    print("Spares of %s: %d cells in %d planned groups" % (spares.level, len(spares.planned), len(spares.groups)))
    print()
    print("%-8s %-22s %6s %8s" % ("kind", "master", "cells", "planned")
          + (" %5s %5s" % ("used", "free") if eco else ""))
    for kind, master in spares.kinds.items():
        cells = sum(1 for index, found in spares.planned.values() if found == kind)
        line = "%-8s %-22s %6d %8d" % (kind, master, cells, len(spares.groups))
        if eco:
            used = sum(spares.planned[name][1] == kind for name in spares.used)
            line += " %5d %5s" % (used, "-" if kind == "tie" else sum(found == kind for index, found in free))
        print(line)
    print()
    print("%-5s %-10s %-18s %-40s %5s %5s" % ("group", "region", "centre (um)", "placed box (um)", "cells", "fixed")
          + (" %5s %5s" % ("used", "free") if eco else ""))
    for index, group in enumerate(spares.groups):
        names = [spares.name(index, kind) for kind in spares.kinds]
        found = [spares.layout["components"][name] for name in names if name in spares.layout["components"]]
        placed = spares.placed(index)
        line = "%-5s %-10s %-18s %-40s %5d %5d" % (
            spares.group_name(index), group["region"], "(%.3f, %.3f)" % group["centre"],
            "(%.3f, %.3f) (%.3f, %.3f)" % placed if placed else "-", len(found),
            sum(status == "FIXED" for master, x, y, orientation, status in found))
        if eco:
            line += " %5d %5d" % (sum(spares.planned[name][0] == index for name in spares.used),
                                  sum(found == index for found, kind in free))
        print(line)
    print()
    if not eco:
        return

    # Used spares and their pins after the change
    print("Used spares of %s" % shown_path(spares.eco_path))
    print()
    for name in sorted(spares.used, key=lambda name: (spares.planned[name][0], name)):
        pins = ["%s %s" % (pin, net) for (instance, pin), net in spares.eco.items() if instance == name]
        print("%-36s %s" % (name, ", ".join(pins)))
    print()
    touched = " ".join(spares.group_name(index) for index in spares.touched())
    print("Groups that the ECO touched: %s" % (touched or "none"))
    print()


def write_list(path, spares):
    eco = spares.eco_path is not None
    order = list(spares.kinds)
    rows = []
    for name, (master, x, y, orientation, status) in spares.layout["components"].items():
        if name.startswith("spare_"):
            index, kind = spares.planned.get(name, (len(spares.groups), "-"))
            row = (name, kind, spares.group_name(index) if name in spares.planned else "-", master,
                   "%.3f" % x, "%.3f" % y, orientation)
            if eco:
                row += ("used" if name in spares.used else "free",)
            rows.append(((index, order.index(kind) if kind in order else len(order), name), row))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("name\tkind\tgroup\tmaster\tx\ty\torientation" + ("\tuse" if eco else "") + "\n")
        for key, row in sorted(rows):
            handle.write("\t".join(row) + "\n")


def skip_ranges(text):
    ranges = []
    for part in text.split(","):
        low, _, high = part.partition(":")
        ranges.append((float(low), float(high)))
    return ranges


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level against their plan.")
    parser.add_argument("level")
    parser.add_argument("--plan", help="groups (default flow/spares/LEVEL.tsv)")
    parser.add_argument("--kinds", default=os.path.join(ROOT, "flow", "spares", "kinds.tsv"),
                        help="cells of every group")
    parser.add_argument("--def", dest="layout", help="final layout (default build/LEVEL/final/LEVEL.def)")
    parser.add_argument("--netlist", help="final netlist (default build/LEVEL/final/LEVEL.v)")
    parser.add_argument("--chains", help="chain report that no spare flop may appear in")
    parser.add_argument("--eco", help="ECO plan: instance, pin, net and role of every pin that the change moves")
    parser.add_argument("--base", help="DEF that the ECO started from, whose spares keep master, place and status")
    parser.add_argument("--list", help="spare list to write, one cell a row")
    parser.add_argument("--reach", type=float, default=REACH, help="um from any cell to the nearest group")
    parser.add_argument("--min-share", type=float, default=SHARE[0], help="percent")
    parser.add_argument("--max-share", type=float, default=SHARE[1], help="percent")
    parser.add_argument("--skip-rows", type=skip_ranges, default=[], metavar="Y0:Y1[,Y0:Y1]",
                        help="rows of cells left out of the reach, in um")
    arguments = parser.parse_args()
    level = arguments.level
    plan = arguments.plan or os.path.join(ROOT, "flow", "spares", level + ".tsv")
    layout_path = arguments.layout or os.path.join(ROOT, "build", level, "final", level + ".def")
    netlist_path = arguments.netlist or os.path.join(ROOT, "build", level, "final", level + ".v")
    failed = False

    def item(passed, text):
        nonlocal failed
        failed |= not passed
        print("%s spares %s %s" % ("PASS" if passed else "FAIL", level, text))

    # INPUTS
    try:
        kinds = read_kinds(arguments.kinds)
        groups = read_groups(plan)
        cells = read_cells()
        unknown = sorted(set(kinds.values()) - set(cells))
        if unknown:
            raise Unreadable("%s: masters not in the kit: %s" % (shown_path(arguments.kinds), " ".join(unknown)))
        layout = read_layout(layout_path)
        unknown = sorted({master for master, x, y, orientation, status in layout["components"].values()}
                         - set(cells) - MACROS)
        if unknown:
            raise Unreadable("%s: masters neither kit cells nor macros: %s"
                             % (shown_path(layout_path), examples(unknown)))
        netlist = Netlist(netlist_path, level)
        eco = read_eco(arguments.eco) if arguments.eco else None
        base = read_layout(arguments.base) if arguments.base else None
    except (Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
        item(False, "inputs: %s" % error)
        return 1
    spares = Spares(level, kinds, groups, layout, netlist, cells)
    if eco is not None:
        spares.use(eco, arguments.eco)
    netlist.index(spares.planned)

    # LIST
    table(spares)
    count = sum(1 for name in layout["components"] if name.startswith("spare_"))
    if arguments.list:
        try:
            write_list(arguments.list, spares)
        except OSError as error:
            item(False, "list: %s" % error)
            count = None
    if count is not None:
        item(count > 0, "list: %d spares in the DEF%s" % (count, ", written to %s" % shown_path(arguments.list)
                                                          if arguments.list else ""))

    # PLAN
    group_items(item, spares)

    # ECO
    if eco is not None:
        eco_item(item, spares)
        used_item(item, spares)
        capacity_item(item, spares)
    if eco is not None or base is not None:
        base_item(item, spares, base, arguments.base)

    # CONNECTIONS
    tie_items(item, spares)
    load_items(item, spares)
    fixed_item(item, spares)
    scan_item(item, spares, arguments.chains)
    clock_item(item, spares)

    # PLACEMENT
    reach_item(item, spares, arguments.reach, arguments.skip_rows)
    share_item(item, spares, arguments.min_share, arguments.max_share)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
