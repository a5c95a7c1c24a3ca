#!/usr/bin/env python3
"""Targets that no single sign-off run measures, from the runs' reports and the final layouts."""

import argparse
import csv
import json
import os
import re
import sys

# the specification's limits
SUPPLY_V = 0.7
LIMITS = {
    "idle_ratio_pct": 15.0,
    "slvt_pct": 35.0,
    "utilization_pct": {"sqe_slice": 55.0, "sqe_copy": 52.0},
    "utilization_points": 1.0,
    "ir_sum_pct": 3.0,
    "ir_top_pct": 2.0,
    "sensor_drop_pct": 1.0,
}

LEVELS = ("tarazed_sqe", "sqe_slice", "sqe_copy")
COPIES = {"tarazed_sqe": 1, "sqe_slice": 4, "sqe_copy": 1}
PARTITIONS = ("sqe_slice", "sqe_copy")
RAILS = ("VDD", "VSS")
PIN_LAYER = "M5"

# The drop analysis hangs each partition's whole current on one node per M5 pin strap, the strap's centre,
# tied to the instance's terminal through 1 mohm. The row current must match the instance's power to within
# this share, or the reading below no longer describes the analysis.
ROW_CURRENT_TOLERANCE = 0.02
# how far from a strap's centre a stack that spans it may have its M5 node (nm)
STACK_REACH_NM = 500


class Result:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, text):
        print("%-5s %-24s %s" % ("PASS" if ok else "FAIL", name, text))
        if not ok:
            self.failed += 1


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable("missing %s" % path)
    return path


def report(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        try:
            return json.load(handle)
        except ValueError as problem:
            raise Unreadable("%s/report.json: %s" % (folder, problem))


def figure(data, name):
    value = data.get("figures", {}).get(name)
    if value is None:
        raise Unreadable("%s has no figure %s" % (data.get("name"), name))
    return float(value)


def own_rail_drop(data, rail):
    """A partition's own drop on one rail, from its sign-off report's ir items."""
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "drop/%s" % rail]
    if len(texts) != 1:
        raise Unreadable("%s has %d ir items drop/%s" % (data.get("name"), len(texts), rail))
    match = re.match(r"\s*([0-9.]+) %", texts[0])
    if not match:
        raise Unreadable("%s drop/%s: unparsed '%s'" % (data.get("name"), rail, texts[0]))
    return float(match.group(1))


def cell_counts(def_path):
    """Standard cells and SLVT cells of a DEF, fill, decap and taps aside."""
    total = 0
    slvt = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line) if inside else None
            if not match:
                continue
            master = match.group(1)
            if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                continue
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            total += 1
            slvt += master.endswith("_SL")
    return total, slvt


def nm(text):
    return int(round(float(text) * 1000))


