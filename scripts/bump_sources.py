#!/usr/bin/env python3
"""Supply feed points for static IR: each bump as points of its pad on its rail's M9 straps."""
import argparse
import math
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(bump_\w+)\s+\{?([^}]+?)\}?\s*$", line)
        if match:
            values[match.group(1)] = [float(v) for v in match.group(2).split()]
    return values


def straps(def_path, layer):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pattern = r"(?:ROUTED|NEW)\s+%s\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)" % layer
        for width, x1, y1, x2, y2 in re.findall(pattern, entry):
            x1, y1 = float(x1) / units, float(y1) / units
            x2 = x1 if x2 == "*" else float(x2) / units
            y2 = y1 if y2 == "*" else float(y2) / units
            if abs(x1 - x2) < 1e-6:
                found.setdefault(name.group(1), []).append((x1, min(y1, y2), max(y1, y2)))
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a DEF of the top with its power grid")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "tarazed_sqe", "setup.tcl"))
    parser.add_argument("--step", type=float, default=4.0, help="spacing of points along a strap under a pad, um")
    parser.add_argument("--vsrc", help="also write the bump centres as source files for the router's own drop analysis, FILE.NET")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    value = settings(args.settings)
    pitch = value["bump_pitch"][0]
    offset = value["bump_offset"][0]
    first_x, first_y = value["bump_first_vdd"]
    half = value["bump_pad"][0] / 2
    die, found = straps(args.def_file, "M9")

    # the array continues to every site whose pad lies on the die, also west and south of the first one
    lowest = lambda start: start - pitch * math.floor((start - half) / pitch)
    lines = ["[power]"]
    for net, shift in (("VDD", 0.0), ("VSS", offset)):
        points = []
        y = lowest(first_y + shift)
        while y + half <= die[3]:
            x = lowest(first_x + shift)
            while x + half <= die[2]:
                for strap_x, low, high in sorted(found.get(net, [])):
                    if abs(strap_x - x) > half or low > y - half or high < y + half:
                        continue
                    along = y - half + args.step / 2
                    while along < y + half:
                        points.append((strap_x, along))
                        along += args.step
                x += pitch
            y += pitch
        if not points:
            raise SystemExit("no %s strap on M9 under any bump in %s" % (net, args.def_file))
        if args.vsrc:
            with open("%s.%s" % (args.vsrc, net), "w") as out:
                y = lowest(first_y + shift)
                while y + half <= die[3]:
                    x = lowest(first_x + shift)
                    while x + half <= die[2]:
                        out.write("%.3f, %.3f, %.1f, %.3f\n" % (x, y, 2 * half, args.volts if net == "VDD" else 0.0))
                        x += pitch
                    y += pitch
        lines.append("sources.%s = [" % net)
        lines += ['  ["M9", %.3f, %.3f],' % point for point in points]
        lines.append("]")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%s: %d VDD and %d VSS points" % (args.output, sum(1 for l in lines if l.startswith("  ") and lines.index(l) < lines.index("sources.VSS = [")),
                                           sum(1 for l in lines[lines.index("sources.VSS = ["):] if l.startswith("  "))))


if __name__ == "__main__":
    main()
