"""Plan of a functional ECO, from the frozen and the patched synthesis.

The registers whose next state the patch changes are named by pattern, and
registers that only the patched netlist has are added to them. The plan
counts the gates and nets of their logic cones, down to registers, ports
and block pins, in both netlists, and scales them by the frozen top's own
growth from synthesis to its routed layout (repair, buffers and the clock
tree). The scaled counts bound the cells that the ECO adds and the nets
that it reroutes.
"""

import argparse
import fnmatch
import math
import re

INSTANCE = re.compile(r"^ {1,2}(\w+) (\\\S+ |\S+)\s*\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^)]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF)")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Cells with their pins, and the gate output that drives each net."""
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {}
        for pin, value in PIN.findall(body):
            value = value.strip()
            if value.startswith("{"):
                bits = [plain(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = plain(value)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    return cells, driver


def cone(cells, driver, net, found):
    """Gates in front of a net, down to registers, ports and block pins."""
    stack = [net]
    while stack:
        name = driver.get(stack.pop())
        if name is None or name in found:
            continue
        master, pins = cells[name]
        if REGISTER.match(master):
            continue
        found.add(name)
        stack.extend(value for pin, value in pins.items() if pin not in OUTPUT_PINS)


def registers(cells):
    return {name for name, (master, _) in cells.items() if REGISTER.match(master)}


def cones(cells, driver, names):
    gates = set()
    for name in names:
        net = cells[name][1].get("D")
        if net:
            cone(cells, driver, net, gates)
    nets = set()
    for name in gates | set(names):
        nets.update(cells[name][1].values())
    return gates, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen level")
    parser.add_argument("--changed", nargs="+", required=True, help="patterns of registers that the patch changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frozen, frozen_driver = read_netlist(args.frozen)
    patched, patched_driver = read_netlist(args.patched)
    routed, _ = read_netlist(args.routed)

    def changed(names):
        return {name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)}

    # A register widened from one bit keeps its frozen name on bit 0.
    widened = {name for name in registers(patched) - registers(frozen)
               if re.sub(r"\[0\](\$\w+)$", r"\1", name) in registers(frozen)}
    added = sorted(registers(patched) - registers(frozen) - widened)
    new_side = changed(registers(patched)) | set(added)
    old_side = changed(registers(frozen))
    new_gates, new_nets = cones(patched, patched_driver, new_side)
    old_gates, old_nets = cones(frozen, frozen_driver, old_side)

    # GROWTH OF THE FROZEN TOP
    # Logic cells and nets of the routed layout over those of its synthesis.
    routed_cells = [name for name, (master, _) in routed.items()
                    if master.endswith(("_R", "_L", "_SL")) and not NOT_LOGIC.match(master)]
    synth_cells = [name for name, (master, _) in frozen.items() if master.endswith(("_R", "_L", "_SL"))]
    routed_nets = {net for _, pins in routed.values() for net in pins.values()}
    synth_nets = {net for _, pins in frozen.values() for net in pins.values()}
    cell_growth = len(routed_cells) / len(synth_cells)
    net_growth = len(routed_nets) / len(synth_nets)

    cells_added = math.ceil((len(new_gates) + len(added)) * cell_growth)
    nets_rerouted = math.ceil((len(new_nets) + len(old_nets)) * net_growth)

    figures = [
        ("registers_changed", len(old_side), "registers of the frozen synthesis that the patch changes"),
        ("registers_added", len(added), "registers that only the patched synthesis has"),
        ("cone_gates_patched", len(new_gates), "gates in front of the changed and added registers, patched"),
        ("cone_gates_frozen", len(old_gates), "gates in front of the changed registers, frozen"),
        ("cone_nets_patched", len(new_nets), "nets on those gates and registers, patched"),
        ("cone_nets_frozen", len(old_nets), "nets on those gates and registers, frozen"),
        ("cell_growth", f"{cell_growth:.3f}", f"routed logic cells {len(routed_cells)} over synthesized {len(synth_cells)}"),
        ("net_growth", f"{net_growth:.3f}", f"routed nets {len(routed_nets)} over synthesized {len(synth_nets)}"),
        ("cells_added", cells_added, "(cone_gates_patched + registers_added) x cell_growth"),
        ("nets_rerouted", nets_rerouted, "(cone_nets_patched + cone_nets_frozen) x net_growth"),
    ]
    with open(args.out, "w") as handle:
        for name, value, meaning in figures:
            handle.write(f"{name}\t{value}\t{meaning}\n")
        for name in added:
            handle.write(f"added\t{name}\n")
    for name, value, _ in figures:
        print(f"plan: {name} {value}")


if __name__ == "__main__":
    main()
