#!/usr/bin/env python3
"""Measure the thermal sensor's surroundings on a routed top level (DEF) against its integration limits."""
import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (LAYERS, REPEATERS, ROOT, SENSOR_CLOCK, SUPPLIES, Netlist, Result, box_of, grow, lef_paths,
                             overlaps, read_def, read_lef, read_pin_rects, tcl_settings, unescape)

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")
ELEMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+(?:\d+\s+)?(?:(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\s+)*"
                     r"(?:\+\s+SHAPE\s+\S+\s+)?((?:\([^()]*\)\s*)+)"
                     r"(RECT\s*\([^()]*\)|(?!(?:NEW|ROUTED|FIXED|COVER)\b)[A-Za-z_]\w*)?")


def gap(a, b):
    return math.hypot(max(0.0, a[0] - b[2], b[0] - a[2]), max(0.0, a[1] - b[3], b[1] - a[3]))


def via_layers(name, vias):
    match = re.match(r"VIA(\d)(\d)", name, re.I)
    if match:
        return ["M" + match.group(1), "M" + match.group(2)]
    if name in vias:
        bottom = LAYERS.index(vias[name][0])
        return LAYERS[bottom:bottom + 2]
    return []


def read_shapes(path, vias):
    """Wires, vias and patches of every net, regular and special, as (layer, box) in um, and what was not read."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = {}
    unread = []
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        for entry in body.group(1).split(";\n") if body else []:
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            found = shapes.setdefault(unescape(name.group(1)), [])
            elements = ELEMENT.findall(entry)
            if len(elements) != len(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+M\d", entry)):
                unread.append(name.group(1))
            for layer, points, tail in elements:
                coords = []
                last = (0.0, 0.0)
                for x, y in POINT.findall(points):
                    last = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                    coords.append(last)
                for a, b in zip(coords, coords[1:]):
                    found.append((layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))))
                if tail.startswith("RECT"):
                    dx1, dy1, dx2, dy2 = (float(v) / units for v in re.findall(r"-?\d+", tail))
                    x, y = coords[-1]
                    found.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                elif tail:
                    x, y = coords[-1]
                    if not via_layers(tail, vias):
                        unread.append("%s via %s" % (name.group(1), tail))
                    for cut_layer in via_layers(tail, vias):
                        found.append((cut_layer, (x, y, x, y)))
    return shapes, unread


def sdc_clock_ports(path):
    return re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", open(path).read(), re.M)


def clock_trees(design, netlist, ports):
    """The nets of each clock port's tree, through repeaters and clock gates."""
    trees = {}
    for port in ports:
        if port not in design["pins"]:
            continue
        frontier = [design["pins"][port]["net"]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net not in design["nets"]:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]["pins"]:
                if inst == "PIN" or inst not in design["components"]:
                    continue
                master = design["components"][inst]["master"]
                if master.startswith(REPEATERS) and pin == "A":
                    frontier.append(netlist.net_of.get((inst, "Y")))
                elif master.startswith("ICG") and pin == "CLK":
                    frontier.append(netlist.net_of.get((inst, "GCLK")))
        trees[port] = seen
    return trees


def place_inside(outer, size, orient, inner_box):
    """An inner box of a block, from the block's own origin to the top's coordinates."""
    x, y = outer
    width, height = size
    x0, y0, x1, y1 = inner_box
    if orient in ("N", "FS"):
        left, right = x + x0, x + x1
    else:
        left, right = x + width - x1, x + width - x0
    if orient in ("N", "FN"):
        bottom, top = y + y0, y + y1
    else:
        bottom, top = y + height - y1, y + height - y0
    return (left, bottom, right, top)


