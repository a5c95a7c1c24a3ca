#!/usr/bin/env python3
"""Functional ECO by cones: the fan-in cones of the changed registers, taken from the netlist of the
patched RTL, written as edits of the routed layout netlist.

A cone runs back from a register's D pin to register and clock-gate outputs, macro pins and ports. Its
cells get new names, its leaves map to the same instance pins (or ports) in the layout, and the layout's
registers take their D from the new cones. Cells of the layout that then drive nothing are removed. The
edits go out as Tcl calls (eco_net, eco_cell, eco_pin, eco_d, eco_remove) that the ECO stage defines.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PREFIX = "eco12_"


def read_lef_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions, blocks


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = net_name(name)
        instances[name] = (master, {pin: net_name(net) for pin, net in PIN.findall(pins + " ")})
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for port in match.group(5).split(","):
            port = port.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{port}[{bit}]")
            else:
                ports.add(port)
    return instances, ports


def base(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", action="append", required=True,
                        help="changed registers, by name up to the '$' (wildcard *)")
    parser.add_argument("--tcl", help="edits for the ECO stage")
    parser.add_argument("--estimate", help="cell counts of the edits")
    parser.add_argument("--frozen-except", help="sign-off settings that name the removed cells")
    args = parser.parse_args()

    directions, blocks = read_lef_directions(args.lef)
    new, new_ports = read_netlist(args.new)
    layout, layout_ports = read_netlist(args.layout)

    def is_output(master, pin):
        return directions.get(master, {}).get(pin) == "OUTPUT"

    def is_leaf(master):
        return bool(SEQUENTIAL.match(master)) or master in blocks

    drivers = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    changed = sorted(name for name, (master, _) in new.items()
                     if SEQUENTIAL.match(master) and not master.startswith("ICG")
                     and any(fnmatch.fnmatchcase(base(name), pattern) for pattern in args.registers))
    unmatched = [pattern for pattern in args.registers
                 if not any(fnmatch.fnmatchcase(base(name), pattern) for name in changed)]
    if unmatched:
        sys.exit(f"eco_cones: no register matches {' '.join(unmatched)}")
    layout_by_base = {base(name): name for name, (master, _) in layout.items() if SEQUENTIAL.match(master)}
    missing = [name for name in changed if base(name) not in layout_by_base]
    if missing:
        sys.exit(f"eco_cones: registers not in the layout: {' '.join(missing)}")

    # cones of the changed registers in the new netlist
    cone = set()
    leaves = set()
    stack = [new[name][1]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            leaves.add(net)
            continue
        inst, _ = drivers[net]
        master, pins = new[inst]
        if is_leaf(master):
            leaves.add(net)
            continue
        cone.add(inst)
        for pin, input_net in pins.items():
            if not is_output(master, pin):
                stack.append(input_net)

    # leaves in the layout: the same instance pin, or the port
    layout_net = {}
    for net in sorted(leaves):
        if net in drivers:
            inst, pin = drivers[net]
            target = inst if inst in layout else layout_by_base.get(base(inst))
            if target is None or pin not in layout[target][1]:
                sys.exit(f"eco_cones: leaf {inst}/{pin} has no match in the layout")
            layout_net[net] = layout[target][1][pin]
        elif net in new_ports and net in layout_ports:
            layout_net[net] = net
        else:
            sys.exit(f"eco_cones: leaf net {net} is neither a register output nor a port")

    # cells of the layout that drive nothing once the registers take the new cones
    loads = defaultdict(set)
    layout_drivers = {}
    for name, (master, pins) in layout.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                layout_drivers[net] = name
            else:
                loads[net].add((name, pin))
    for name in changed:
        target = layout_by_base[base(name)]
        loads[layout[target][1]["D"]].discard((target, "D"))
    removed = set()
    queue = [layout[layout_by_base[base(name)]][1]["D"] for name in changed]
    while queue:
        net = queue.pop()
        inst = layout_drivers.get(net)
        if inst is None or inst in removed or net in layout_ports:
            continue
        master, pins = layout[inst]
        if is_leaf(master):
            continue
        outputs = [net for pin, net in pins.items() if is_output(master, pin)]
        if any(loads[out] or out in layout_ports for out in outputs):
            continue
        removed.add(inst)
        for pin, input_net in pins.items():
            if not is_output(master, pin):
                loads[input_net].discard((inst, pin))
                queue.append(input_net)

    def kind(names, table):
        counts = defaultdict(int)
        for name in names:
            counts[re.sub(r"x[\dp]+_ASAP7.*$", "", table[name][0])] += 1
        return ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items()))

    # nets whose pins change: the cones' own, the leaves', and those that lose a load but keep a driver
    gone = {net for inst in removed for pin, net in layout[inst][1].items() if is_output(layout[inst][0], pin)}
    losing = {net for inst in removed for pin, net in layout[inst][1].items() if not is_output(layout[inst][0], pin)}
    losing |= {layout[layout_by_base[base(name)]][1]["D"] for name in changed}
    internal = {net for net in seen if net not in leaves}
    touched = len(internal) + len(set(layout_net.values()) | (losing - gone))

    lines = [
        f"registers changed {len(changed)}",
        f"cells added {len(cone)}",
        f"cells removed {len(removed)}",
        f"nets touched {touched}",
        f"leaves {len(leaves)}",
        f"added by kind: {kind(cone, new)}",
        f"removed by kind: {kind(removed, layout)}",
    ]
    lines += [f"register {name}" for name in changed]
    if args.estimate:
        with open(args.estimate, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))

    if args.frozen_except:
        with open(args.frozen_except, "w") as out:
            out.write("# generated by scripts/eco_cones.py (make eco-except): the cells that the ECO removes\n")
            out.write("[frozen]\nexcept = [\n")
            for inst in sorted(removed):
                out.write(f'  "{inst}",\n')
            out.write("]\n")
            out.write('reason = "the old fan-in cones of the changed registers drive nothing once the new cones feed '
                      'those registers, and the ECO removes them"\n')

    if args.tcl:
        def tcl(name):
            return "{" + name + "}"

        new_net = {net: PREFIX + "n" + str(index) for index, net in enumerate(sorted(
            net for net in seen if net not in leaves))}
        with open(args.tcl, "w") as out:
            out.write("# generated by scripts/eco_cones.py\n")
            for net in sorted(new_net.values()):
                out.write(f"eco_net {net}\n")
            for inst in sorted(cone):
                master, pins = new[inst]
                name = PREFIX + re.sub(r"[^\w]", "_", inst)
                out.write(f"eco_cell {tcl(name)} {master}\n")
                for pin, net in sorted(pins.items()):
                    target = new_net.get(net, layout_net.get(net))
                    out.write(f"eco_pin {tcl(name)} {pin} {tcl(target)}\n")
            for name in changed:
                net = new[name][1]["D"]
                target = new_net.get(net, layout_net.get(net))
                out.write(f"eco_d {tcl(layout_by_base[base(name)])} D {tcl(target)}\n")
            for inst in sorted(removed):
                out.write(f"eco_remove {tcl(inst)}\n")


if __name__ == "__main__":
    main()
