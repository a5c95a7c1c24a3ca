#!/usr/bin/env python3
"""Placeholder abstract LEF of a hardened partition, from its RTL ports, for the top floorplan."""
import argparse
import fnmatch
import os
import re
import sys

EDGE_LAYER = {"east": "M4", "west": "M4", "north": "M5", "south": "M5"}
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_DEPTH = 0.24
PIN_WIDTH = 0.024


def package_values(paths):
    values = {}
    for path in paths:
        text = open(path).read()
        for name, expr in re.findall(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", text):
            try:
                values[name] = int(evaluate(expr, values))
            except ValueError:
                pass
    return values


def evaluate(expr, values):
    expr = re.sub(r"\w+::", "", expr)
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: str(values[m.group(1)]) if m.group(1) in values else m.group(1), expr)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expr):
        raise ValueError("cannot evaluate %r" % expr)
    return eval(expr.replace("/", "//"))


def module_ports(paths, module, values):
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        match = re.search(r"\bmodule\s+%s\b\s*(?:import[^;]*;\s*)?(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % re.escape(module), text, re.S)
        if not match:
            continue
        ports = []
        direction, bounds = None, None
        for item in match.group(1).split(","):
            item = item.strip()
            if not item:
                continue
            head = re.match(r"(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)$", item)
            if head:
                direction, bounds = head.group(1), None
                if head.group(2):
                    left, right = head.group(2)[1:-1].split(":")
                    bounds = sorted((evaluate(left, values), evaluate(right, values)))
                name = head.group(3)
            else:
                name = re.match(r"(\w+)$", item).group(1)
            if bounds is None:
                ports.append((name, direction, None))
            else:
                for bit in range(bounds[0], bounds[1] + 1):
                    ports.append(("%s[%d]" % (name, bit), direction, name))
        return ports
    sys.exit("module %s not found in %s" % (module, " ".join(paths)))


def parse_side(rule):
    patterns, place = rule.split("=")
    edge, _, stretch = place.partition(":")
    start, end = (float(x) for x in stretch.split("-")) if stretch else (0.0, 1.0)
    return patterns.split(","), edge, start, end


def snap(value, layer):
    offset, pitch = TRACK[layer]
    return offset + round((value - offset) / pitch) * pitch


def write_liberty(path, module, ports, area, default_inside, shares, power_mw):
    buses = {}
    for name, direction, bus in ports:
        key = bus or name
        buses.setdefault(key, [direction, []])[1].append(name)
    lines = ["library (%s_placeholder) {" % module, "  delay_model : table_lookup;", "  capacitive_load_unit (1,ff);",
             '  current_unit : "1mA";', '  leakage_power_unit : "1pW";', '  pulling_resistance_unit : "1kohm";',
             '  time_unit : "1ps";', '  voltage_unit : "1V";', "  voltage_map (VDD, 0.63);", "  voltage_map (VSS, 0);",
             "  nom_process : 1;", "  nom_temperature : 100;", "  nom_voltage : 0.63;",
             "  input_threshold_pct_fall : 50;", "  input_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;", "  output_threshold_pct_rise : 50;",
             "  slew_lower_threshold_pct_fall : 10;", "  slew_lower_threshold_pct_rise : 10;",
             "  slew_upper_threshold_pct_fall : 90;", "  slew_upper_threshold_pct_rise : 90;"]
    for width in sorted({len(bits) for _, (_, bits) in buses.items() if len(bits) > 1 or "[" in bits[0]}):
        lines += ["  type (bus%d) {" % width, "    base_type : array;", "    data_type : bit;", "    bit_width : %d;" % width,
                  "    bit_from : %d;" % (width - 1), "    bit_to : 0;", "    downto : true;", "  }"]
    lines += ["  cell (%s) {" % module, "    area : %.1f;" % area, "    interface_timing : true;",
              "    cell_leakage_power : %.0f;" % (power_mw * 1e9),
              "    pg_pin (VDD) {", "      pg_type : primary_power;", "      voltage_name : VDD;", "    }",
              "    pg_pin (VSS) {", "      pg_type : primary_ground;", "      voltage_name : VSS;", "    }"]
    for name, (direction, bits) in buses.items():
        group = "bus" if len(bits) > 1 or "[" in bits[0] else "pin"
        lines.append("    %s (%s) {" % (group, name))
        if group == "bus":
            lines.append("      bus_type : bus%d;" % len(bits))
        lines.append("      direction : %s;" % direction)
        if name == "clk":
            lines += ["      clock : true;", "      capacitance : 2.0;", "    }"]
            continue
        inside = next((ps for pattern, ps in shares if fnmatch.fnmatchcase(name, pattern)), default_inside)
        if direction == "input":
            lines.append("      capacitance : 1.0;")
            for kind, value in (("setup_rising", inside), ("hold_rising", 0.0)):
                lines += ["      timing () {", '        related_pin : "clk";', "        timing_type : %s;" % kind,
                          "        rise_constraint (scalar) { values (\"%.1f\"); }" % value,
                          "        fall_constraint (scalar) { values (\"%.1f\"); }" % value, "      }"]
        else:
            lines += ["      timing () {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                      "        cell_rise (scalar) { values (\"%.1f\"); }" % inside,
                      "        cell_fall (scalar) { values (\"%.1f\"); }" % inside,
                      "        rise_transition (scalar) { values (\"20.0\"); }",
                      "        fall_transition (scalar) { values (\"20.0\"); }", "      }"]
        lines.append("    }")
    lines += ["  }", "}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--width", type=float, required=True, help="um, unless --size-from gives the size")
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--size-from", help="the partition's floorplan DEF, whose die size wins where the file exists")
    parser.add_argument("--side", action="append", required=True, help="PATTERN[,PATTERN]=EDGE[:FROM-TO], stretch as fractions")
    parser.add_argument("--package", action="append", default=[])
    parser.add_argument("--strap-pitch", type=float, default=10.8)
    parser.add_argument("--strap-width", type=float, default=0.12)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--liberty", help="also write a timing stub: setup and clock-to-output of --inside ps at every pin")
    parser.add_argument("--inside", type=float, default=389.0, help="ps the partition takes between a pin and its flop")
    parser.add_argument("--inside-for", action="append", default=[], help="PATTERN=PS for pins with another share")
    parser.add_argument("--power-density", type=float, default=0.0, help="W/mm2 drawn from VDD, as leakage, for static IR")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    ports = module_ports(args.sources, args.module, package_values(args.package))
    rules = [parse_side(rule) for rule in args.side]
    groups = {}
    for name, direction, bus in ports:
        base = bus or name
        for patterns, edge, start, end in rules:
            if any(fnmatch.fnmatchcase(base, p) for p in patterns):
                groups.setdefault((edge, start, end), []).append((name, direction))
                break
        else:
            sys.exit("no --side rule for port %s" % name)

    width, height = args.width, args.height
    if args.size_from and os.path.exists(args.size_from):
        text = open(args.size_from).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        width, height = box[2] - box[0], box[3] - box[1]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO %s" % args.module, "  CLASS BLOCK ;", "  FOREIGN %s 0 0 ;" % args.module,
             "  ORIGIN 0 0 ;", "  SIZE %.3f BY %.3f ;" % (width, height), "  SYMMETRY X Y ;"]
    for (edge, start, end), members in sorted(groups.items()):
        layer = EDGE_LAYER[edge]
        length = width if edge in ("north", "south") else height
        low, high = start * length + 1.0, end * length - 1.0
        step = (high - low) / max(len(members), 1)
        if step < TRACK[layer][1]:
            sys.exit("%d pins do not fit on the %s edge stretch" % (len(members), edge))
        for index, (name, direction) in enumerate(members):
            centre = snap(low + (index + 0.5) * step, layer)
            half = PIN_WIDTH / 2
            if edge == "west":
                rect = (0.0, centre - half, PIN_DEPTH, centre + half)
            elif edge == "east":
                rect = (width - PIN_DEPTH, centre - half, width, centre + half)
            elif edge == "south":
                rect = (centre - half, 0.0, centre + half, PIN_DEPTH)
            else:
                rect = (centre - half, height - PIN_DEPTH, centre + half, height)
            lines += ["  PIN %s" % name, "    DIRECTION %s ;" % direction.upper(),
                      "    USE %s ;" % ("CLOCK" if name == "clk" else "SIGNAL"),
                      "    PORT", "      LAYER %s ;" % layer, "        RECT %.3f %.3f %.3f %.3f ;" % rect,
                      "    END", "  END %s" % name]

    straps = {"VDD": [], "VSS": []}
    x = args.strap_pitch / 2
    net = "VDD"
    while x + args.strap_width < width - 1.0:
        straps[net].append(snap(x, "M5") - args.strap_width / 2)
        net = "VSS" if net == "VDD" else "VDD"
        x += args.strap_pitch / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT", "      LAYER M5 ;"]
        lines += ["        RECT %.3f %.3f %.3f %.3f ;" % (left, 1.0, left + args.strap_width, height - 1.0) for left in straps[net]]
        lines += ["    END", "  END %s" % net]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3"):
        lines += ["    LAYER %s ;" % layer, "      RECT 0.000 0.000 %.3f %.3f ;" % (width, height)]
    lines += ["    LAYER M4 ;", "      RECT %.3f %.3f %.3f %.3f ;" % (PIN_DEPTH + 0.1, 0.0, width - PIN_DEPTH - 0.1, height)]
    lines += ["    LAYER M5 ;"]
    edges = sorted(left for lefts in straps.values() for left in lefts)
    left = PIN_DEPTH + 0.1
    for strap in edges:
        lines.append("      RECT %.3f %.3f %.3f %.3f ;" % (left, PIN_DEPTH + 0.1, strap - 0.1, height - PIN_DEPTH - 0.1))
        left = strap + args.strap_width + 0.1
    lines.append("      RECT %.3f %.3f %.3f %.3f ;" % (left, PIN_DEPTH + 0.1, width - PIN_DEPTH - 0.1, height - PIN_DEPTH - 0.1))
    lines += ["  END", "END %s" % args.module, "", "END LIBRARY"]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%s: %d signal pins, %.1f x %.1f um" % (args.output, len(ports), width, height))
    if args.liberty:
        shares = [(rule.split("=")[0], float(rule.split("=")[1])) for rule in args.inside_for]
        write_liberty(args.liberty, args.module, ports, width * height, args.inside, shares, args.power_density * width * height * 1e-3)


if __name__ == "__main__":
    main()