def banks(args, inner, design, masters, settings, copy_name):
    """Centres of the staging banks in the top's coordinates, and where they came from."""
    comp = design["components"][copy_name]
    if comp["orient"] not in ("N", "FN", "S", "FS"):
        return {}, "copy partition turned %s, not handled" % comp["orient"]
    if not args.copy_def:
        dx, dy = (float(v) for v in settings["bank0_offset"])
        width, height = masters[comp["master"]]["size"]
        bank_height = float(settings["bank0_height"])
        box = place_inside(comp["at"], (width, height), comp["orient"], (dx, height - dy - bank_height, dx + 16.72, height - dy))
        return {"u_bank0": box}, "u_bank0 from the settings' offset (no copy partition DEF)"
    die = inner["die"]
    size = (die[2] - die[0], die[3] - die[1])
    found = {}
    for name, bank in inner["components"].items():
        match = re.match(r"(u_bank\d+)\b", name)
        if not match or not bank["master"].startswith("fakeram") or bank["at"] is None:
            continue
        width, height = masters[bank["master"]]["size"]
        x, y = bank["at"][0] - die[0], bank["at"][1] - die[1]
        found[match.group(1)] = place_inside(comp["at"], size, comp["orient"], (x, y, x + width, y + height))
    text = "%d banks from %s" % (len(found), os.path.basename(args.copy_def))
    if "u_bank0" in found:
        local = [name for name in inner["components"] if re.match(r"u_bank0\b", name)][0]
        x, y = inner["components"][local]["at"]
        height = masters[inner["components"][local]["master"]]["size"][1]
        text += ", u_bank0 %.3f um from its west and %.3f um from its north edge (settings %s)" % (
            x - die[0], die[3] - y - height, " ".join(settings.get("bank0_offset", ["none"])))
    return found, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of masters beyond the kit's cells and SRAMs and the sensor")
    parser.add_argument("--copy-def", help="DEF of the copy partition that the top holds, for its staging banks")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "tarazed_sqe_func.sdc"), help="SDC whose clocks are the top's")
    parser.add_argument("--settings", action="append", default=[], help="settings file read after the flow's own")
    parser.add_argument("--voltages", action="append", default=[], help="NET=FILE, instance voltages of a drop analysis")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    for path in [args.def_file, args.sdc] + args.settings + args.lef + ([args.copy_def] if args.copy_def else []) + \
            [item.split("=", 1)[-1] for item in args.voltages]:
        if not os.path.exists(path):
            sys.exit("FAIL  input              %s does not exist" % path)
    settings = tcl_settings([os.path.join(ROOT, "flow", "lib", "setup.tcl"), os.path.join(ROOT, "flow", "tarazed_sqe", "setup.tcl")] + args.settings)
    masters = read_lef(lef_paths(args))
    design = read_def(args.def_file)
    result = Result()

    sensor_name = settings.get("sensor_instance", "u_tsense")
    copy_cell = settings.get("copy_cell", "sqe_copy")
    copies = [name for name, comp in design["components"].items() if comp["master"] == copy_cell and comp["at"]]
    if sensor_name not in design["components"] or design["components"][sensor_name]["at"] is None or len(copies) != 1:
        result.item("placement", False, "%s placed: %s, %d copy partitions" % (sensor_name, sensor_name in design["components"], len(copies)))
        sys.exit(1)
    inner = read_def(args.copy_def) if args.copy_def else None
    if inner:
        die = inner["die"]
        masters[copy_cell] = dict(masters.get(copy_cell, {"pins": {}, "class": "BLOCK"}), size=(die[2] - die[0], die[3] - die[1]))
    unknown = sorted({comp["master"] for comp in design["components"].values() if comp["master"] not in masters})
    if unknown:
        result.item("views", False, "no LEF view for %s" % " ".join(unknown[:6]))
        sys.exit(1)

    sensor = box_of(design, masters, sensor_name)
    centre = ((sensor[0] + sensor[2]) / 2, (sensor[1] + sensor[3]) / 2)
    halo = float(settings.get("sensor_halo", 4.0))
    zone = float(settings.get("sensor_clock_zone", 10.0))
    halo_box = grow(sensor, halo)
    zone_box = grow(sensor, zone)
    print("      sensor                 %s at (%.3f, %.3f) to (%.3f, %.3f) um, centre (%.3f, %.3f)" % ((sensor_name,) + sensor + centre))

    # cells in the halo
    placed = {name: box_of(design, masters, name) for name, comp in design["components"].items() if comp["at"] and name != sensor_name}
    inside = sorted(name for name, box in placed.items() if overlaps(halo_box, box))
    nearest = min(placed, key=lambda name: gap(sensor, placed[name]))
    result.item("halo cells", not inside, "%d instances within %.0f um of the outline%s; nearest %s at %.2f um" % (
        len(inside), halo, (": " + ", ".join(inside[:4])) if inside else "", nearest, gap(sensor, placed[nearest])))

    # wires on the keep-off layers; the stacks that land on the sensor's own supply bars are its supply, and
    # the LEF leaves 0.1 um open around each bar for them
    keepoff = settings.get("sensor_keepoff_layers", ["M1", "M2", "M3", "M4", "M5"])
    shapes, unread = read_shapes(args.def_file, design["vias"])
    if unread:
        result.item("wires read", False, "%d path elements not understood: %s" % (len(unread), ", ".join(unread[:4])))
    bars = {net: [(sensor[0] + r[0], sensor[1] + r[1], sensor[0] + r[2], sensor[1] + r[3]) for r in rects]
            for net, rects in read_pin_rects(args, "tsense").items() if net in SUPPLIES}
    over = {}
    closest = None
    for net, found in shapes.items():
        for layer, box in found:
            if layer not in keepoff:
                continue
            if net in bars and layer == keepoff[-1] and any(overlaps(grow(bar, 0.1), box) for bar in bars[net]):
                continue
            distance = gap(sensor, box)
            if closest is None or distance < closest[0]:
                closest = (distance, net, layer)
            if overlaps(grow(halo_box, 1e-3), grow(box, 1e-4)):
                over.setdefault(layer, set()).add(net)
    count = sum(len(nets) for nets in over.values())
    result.item("keep-off wires", not over, "%d nets on %s over the sensor and its halo%s%s" % (
        count, "-".join((keepoff[0], keepoff[-1])), (": " + ", ".join("%s %s" % (layer, " ".join(sorted(nets)[:3])) for layer, nets in sorted(over.items()))) if over else "",
        "; nearest %s on %s at %.2f um from the outline" % (closest[1], closest[2], closest[0]) if closest else ""))

    # other clocks in the zone
    netlist = Netlist(design, masters)
    trees = clock_trees(design, netlist, sdc_clock_ports(args.sdc))
    if not trees or SENSOR_CLOCK not in trees:
        result.item("clock zone", False, "clock ports of %s not found in the DEF (%s)" % (os.path.basename(args.sdc), " ".join(trees) or "none"))
    else:
        near = {}
        closest = None
        for port, nets in trees.items():
            if port == SENSOR_CLOCK:
                continue
            for net in sorted(nets):
                boxes = [box for layer, box in shapes.get(net, [])]
                boxes += [placed[inst] for inst, pin in design["nets"][net]["pins"] if inst in placed
                          and not masters[design["components"][inst]["master"]]["class"].startswith("BLOCK")]
                for box in boxes:
                    distance = gap(sensor, box)
                    if closest is None or distance < closest[0]:
                        closest = (distance, net, port)
                    if overlaps(zone_box, grow(box, 1e-4)):
                        near.setdefault(port, set()).add(net)
        result.item("clock zone", not near, "%d nets of %s within %.0f um%s; nearest %s of %s at %.2f um" % (
            sum(len(nets) for nets in near.values()), "/".join(port for port in trees if port != SENSOR_CLOCK), zone,
            (": " + ", ".join(sorted(set().union(*near.values())))[:200]) if near else "", closest[1], closest[2], closest[0]))

    # the copy partition's own clock tree, which the top's DEF does not show
    if args.copy_def:
        comp = design["components"][copies[0]]
        die = inner["die"]
        size = (die[2] - die[0], die[3] - die[1])
        inner_shapes, unread = read_shapes(args.copy_def, inner["vias"])
        if unread:
            result.item("copy wires read", False, "%d path elements not understood: %s" % (len(unread), ", ".join(unread[:4])))
        inner_trees = clock_trees(inner, Netlist(inner, masters), ["clk"])
        near = set()
        closest = None
        for net in sorted(inner_trees.get("clk", [])):
            boxes = [box for layer, box in inner_shapes.get(net, [])]
            boxes += [box_of(inner, masters, inst) for inst, pin in inner["nets"][net]["pins"]
                      if inst in inner["components"] and inner["components"][inst]["at"] and inner["components"][inst]["master"] in masters
                      and not masters[inner["components"][inst]["master"]]["class"].startswith("BLOCK")]
            for box in boxes:
                box = place_inside(comp["at"], size, comp["orient"], (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]))
                distance = gap(sensor, box)
                if closest is None or distance < closest[0]:
                    closest = (distance, net)
                if overlaps(zone_box, grow(box, 1e-4)):
                    near.add(net)
        result.item("copy clock zone", bool(inner_trees.get("clk")) and not near, "%d of %d nets of %s's clk tree within %.0f um%s" % (
            len(near), len(inner_trees.get("clk", [])), copies[0], zone, "; nearest %s at %.2f um" % (closest[1], closest[0]) if closest else ""))

    # nearest staging bank
    found, origin = banks(args, inner, design, masters, settings, copies[0])
    limit = float(settings.get("sensor_bank_distance", 40.0))
    if not found:
        result.item("bank distance", False, origin)
    else:
        distances = {name: math.hypot(centre[0] - (box[0] + box[2]) / 2, centre[1] - (box[1] + box[3]) / 2) for name, box in found.items()}
        bank = min(distances, key=distances.get)
        result.item("bank distance", distances[bank] <= limit, "%.1f um from the centre to %s's (at most %.0f); %s" % (distances[bank], bank, limit, origin))

    # drop at the supply pins
    limit = float(settings.get("sensor_drop_pct", 1.0))
    drops = {}
    for item in args.voltages:
        net, path = item.split("=", 1)
        for row in csv.DictReader(open(path)):
            if row.get("Instance") == sensor_name:
                volts = float(row["Voltage"])
                drops[net] = max(drops.get(net, 0.0), 100.0 * abs((args.supply - volts) if net == "VDD" else volts) / args.supply)
    missing = sorted(SUPPLIES - set(drops))
    result.item("supply drop", not missing and all(v <= limit for v in drops.values()), "%s at the pins (at most %.1f%%)%s" % (
        ", ".join("%s %.2f%%" % item for item in sorted(drops.items())) or "nothing", limit, ("; no figure for " + " ".join(missing)) if missing else ""))

    print("sensor measure: %s" % ("FAIL, %d items" % result.failed if result.failed else "PASS"))
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
