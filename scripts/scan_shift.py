#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CLOCK_PORTS = ("clk", "axi_aclk")
WARM_UP = 4          # cycles before the compared window, while clock gates settle from a random state
COMPARED = 64        # bits compared at each scan output
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"(SDF|DFF)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class Fail(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|\d+'[bdhoBDHO][\w]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # (name, direction, bits)
        self.widths = {}          # bus name -> (msb, lsb)
        self.instances = []       # (cell, name, {pin: [bits]})
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
            while tokens[position] != "endmodule":
                end = tokens.index(";", position)
                statement(module, tokens[position:end])
                position = end + 1
    return modules


def statement(module, words):
    kind = words[0]
    if kind in ("input", "output", "inout", "wire"):
        rest = words[1:]
        width = None
        if rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in (word for word in rest if word != ","):
            if width:
                module.widths[name] = width
            if kind != "wire":
                module.ports.append((name, kind, module.bits(name)))
    elif kind == "assign":
        equals = words.index("=")
        module.assigns.append((expression(module, words[1:equals]), expression(module, words[equals + 1:])))
    else:
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth, start = 0, position + 2
                for end in range(start, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                pins[pin] = expression(module, words[start + 1:end])
                position = end + 1
            else:
                position += 1
        module.instances.append((cell, name, pins))


def expression(module, words):
    if not words:
        return []
    if words[0] == "{":
        bits, part = [], []
        for word in words[1:-1] + [","]:
            if word == ",":
                bits += expression(module, part)
                part = []
            else:
                part.append(word)
        return bits
    if "'" in words[0]:
        return ["1'b" + words[0][-1]]
    name = words[0]
    if len(words) == 4:
        return ["%s[%s]" % (name, words[2])]
    if len(words) == 6:
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return module.bits(name)


# CHAINS
# Loads of every net of one module, with nets joined through assigns
class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                root_a, root_b = self.find(a), self.find(b)
                if root_a != root_b:
                    self.parent[root_a] = root_b
        self.loads = {}
        self.outputs = {}
        self.instances = {name: (cell, pins) for cell, name, pins in module.instances}
        for cell, name, pins in module.instances:
            sub = modules.get(cell)
            for pin, bits in pins.items():
                names = [pin] if sub is None else [bit for port in sub.ports if port[0] == pin for bit in port[2]]
                for port_bit, net in zip(names, bits):
                    self.loads.setdefault(self.find(net), []).append((cell, name, port_bit))
        for name, direction, bits in module.ports:
            for bit in bits:
                if direction == "output":
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def pin_net(self, instance, pin):
        pins = self.instances[instance][1]
        return self.find(pins[pin][0]) if pins.get(pin) else None


# Scan inputs, partition scan ports and scan outputs that a net reaches
# through buffers and inverters
def next_stops(connectivity, net, modules):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in connectivity.outputs.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, None, inversions))
        for cell, name, pin in connectivity.loads.get(net, []):
            if cell in modules and pin.startswith("scan_in["):
                stops.append(("partition", name, pin, inversions))
            elif FLOP.match(cell) and pin == "SI":
                stops.append(("flop", name, cell, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = connectivity.pin_net(name, "Y")
                if output:
                    pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return stops


# Every module's connectivity, the chains traced so far and the flops on them
class Design:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.chains = {}
        self.chained = {}

    def connections(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = Connectivity(self.modules[module_name], self.modules)
        return self.connectivity[module_name]


# One chain from a scan input: its scan output, flops and inversions
def trace(design, module_name, scan_in):
    if (module_name, scan_in) in design.chains:
        return design.chains[(module_name, scan_in)]
    connectivity = design.connections(module_name)
    net = connectivity.find(scan_in)
    flops = inversions = 0
    visited = set()
    while True:
        stops = next_stops(connectivity, net, design.modules)
        if len(stops) != 1:
            where = "%s of %s" % (net, module_name)
            raise Fail("%s: %s after %d flops" % (scan_in, "broken at " + where if not stops
                                                 else "forks at %s into %d branches" % (where, len(stops)), flops))
        kind, name, detail, through = stops[0]
        inversions += through
        if kind == "port":
            design.chains[(module_name, scan_in)] = (name, flops, inversions)
            return name, flops, inversions
        if kind == "partition":
            cell = connectivity.instances[name][0]
            out_port, inner_flops, inner_inversions = trace(design, cell, detail)
            flops += inner_flops
            inversions += inner_inversions
            net = bit_net(connectivity, design.modules[cell], name, out_port)
            continue
        if name in visited:
            raise Fail("%s: loops at %s" % (scan_in, name))
        visited.add(name)
        design.chained.setdefault(module_name, set()).add(name)
        flops += 1
        output = "QN" if connectivity.pin_net(name, "QN") else "Q"
        inversions += output == "QN"
        net = connectivity.pin_net(name, output)
        if net is None:
            raise Fail("%s: %s drives nothing" % (scan_in, name))


def bit_net(connectivity, sub, instance, port_bit):
    port = port_bit.split("[")[0]
    bits = [bit for name, direction, bits in sub.ports if name == port for bit in bits]
    pins = connectivity.instances[instance][1]
    if port not in pins or port_bit not in bits:
        raise Fail("%s has no connection for %s" % (instance, port_bit))
    return connectivity.find(pins[port][bits.index(port_bit)])


def reported_chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0].startswith("scan_in["):
                lengths[words[0]] = int(words[3])
    return lengths


# SIMULATION
# Kit cells from their Liberty functions, plus the clock gates and physical
# cells that those leave out
def cell_models(modules, work):
    libraries = os.path.join(PLATFORM, "lib", "NLDM")
    script = ""
    for vt in ("RVT", "LVT", "SLVT"):
        for group, release in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122")):
            script += "read_liberty -ignore_miss_func %s/asap7sc7p5t_%s_%s_TT_nldm_%s.lib.gz\n" % (libraries, group, vt, release)
        script += "read_liberty -ignore_miss_func %s/asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib\n" % (libraries, vt)
    cells = os.path.join(work, "cells.v")
    script += "write_verilog -noattr %s\n" % cells
    subprocess.run(["yosys", "-q", "-p", script.replace("\n", "; ")], check=True, capture_output=True)
    with open(cells) as handle:
        known = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))
    used = {cell: bool(pins) for module in modules.values() for cell, name, pins in module.instances}
    extra = os.path.join(work, "extra_cells.v")
    with open(extra, "w") as handle:
        for cell in sorted(set(used) - known - set(modules) - {"fakeregfile_64x64"}):
            if CLOCK_GATE.match(cell):
                # The kit's gate latches the enable while the clock is low.
                handle.write("module %s (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enabled;\n"
                             "  always_latch if (!CLK) enabled = ENA | SE;\n"
                             "  assign GCLK = CLK & enabled;\n"
                             "endmodule\n" % cell)
            elif PHYSICAL.match(cell) and not used[cell]:
                handle.write("module %s;\nendmodule\n" % cell)
            else:
                raise Fail("no simulation model for cell %s" % cell)
    return [cells, extra]


