#!/usr/bin/env python3
"""Targets that no single sign-off run measures, from the runs' reports and the final layouts.

Idle-to-full standard-cell power over all levels, SLVT share per level and overall, utilization of the
partitions, the static drop summed across levels, and the drop at the sensor's supply pins.
"""

import argparse
import csv
import glob
import json
import os
import re
import sys

SLICES = 4
LIMITS = {"idle_ratio_pct": 15.0, "slvt_pct": 35.0, "ir_top_pct": 2.0, "ir_sum_pct": 3.0, "sensor_drop_pct": 1.0}
PARTITIONS = r"u_slice[0-3]$|u_copy$"
UTILIZATION = {"sqe_slice": 55.0, "sqe_copy": 52.0}
SUPPLY_V = 0.7


class Result:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, text):
        print("%-5s %-22s %s" % ("PASS" if ok else "FAIL", name, text))
        if not ok:
            self.failed += 1


def report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    with open(path) as handle:
        return json.load(handle)


def figure(data, name):
    value = data.get("figures", {}).get(name)
    if value is None:
        raise KeyError("%s has no figure %s" % (data.get("name"), name))
    return float(value)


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


def own_drop(folder, net):
    """Worst drop in per cent over the top's own instances, the partitions aside."""
    path = os.path.join(folder, "ir", "%s.voltage.csv" % net)
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if re.match(PARTITIONS, row["Instance"]):
                continue
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if net == "VDD" else voltage
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise ValueError("no instance in %s" % path)
    return 100.0 * worst / SUPPLY_V


def sensor_drop(folder, instance):
    """Worst drop in per cent at the instance's pins, from the drop analysis' voltage files."""
    worst = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, "ir", "%s.voltage.csv" % net)
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        drops = []
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row["Instance"] != instance:
                    continue
                voltage = float(row["Voltage"])
                drops.append(SUPPLY_V - voltage if net == "VDD" else voltage)
        if not drops:
            raise ValueError("no pin of %s in %s" % (instance, path))
        worst[net] = 100.0 * max(drops) / SUPPLY_V
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs (NAME-full, NAME-idle)")
    parser.add_argument("--build", default="build", help="flow build folder, for the final DEFs")
    parser.add_argument("--sensor", default="u_tsense")
    args = parser.parse_args()
    result = Result()

    try:
        runs = {(level, variant): report(os.path.join(args.runs, "%s-%s" % (level, variant)))
                for level in ("tarazed_sqe", "sqe_slice", "sqe_copy") for variant in ("full", "idle")}
    except FileNotFoundError as missing:
        result.item("reports", False, "missing %s" % missing)
        return 1
    copies = {"tarazed_sqe": 1, "sqe_slice": SLICES, "sqe_copy": 1}

    # standard-cell power: each level's own cells, the macros' and blocks' share taken out
    cells_mw = {}
    for variant in ("full", "idle"):
        total = 0.0
        for level, count in copies.items():
            data = runs[(level, variant)]
            total += count * (figure(data, "power_mw") - figure(data, "macro_power_mw"))
        cells_mw[variant] = total
    ratio = 100.0 * cells_mw["idle"] / cells_mw["full"] if cells_mw["full"] > 0 else float("inf")
    result.item("idle power", ratio <= LIMITS["idle_ratio_pct"], "%.1f%% of full load (%.2f of %.2f mW of standard cells, "
                "all levels; at most %.0f%%)" % (ratio, cells_mw["idle"], cells_mw["full"], LIMITS["idle_ratio_pct"]))

    # SLVT share, each level and the assembled design
    all_cells = 0
    all_slvt = 0
    for level, count in copies.items():
        path = os.path.join(args.build, level, "6_final.def")
        if not os.path.exists(path):
            result.item("slvt %s" % level, False, "missing %s" % path)
            continue
        cells, slvt = cell_counts(path)
        share = 100.0 * slvt / cells if cells else float("inf")
        result.item("slvt %s" % level, share <= LIMITS["slvt_pct"], "%.1f%% of %d cells" % (share, cells))
        all_cells += count * cells
        all_slvt += count * slvt
    share = 100.0 * all_slvt / all_cells if all_cells else float("inf")
    result.item("slvt all", share <= LIMITS["slvt_pct"], "%.1f%% of %d cells (at most %.0f%%)" % (share, all_cells, LIMITS["slvt_pct"]))

    # utilization of the partitions
    for level, target in UTILIZATION.items():
        value = figure(runs[(level, "full")], "utilisation_pct")
        result.item("utilization %s" % level, abs(value - target) <= 3.0, "%.1f%% (target %.0f%%, within 3 points)" % (value, target))

    # static drop: the top's grid and the worst partition's own add up on the way to a partition's cell. The
    # top's figure is the worst of its own instances: the top's run sinks each partition's whole current at
    # one row of its M5 pins, which the partition's own grid spreads in fact (signoff/pending)
    try:
        top_drop = max(own_drop(os.path.join(args.runs, "tarazed_sqe-full"), net) for net in ("VDD", "VSS"))
    except (FileNotFoundError, ValueError, KeyError) as problem:
        result.item("ir top", False, str(problem))
        top_drop = float("inf")
    else:
        result.item("ir top", top_drop <= LIMITS["ir_top_pct"], "%.2f%% at the top's own instances (at most %.0f%%)" % (top_drop, LIMITS["ir_top_pct"]))
    part_drop = max(figure(runs[(level, "full")], "ir_drop_pct") for level in ("sqe_slice", "sqe_copy"))
    result.item("ir sum", top_drop + part_drop <= LIMITS["ir_sum_pct"],
                "%.2f%% (top %.2f%% and partition %.2f%%; at most %.0f%%)" % (top_drop + part_drop, top_drop, part_drop, LIMITS["ir_sum_pct"]))

    # the sensor's supply pins
    try:
        drop = sensor_drop(os.path.join(args.runs, "tarazed_sqe-full"), args.sensor)
        result.item("sensor drop", max(drop.values()) <= LIMITS["sensor_drop_pct"],
                    "VDD %.2f%%, VSS %.2f%% at %s's pins (at most %.0f%%)" % (drop["VDD"], drop["VSS"], args.sensor, LIMITS["sensor_drop_pct"]))
    except (FileNotFoundError, ValueError, KeyError) as problem:
        result.item("sensor drop", False, str(problem))

    print("targets: %s" % ("PASS" if not result.failed else "FAIL, %d items" % result.failed))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
