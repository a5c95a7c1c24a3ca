#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write the shift simulation's file list."""
import argparse
import os
import re
import sys

KIT_MODELS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
              "SIMPLE_RVT_TT_201020"]
THRESHOLDS = ["R", "L", "SL"]
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out", "code", "strobe"}
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def split_top_level(text):
    """Items of a concatenation, escaped names kept whole."""
    items = []
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            items.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        items.append(current.strip())
    return items


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.readers = {}

    def bits(self, expression):
        """Bit nets of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            nets = []
            for item in split_top_level(expression[1:-1]):
                nets += self.bits(item)
            return nets
        constant = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", expression)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return ["1'b" + digit for digit in digits]
        name = expression.strip()
        if name in self.widths and not name.startswith("\\"):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in split_top_level(names):
                    name = name.strip()
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                module.instances["assign %s" % assign.group(1)] = ("assign", {"Y": assign.group(1).strip(),
                                                                            "A": assign.group(2).strip()})
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            cell, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                pins[pin] = expression.strip()
            module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def output_pins(modules, cell):
    if cell in modules:
        return {port for port, kind in modules[cell].ports.items() if kind == "output"}
    if cell == "assign":
        return {"Y"}
    return CELL_OUTPUTS | MACRO_OUTPUTS


def pin_bits(modules, module, cell, pin, expression):
    """(pin bit name, net) pairs of one connection."""
    nets = module.bits(expression)
    if cell in modules and pin in modules[cell].widths:
        high, low = modules[cell].widths[pin]
        step = -1 if high >= low else 1
        names = ["%s[%d]" % (pin, bit) for bit in range(high, low + step, step)]
        return list(zip(names, nets))
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [("%s[%d]" % (pin, len(nets) - 1 - position), net) for position, net in enumerate(nets)]


def index_module(modules, module):
    for name, (cell, pins) in module.instances.items():
        outputs = output_pins(modules, cell)
        for pin, expression in pins.items():
            for bit, net in pin_bits(modules, module, cell, pin, expression):
                if pin in outputs:
                    module.drivers[net] = (name, bit)
                else:
                    module.readers.setdefault(net, []).append((name, bit))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        for module in modules.values():
            index_module(modules, module)

    def pin_net(self, module, instance, bit):
        cell, pins = module.instances[instance]
        pin = bit.split("[")[0]
        for name, net in pin_bits(self.modules, module, cell, pin, pins[pin]):
            if name == bit:
                return net
        raise KeyError("%s.%s" % (instance, bit))

    def trace_back(self, module_name, net, path, stop):
        """Walk from a net towards its source: count scan flops, inversions, and stop at a port given by stop."""
        module = self.modules[module_name]
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise RuntimeError("%s: loop at %s" % (path, net))
            seen.add(net)
            port = net.split("[")[0]
            if module.ports.get(port) == "input" and net not in module.drivers:
                if not stop(net):
                    raise RuntimeError("%s: chain reaches input %s" % (path, net))
                return flops, inversions, net
            if net not in module.drivers:
                raise RuntimeError("%s: net %s has no driver" % (path, net))
            instance, bit = module.drivers[net]
            cell = module.instances[instance][0]
            if cell.startswith("TIE"):
                raise RuntimeError("%s: chain tied by %s (%s)" % (path, instance, cell))
            if SCAN_FLOP.match(cell) and bit == "QN":
                flops.append(((), instance))
                inversions += 1
                net = self.pin_net(module, instance, "SI")
            elif cell == "assign":
                net = self.pin_net(module, instance, "A" + bit[1:])
            elif REPEATER.match(cell):
                net = self.pin_net(module, instance, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin_net(module, instance, "A")
            elif cell in self.modules and bit.startswith("scan_out["):
                index = int(bit[9:-1])
                inner, inner_inversions, inner_start = self.trace_back(
                    cell, "scan_out[%d]" % index, "%s/%s" % (path, instance),
                    lambda name: name.startswith("scan_in["))
                flops += [((instance,) + scope, flop) for scope, flop in inner]
                inversions += inner_inversions
                net = self.pin_net(module, instance, inner_start)
            else:
                raise RuntimeError("%s: chain cut at %s (%s pin %s) driving %s" % (path, instance, cell, bit, net))

    def clock_of(self, scope, instance):
        """Root port and edge of a flop's clock, through repeaters, inverters, gates and partition pins."""
        names = [self.top]
        for owner in scope:
            names.append(self.modules[names[-1]].instances[owner][0])
        depth = len(scope)
        module = self.modules[names[depth]]
        net = self.pin_net(module, instance, "CLK")
        inversions = 0
        while True:
            port = net.split("[")[0]
            if module.ports.get(port) == "input" and net not in module.drivers:
                if depth == 0:
                    return net, "negedge" if inversions % 2 else "posedge"
                depth -= 1
                module = self.modules[names[depth]]
                net = self.pin_net(module, scope[depth], net)
                continue
            if net not in module.drivers:
                return "undriven %s" % net, "?"
            driver, bit = module.drivers[net]
            cell = module.instances[driver][0]
            if REPEATER.match(cell):
                net = self.pin_net(module, driver, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin_net(module, driver, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(module, driver, "CLK")
            else:
                return "%s (%s)" % (driver, cell), "?"

    def scan_flops(self, name):
        count = 0
        for cell, _ in self.modules[name].instances.values():
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(cell)
        return count

    def chains(self, top):
        self.top = top
        module = self.modules[top]
        high, low = module.widths["scan_out"]
        results = []
        for index in range(min(high, low), max(high, low) + 1):
            entry = {"index": index}
            try:
                flops, inversions, start = self.trace_back(top, "scan_out[%d]" % index, top, lambda name: True)
            except RuntimeError as error:
                entry["error"] = str(error)
                results.append(entry)
                continue
            if start != "scan_in[%d]" % index:
                entry["error"] = "scan_out[%d] comes from %s after %d flops" % (index, start, len(flops))
            entry["flops"] = flops
            entry["length"] = len(flops)
            entry["parity"] = inversions % 2
            clocks = {}
            for scope, flop in flops:
                key = self.clock_of(scope, flop)
                clocks[key] = clocks.get(key, 0) + 1
            entry["clocks"] = clocks
            # the bench counts one flop a rising edge of the shift clock
            others = [root for root, edge in clocks if edge != "posedge"]
            if others and "error" not in entry:
                entry["error"] = "flops not on a rising clock edge: %s" % ", ".join(sorted(others))
            results.append(entry)
        return results


def model_copies(folder):
    """The kit models its RVT cells only: a copy for each threshold, the cell names changed to match."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for group in KIT_MODELS:
        text = open(os.path.join(kit, "asap7sc7p5t_%s.v" % group)).read()
        for threshold in THRESHOLDS:
            path = os.path.join(folder, "%s_%s.v" % (threshold, group))
            copy = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + threshold, text)
            if not os.path.exists(path) or open(path).read() != copy:
                with open(path, "w") as out:
                    out.write(copy)
            paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module at the root of the chains")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--bench", action="append", default=[], help="bench sources, after the netlists")
    parser.add_argument("--library", action="append", default=[], help="models whose modules are never tops")
    parser.add_argument("--out", help="folder for the file list, the chains' table and the model copies")
    parser.add_argument("--models", help="folder for the model copies (default OUT/cells)")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    if args.top not in modules:
        sys.exit("scan chains: no module %s in %s" % (args.top, " ".join(args.netlist)))
    tracer = Tracer(modules)
    chains = tracer.chains(args.top)

    failed = 0
    lines = []
    for entry in chains:
        if "error" in entry:
            failed += 1
            lines.append("chain %2d  FAIL  %s" % (entry["index"], entry["error"]))
        else:
            clocks = ", ".join("%s %s %d" % (edge, root, count) for (root, edge), count in sorted(entry["clocks"].items()))
            lines.append("chain %2d  %5d flops  %s  clocks: %s" % (
                entry["index"], entry["length"], "inverting" if entry["parity"] else "in phase", clocks))
    members = {}
    for entry in chains:
        for flop in entry.get("flops", []):
            members.setdefault(flop, []).append(entry["index"])
    shared = [flop for flop, indices in members.items() if len(indices) > 1]
    total = tracer.scan_flops(args.top)
    lines.append("%d scan flops, %d in chains, %d in more than one" % (total, len(members), len(shared)))
    if len(members) != total or shared:
        failed += 1
        lines.append("FAIL  every scan flop must sit in exactly one chain")
    print("\n".join(lines))

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "chains.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        models = model_copies(args.models or os.path.join(args.out, "cells"))
        plusargs = []
        for entry in chains:
            if "length" in entry:
                plusargs.append("+length%d=%d" % (entry["index"], entry["length"]))
                plusargs.append("+parity%d=%d" % (entry["index"], entry["parity"]))
        libraries = models + [os.path.abspath(path) for path in args.library]
        files = ["-v %s" % path for path in libraries] + [os.path.abspath(path) for path in args.netlist]
        files += [os.path.abspath(path) for path in args.bench]
        with open(os.path.join(args.out, "scan.f"), "w") as out:
            out.write("\n".join(files + plusargs) + "\n")
    if failed:
        print("scan chains: %d faults" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