def testbench(module, cycles, work):
    width = len([bit for name, direction, bits in module.ports if name == "scan_in" for bit in bits])
    connections = []
    for name, direction, bits in module.ports:
        if name in CLOCK_PORTS:
            connections.append(".%s(clock)" % name)
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(".%s('0)" % name)
        else:
            connections.append(".%s()" % name)
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("""module scan_shift_tb;
  logic clock = 1'b0;
  logic [%(msb)d:0] scan_in;
  logic [%(msb)d:0] scan_out;
  logic [%(msb)d:0] stimulus [%(cycles)d];
  int response;

  %(top)s dut (
    %(connections)s
  );

  // Inputs change and outputs are sampled while the clock is low.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < %(cycles)d; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%%b\\n", scan_out);
      clock = 1'b1;
      #5;
      clock = 1'b0;
      #1;
    end
    $fclose(response);
    $finish;
  end
endmodule
""" % {"msb": width - 1, "cycles": cycles, "top": module.name, "connections": ",\n    ".join(connections)})
    return path, width


def simulate(level, netlists, modules, chains, work, seed):
    module = modules[level]
    longest = max(flops for out_port, flops, inversions in chains.values())
    cycles = longest + WARM_UP + COMPARED
    bench, width = testbench(module, cycles, work)
    files = cell_models(modules, work) + [os.path.join(ROOT, "rtl", "models", "fakeregfile_64x64.sv")]
    files += netlists + [bench]

    generator = random.Random(seed)
    stimulus = [[generator.randint(0, 1) for bit in range(width)] for cycle in range(cycles)]
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                            "-Mdir", os.path.join(work, "obj")] + files,
                           cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode:
        raise Fail("the simulator did not build the netlist (%s)" % os.path.join(work, "build.log"))
    run = subprocess.run([os.path.join(work, "obj", "Vscan_shift_tb"), "+verilator+rand+reset+2",
                          "+verilator+seed+%d" % (seed + 1)], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    with open(os.path.join(work, "response.txt")) as handle:
        response = [[int(bit) for bit in reversed(line.strip())] for line in handle if line.strip()]
    if run.returncode or len(response) != cycles:
        raise Fail("the simulation stopped after %d of %d cycles (%s)" % (len(response), cycles, work))

    results = {}
    for scan_in, (out_port, flops, inversions) in chains.items():
        chain = int(scan_in[8:-1])
        start = flops + WARM_UP
        matches = sum(response[cycle][chain] == stimulus[cycle - flops][chain] ^ (inversions % 2)
                      for cycle in range(start, start + COMPARED))
        results[scan_in] = matches
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched netlist.")
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    parser.add_argument("--chains", help="chain report (default build/LEVEL/scan_chains.rpt)")
    parser.add_argument("--work", help="build folder (default build/checks/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--eco", help="ECO plan whose spares are in use and belong on the chains")
    arguments = parser.parse_args()
    level = arguments.level
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "checks", "scan_shift", level))
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(path) for path in arguments.netlists]
    failed = False

    def item(passed, text):
        nonlocal failed
        failed |= not passed
        print("%s scan_shift %s %s" % ("PASS" if passed else "FAIL", level, text))

    # CHAIN TRACE
    try:
        modules = read_netlists(netlists)
        if level not in modules:
            raise Fail("no module %s in %s" % (level, " ".join(arguments.netlists)))
        reported = reported_chains(arguments.chains or os.path.join(ROOT, "build", level, "scan_chains.rpt"))
    except (OSError, Fail, ValueError, IndexError) as error:
        item(False, "netlist or chain report unreadable: %s" % error)
        return 1
    used = set()
    if arguments.eco:
        try:
            with open(arguments.eco) as handle:
                rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            item(False, "ECO plan unreadable: %s" % error)
            return 1
        if not rows or rows[0][:3] != ["instance", "pin", "net"]:
            item(False, "ECO plan %s has no header of instance, pin and net" % arguments.eco)
            return 1
        used = {row[0] for row in rows[1:] if row[0].startswith("spare_")}
    scan_ins = [bit for name, direction, bits in modules[level].ports if name == "scan_in" for bit in bits]
    if not scan_ins:
        item(False, "has no scan_in port")
        return 1
    design = Design(modules)
    chains = {}
    for scan_in in sorted(scan_ins, key=lambda bit: int(bit[8:-1])):
        expected = scan_in.replace("scan_in", "scan_out")
        try:
            out_port, flops, inversions = trace(design, level, scan_in)
        except Fail as error:
            item(False, "chain %s" % error)
            continue
        if out_port != expected:
            item(False, "chain %s ends at %s, not %s" % (scan_in, out_port, expected))
            continue
        if scan_in in reported and reported[scan_in] != flops:
            item(False, "chain %s holds %d flops, the chain report %d" % (scan_in, flops, reported[scan_in]))
            continue
        chains[scan_in] = (out_port, flops, inversions)
    for name, module in sorted(modules.items()):
        flops = {instance for cell, instance, pins in module.instances if FLOP.match(cell)}
        spares = {instance for instance in flops if instance.startswith("spare_") and instance not in used}
        flops -= spares
        if not flops:
            continue
        left = flops - design.chained.get(name, set())
        item(not left, "module %s: %d of %d flops on chains%s" % (name, len(flops) - len(left), len(flops),
                                                                   ", such as %s" % sorted(left)[0] if left else ""))
        if spares:
            chained = spares & design.chained.get(name, set())
            item(not chained, "module %s: %d spare flops, %d of them on chains" % (name, len(spares), len(chained)))

    # SHIFT
    if chains:
        try:
            results = simulate(level, netlists, modules, chains, work, arguments.seed)
        except (OSError, Fail, subprocess.SubprocessError) as error:
            item(False, "shift simulation: %s" % error)
            return 1
        for scan_in, (out_port, flops, inversions) in chains.items():
            item(results[scan_in] == COMPARED, "chain %s -> %s: %d flops, %d inversions, %d of %d bits out after %d cycles"
                 % (scan_in, out_port, flops, inversions, results[scan_in], COMPARED, flops))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
