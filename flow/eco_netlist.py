"""Target netlist of a functional ECO on a routed, scan-stitched level.

The new synthesized netlist has plain flops and no chains. Every flop that
the routed database already holds takes the database's scan master, and its
scan input is wired to the same chain neighbour as in the database, so that
only the changed logic differs. Flops that the database lacks go, in name
order, between the last flop of one chain and its scan output.
"""

import argparse
import re
import sys

FLOP = re.compile(r"  (DFFHQNx(\d)_ASAP7_75t_(\w+)) (\\\S+ |\S+)\s*\((.*?)\);\n", re.S)
PIN = re.compile(r"\.(\w+)\(([^)]*)\)")
AUTOMATIC = re.compile(r"(?<![\\\w$.\[])(_\d+_)(?![\w$])")
INSTANCE = re.compile(r"  (\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.S)


def plain(name):
    """Instance name without Verilog escapes, as the database compares it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net(value):
    """A connection as written, with the space that ends an escaped name."""
    value = value.strip()
    return value + " " if value.startswith("\\") else value


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_chains(path):
    """Scan flops of the database with their masters and chain sources."""
    flops = {}
    outputs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                _, name, master, kind, source, inverted = fields
                flops[plain(name)] = (master, kind, plain(source), inverted)
            elif fields[0] == "port":
                _, port, _, kind, source, inverted = fields
                outputs[port] = (kind, plain(source), inverted)
    for name, (master, kind, source, inverted) in flops.items():
        if inverted != "0" or kind not in ("flop", "port"):
            sys.exit(f"scan input of {name} comes from {kind} {source}, inverted {inverted}")
    return flops, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--extend", required=True, help="scan output whose chain takes the new flops")
    parser.add_argument("--clock", required=True, help="clock port of the new flops")
    parser.add_argument("--prefix", default="eco", help="prefix of numbered net and cell names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain-report", required=True, help="chain report of the start")
    parser.add_argument("--chain-report-out", required=True)
    args = parser.parse_args()

    text = open(args.synth).read()
    database, outputs = read_chains(args.chains)

    # FLOPS OF THE NEW NETLIST
    found = {}
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(5)))
        found[plain(match.group(4))] = (match, pins)

    # A register that the change widened from one bit keeps its old name on bit 0.
    renamed = {}
    for name in found:
        if name in database:
            continue
        single = re.sub(r"\[0\](\$\w+)$", r"\1", name)
        if single != name and single in database and single not in found:
            renamed[name] = single
    names = {name: renamed.get(name, name) for name in found}
    new_flops = sorted((name for name in found if names[name] not in database), key=natural)
    gone = sorted(set(database) - set(names.values()), key=natural)
    if gone:
        sys.exit(f"flops of the database that the new netlist lacks: {', '.join(gone[:10])}")
    for name in new_flops:
        clock = found[name][1].get("CLK", "").strip()
        if clock != args.clock:
            sys.exit(f"new flop {name} is clocked by {clock}, not {args.clock}")

    # CHAIN NEIGHBOURS
    output_net = {names[name]: net(found[name][1]["QN"]) for name in found}
    scan_input = {}
    for name, (master, kind, source, inverted) in database.items():
        scan_input[name] = source if kind == "port" else output_net[source]
    kind, last, _ = outputs[args.extend]
    if kind != "flop":
        sys.exit(f"{args.extend} is not driven by a flop")
    previous = output_net[last]
    for name in new_flops:
        scan_input[name] = previous
        previous = output_net[name]
    chain_end = {port: output_net[source] for port, (kind, source, _) in outputs.items()}
    chain_end[args.extend] = previous

    # REWRITE
    def flop(match):
        name = names[plain(match.group(4))]
        pins = dict(PIN.findall(match.group(5)))
        if name in database:
            master = database[name][0]
        else:
            master = f"SDFHx{match.group(2)}_ASAP7_75t_{match.group(3)}"
        connections = [f".{pin}({net(pins[pin])})" for pin in ("CLK", "D", "QN")]
        connections += [".SE(scan_en)", f".SI({scan_input[name]})"]
        return f"  {master} {escaped(name)} (\n    " + ",\n    ".join(connections) + "\n  );\n"

    text = FLOP.sub(flop, text)

    # The scan outputs of the top's chains were tied low through a buffer.
    driven = 0

    def port_buffer(match):
        nonlocal driven
        pins = dict(PIN.findall(match.group(3)))
        port = pins.get("Y", "").strip()
        if port not in chain_end or "A" not in pins:
            return match.group(0)
        driven += 1
        return match.group(0).replace(f".A({pins['A']})", f".A({chain_end[port]})")

    text = INSTANCE.sub(port_buffer, text)

    # Names that synthesis numbered mean nothing across two runs, and the
    # database would pair an old gate with an unrelated new one of the same
    # number. They take a prefix of their own.
    text = AUTOMATIC.sub(lambda match: f"{args.prefix}{match.group(1)}", text)
    if driven != len(chain_end):
        sys.exit(f"found buffers for {driven} of {len(chain_end)} scan outputs")

    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.report, "w") as handle:
        for name in new_flops:
            handle.write(f"new\t{name}\t{args.extend}\n")
        for name, old in renamed.items():
            handle.write(f"renamed\t{name}\t{old}\n")
    # CHAIN REPORT
    # The start's chains, with the new flops on the chain that takes them.
    with open(args.chain_report) as source, open(args.chain_report_out, "w") as handle:
        for line in source:
            fields = line.split()
            if len(fields) == 5 and fields[1] == args.extend:
                line = "%-12s %-12s %-10s %5d flops\n" % (fields[0], fields[1], fields[2], int(fields[3]) + len(new_flops))
            handle.write(line)

    print(f"eco netlist: {len(found)} flops, {len(new_flops)} new on {args.extend}, {len(renamed)} renamed")


if __name__ == "__main__":
    main()