def placements(def_path, masters):
    """Origin (nm) and orientation of every instance of the given masters in a DEF."""
    found = {}
    scale = None
    inside = False
    with open(need(def_path)) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = int(match.group(1))
                continue
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-" or fields[2] not in masters:
                continue
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                raise Unreadable("%s: unplaced or unparsed %s" % (def_path, fields[1]))
            x, y = (int(value) * 1000 // scale for value in match.group(1, 2))
            found[fields[1]] = (fields[2], x, y, match.group(3))
    if scale is None:
        raise Unreadable("%s has no UNITS line" % def_path)
    return found


def pin_straps(lef_path, macro, rail):
    """Size and the rail's pin rectangles on the pin layer (nm, macro frame) of a macro named or foreign as given."""
    size = None
    rects = []
    state = "outside"
    name = layer = None
    matched = False
    with open(need(lef_path)) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if state == "outside" and fields[0] == "MACRO" and len(fields) == 2:
                state, name = "macro", fields[1]
                matched = name == macro
                size, rects = None, []
            elif state == "macro" and fields[0] == "FOREIGN":
                matched = matched or fields[1] == macro
            elif state == "macro" and fields[0] == "SIZE":
                size = (nm(fields[1]), nm(fields[3]))
            elif state == "macro" and fields[0] == "ORIGIN" and (nm(fields[1]), nm(fields[2])) != (0, 0):
                raise Unreadable("%s: %s has an origin off 0 0" % (lef_path, name))
            elif state == "macro" and fields[:2] == ["PIN", rail]:
                state = "pin"
            elif state == "macro" and fields[:2] == ["END", name]:
                if matched:
                    break
                state = "outside"
            elif state == "pin" and fields[0] == "LAYER":
                layer = fields[1]
            elif state == "pin" and fields[0] == "RECT" and layer == PIN_LAYER:
                if len(fields) != 5:
                    raise Unreadable("%s: unparsed %s" % (lef_path, line.strip()))
                rects.append(tuple(nm(value) for value in fields[1:]))
            elif state == "pin" and fields[:2] == ["END", rail]:
                state = "macro"
    if not matched or size is None or not rects:
        raise Unreadable("%s: no %s pin shape of %s on %s" % (lef_path, rail, macro, PIN_LAYER))
    return size, rects


def place(rect, size, x, y, orientation):
    left, bottom, right, top = rect
    width, height = size
    if orientation in ("S", "FN"):
        left, right = width - right, width - left
    if orientation in ("S", "FS"):
        bottom, top = height - top, height - bottom
    if orientation not in ("N", "S", "FN", "FS"):
        raise Unreadable("orientation %s is not read" % orientation)
    return (left + x, bottom + y, right + x, top + y)


def analysis_settings(path):
    """Supply voltage, per-instance power and sheet resistances that the drop analysis was given."""
    with open(need(path)) as handle:
        text = handle.read()
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    ohms = re.search(r"set ::so::ohms \[list (.*?)\]\n", text)
    if not (volts and watts and ohms):
        raise Unreadable("%s: no volts, watts or ohms" % path)
    def pairs(body):
        words = re.findall(r'"((?:[^"\\]|\\.)*)"', body)
        if len(words) % 2:
            raise Unreadable("%s: odd list" % path)
        return {words[index].replace("\\", ""): float(words[index + 1]) for index in range(0, len(words), 2)}
    return float(volts.group(1)), pairs(watts.group(1)), pairs(ohms.group(1))


def terminal_voltages(path, rail):
    voltages = {}
    with open(need(path)) as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable("%s: unexpected header" % path)
        for number, row in enumerate(rows, 2):
            try:
                instance, terminal, voltage = row[0], row[1], float(row[5])
            except (IndexError, ValueError):
                raise Unreadable("%s:%d: unparsed line" % (path, number))
            if terminal == rail:
                voltages.setdefault(instance, []).append(voltage)
    if not voltages:
        raise Unreadable("%s: no %s terminal" % (path, rail))
    return voltages


def strap_segments(path, columns):
    """Segments of the current file that touch a pin-layer node on one of the given columns (x in nm)."""
    segments = {}
    with open(need(path)) as handle:
        header = handle.readline().strip().split(",")
        if header[:1] != ["Node0 Layer"] or header[-1:] != ["Current"] or len(header) != 7:
            raise Unreadable("%s: unexpected header" % path)
        for number, line in enumerate(handle, 2):
            fields = line.split(",")
            try:
                ends = ((fields[0], nm(fields[1]), nm(fields[2])), (fields[3], nm(fields[4]), nm(fields[5])))
                current = abs(float(fields[6]))
            except (IndexError, ValueError):
                raise Unreadable("%s:%d: unparsed line" % (path, number))
            if len(fields) != 7:
                raise Unreadable("%s:%d: unparsed line" % (path, number))
            for here, there in (ends, ends[::-1]):
                if here[0] == PIN_LAYER and here[1] in columns:
                    segments.setdefault(here, []).append((there, current))
    return segments


def pin_drops(folder, rail):
    """The top's drop at every partition's pin straps, where the top's via stacks land on them.

    Each strap is walked from its loaded centre to the first node on either side that a via joins to the
    layer above; the strap current on the way raises (VDD) or lowers (VSS) the voltage of the instance's
    terminal by I R. Returns {instance: (worst drop %, x, y, straps)}.
    """
    volts, watts, ohms = analysis_settings(os.path.join(folder, "ir", "%s.tcl" % rail))
    if abs(volts - SUPPLY_V) > 1e-6:
        raise Unreadable("the drop analysis ran at %g V, not %g V" % (volts, SUPPLY_V))
    if PIN_LAYER not in ohms:
        raise Unreadable("no sheet resistance of %s" % PIN_LAYER)
    sheet = ohms[PIN_LAYER]

    found = placements(os.path.join(folder, "layout", "final.def"), PARTITIONS)
    for level in PARTITIONS:
        count = sum(1 for master, *_ in found.values() if master == level)
        if count != COPIES[level]:
            raise Unreadable("%d instances of %s in the layout, not %d" % (count, level, COPIES[level]))

    straps = {}
    for instance, (master, x, y, orientation) in found.items():
        lef = os.path.join(folder, "macros", master, "signoff_view.lef")
        size, rects = pin_straps(lef, master, rail)
        straps[instance] = [place(rect, size, x, y, orientation) for rect in rects]
    for instance, rects in straps.items():
        for left, bottom, right, top in rects:
            if right - left >= top - bottom:
                raise Unreadable("%s has a %s pin shape that is not a vertical strap" % (instance, rail))
    columns = {(left + right) // 2 for rects in straps.values() for left, _, right, _ in rects}

    voltages = terminal_voltages(os.path.join(folder, "ir", "%s.voltage.csv" % rail), rail)
    segments = strap_segments(os.path.join(folder, "ir", "%s.current.csv" % rail), columns)

    drops = {}
    unchecked = []
    for instance, rects in sorted(straps.items()):
        if len(voltages.get(instance, [])) != 1:
            raise Unreadable("%s: %d %s terminals in the voltage file" % (instance, len(voltages.get(instance, [])), rail))
        loaded_voltage = voltages[instance][0]
        if instance not in watts:
            raise Unreadable("%s has no power in the drop analysis" % instance)
        row_current = 0.0
        loaded = stacked = 0
        worst = None
        for left, bottom, right, top in rects:
            column = (left + right) // 2
            width = right - left
            # the analysis rounds a strap's centre after placing the block, so it may lie a few nm off ours
            middle = (bottom + top) // 2
            near = [(PIN_LAYER, column, middle + offset) for offset in (0, 1, -1, 2, -2)]
            centre = next((node for node in near if node in segments), None)
            if centre is None:
                # Where one of the top's stacks spans the strap's centre, the analysis loads the stack's own
                # M5 node, and the stack is the landing. Its currents carry no sign, so the load on it is not
                # known, and the row current below counts the other straps.
                stack = [node for node in segments if node[1] == column and bottom <= node[2] <= top
                         and abs(node[2] - middle) <= STACK_REACH_NM
                         and any(there[0] != PIN_LAYER for there, _ in segments[node])]
                if not stack:
                    raise Unreadable("%s: no node at the centre of its %s strap at x = %.3f" % (instance, rail, column / 1000))
                node = min(stack, key=lambda each: abs(each[2] - middle))
                drop = 100.0 * (SUPPLY_V - loaded_voltage if rail == "VDD" else loaded_voltage) / SUPPLY_V
                if worst is None or drop > worst[0]:
                    worst = (drop, node[1] / 1000, node[2] / 1000, len(rects))
                stacked += 1
                continue
            loaded += 1
            row_current += sum(current for _, current in segments[centre])
            for direction in (-1, 1):
                node = centre
                previous = None
                rise = 0.0
                while not any(there[0] != PIN_LAYER for there, _ in segments.get(node, [])):
                    onward = [(there, current) for there, current in segments.get(node, [])
                              if there != previous and there[1] == column and (there[2] - node[2]) * direction > 0
                              and bottom <= there[2] <= top]
                    others = [there for there, _ in segments.get(node, []) if there != previous]
                    if len(onward) != 1 or (node != centre and len(others) != 1):
                        raise Unreadable("%s: strap at x = %.3f has no stack in reach, or a branch at y = %.3f"
                                         % (instance, column / 1000, node[2] / 1000))
                    there, current = onward[0]
                    rise += current * sheet * abs(there[2] - node[2]) / width
                    previous, node = node, there
                voltage = loaded_voltage + rise if rail == "VDD" else loaded_voltage - rise
                drop = 100.0 * (SUPPLY_V - voltage if rail == "VDD" else voltage) / SUPPLY_V
                if worst is None or drop > worst[0]:
                    worst = (drop, node[1] / 1000, node[2] / 1000, len(rects))
        # the straps of a block take near equal shares of its current, so those that a stack spans are
        # counted at the mean of the others
        # counted at the mean of the others. Where stacks span every centre, the drop at the instance's
        # terminal is the landing's, and the row current cannot be counted (said in the item).
        if loaded == 0:
            unchecked.append(instance)
            drops[instance] = worst
            continue
        if loaded * 2 < len(rects):
            raise Unreadable("%s: %d of %d %s straps have a loaded centre" % (instance, loaded, len(rects), rail))
        row_current *= (loaded + stacked) / loaded
        expected = watts[instance] / volts
        if abs(row_current - expected) > ROW_CURRENT_TOLERANCE * expected:
            raise Unreadable("%s: %.2f mA at its %s pin centres against %.2f mA of power; the analysis no longer "
                             "loads one row" % (instance, 1e3 * row_current, rail, 1e3 * expected))
        drops[instance] = worst
    return drops, found, voltages, unchecked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs (NAME-full, NAME-idle)")
    parser.add_argument("--build", default="build", help="flow build folder, for the final DEFs")
    parser.add_argument("--sensor", default="u_tsense")
    args = parser.parse_args()
    result = Result()

    runs = {}
    for level in LEVELS:
        for variant in ("full", "idle"):
            try:
                runs[(level, variant)] = report(os.path.join(args.runs, "%s-%s" % (level, variant)))
            except Unreadable as problem:
                result.item("report %s-%s" % (level, variant), False, str(problem))

    # standard-cell power: each level's own cells, the macros' and blocks' share taken out
    try:
        cells_mw = {}
        for variant in ("full", "idle"):
            total = 0.0
            for level, count in COPIES.items():
                if (level, variant) not in runs:
                    raise Unreadable("no report of %s-%s" % (level, variant))
                data = runs[(level, variant)]
                total += count * (figure(data, "power_mw") - figure(data, "macro_power_mw"))
            cells_mw[variant] = total
        if cells_mw["full"] <= 0:
            raise Unreadable("no standard-cell power at full load")
        ratio = 100.0 * cells_mw["idle"] / cells_mw["full"]
        result.item("idle power", ratio <= LIMITS["idle_ratio_pct"], "%.1f%% of full load (%.2f of %.2f mW of standard "
                    "cells, all levels; at most %.0f%%)" % (ratio, cells_mw["idle"], cells_mw["full"], LIMITS["idle_ratio_pct"]))
    except (Unreadable, ValueError) as problem:
        result.item("idle power", False, str(problem))

    # SLVT share, each level and the assembled design
    all_cells = 0
    all_slvt = 0
    complete = True
    for level, count in COPIES.items():
        path = os.path.join(args.build, level, "6_final.def")
        if not os.path.exists(path):
            result.item("slvt %s" % level, False, "missing %s" % path)
            complete = False
            continue
        cells, slvt = cell_counts(path)
        if not cells:
            result.item("slvt %s" % level, False, "no standard cell in %s" % path)
            complete = False
            continue
        share = 100.0 * slvt / cells
        result.item("slvt %s" % level, share <= LIMITS["slvt_pct"], "%.1f%% of %d cells" % (share, cells))
        all_cells += count * cells
        all_slvt += count * slvt
    if complete:
        share = 100.0 * all_slvt / all_cells
        result.item("slvt all", share <= LIMITS["slvt_pct"], "%.1f%% of %d cells (at most %.0f%%)" % (share, all_cells, LIMITS["slvt_pct"]))
    else:
        result.item("slvt all", False, "a level has no count")

    # utilization of the partitions
    points = LIMITS["utilization_points"]
    for level, target in LIMITS["utilization_pct"].items():
        try:
            if (level, "full") not in runs:
                raise Unreadable("no report of %s-full" % level)
            value = figure(runs[(level, "full")], "utilisation_pct")
            result.item("utilization %s" % level, abs(value - target) <= points,
                        "%.1f%% (target %.0f%%, within %.0f point)" % (value, target, points))
        except (Unreadable, ValueError) as problem:
            result.item("utilization %s" % level, False, str(problem))

    # static drop: the top's at every partition's pins, plus the partition's own, on each rail
    top = os.path.join(args.runs, "tarazed_sqe-full")
    for rail in RAILS:
        try:
            drops, found, voltages, unchecked = pin_drops(top, rail)
        except (Unreadable, OSError, ValueError, IndexError) as problem:
            for name in ("ir top", "ir sum", "ir own"):
                result.item("%s %s" % (name, rail), False, str(problem))
            continue

        for instance, (drop, x, y, count) in sorted(drops.items()):
            where = ("the stack landing on the loaded row, which stacks span on all %d straps (row current not counted)"
                     if instance in unchecked else "the worst stack landing beside the loaded row, %d straps") % count
            result.item("ir top %s %s" % (instance, rail), drop <= LIMITS["ir_top_pct"],
                        "%.2f%% at (%.3f, %.3f), %s (at most %.0f%%)" % (drop, x, y, where, LIMITS["ir_top_pct"]))
            level = found[instance][0]
            try:
                if (level, "full") not in runs:
                    raise Unreadable("no report of %s-full" % level)
                own = own_rail_drop(runs[(level, "full")], rail)
            except Unreadable as problem:
                result.item("ir sum %s %s" % (instance, rail), False, str(problem))
                continue
            result.item("ir sum %s %s" % (instance, rail), drop + own <= LIMITS["ir_sum_pct"],
                        "%.2f%% (top %.2f%% and %s's own %.2f%%; at most %.0f%%)"
                        % (drop + own, drop, level, own, LIMITS["ir_sum_pct"]))

        # the top's own cells: the sign-off item that would judge them is listed open for the partition rows
        own = [value for instance, values in voltages.items() if instance not in found and instance != args.sensor
               for value in values]
        if not own:
            result.item("ir own %s" % rail, False, "no instance of the top's own in the voltage file")
        else:
            worst = max(SUPPLY_V - value if rail == "VDD" else value for value in own)
            worst = 100.0 * worst / SUPPLY_V
            result.item("ir own %s" % rail, worst <= LIMITS["ir_top_pct"],
                        "%.2f%% at the top's own %d terminals (at most %.0f%%)" % (worst, len(own), LIMITS["ir_top_pct"]))

        # the sensor's pins
        values = voltages.get(args.sensor, [])
        if not values:
            result.item("sensor %s" % rail, False, "no %s terminal of %s" % (rail, args.sensor))
        else:
            drop = 100.0 * max(SUPPLY_V - value if rail == "VDD" else value for value in values) / SUPPLY_V
            result.item("sensor %s" % rail, drop <= LIMITS["sensor_drop_pct"],
                        "%.2f%% at %s's pins (at most %.0f%%)" % (drop, args.sensor, LIMITS["sensor_drop_pct"]))

    print("targets: %s" % ("PASS" if not result.failed else "FAIL, %d items" % result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
