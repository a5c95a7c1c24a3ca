#!/usr/bin/env python3
"""Markers of a whole-die run of the kit's DRC deck, by rule, against the sign-off's stock classes.

A rule passes when it has no marker, or when the sign-off run of the same level listed it among the
markers that stock blocks break too (its drc/violations.txt, which holds only those). Any other rule
with a marker fails, and so does a report that is missing, does not parse or holds no rule. A run split
into parts gives each report as PATH@LEFT,BOTTOM,RIGHT,TOP (um): only markers that touch that core
count, since the part's stream was cut outside it, and a marker found by two parts counts once.
A run split by rules instead gives the deck log of each part (--logs): each log lists every rule of the
deck as run or left, and a rule that no part ran fails. A rule that a stricter own check stands in for
(--stand-in RULE=REPORT) counts as run when that check's report holds no marker, and fails otherwise.
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"


def touches(value, core):
    points = [(float(x), float(y)) for x, y in re.findall(f"({NUMBER}),({NUMBER})", value)]
    if not points:
        raise ValueError(f"a marker without coordinates: {value!r}")
    if core is None:
        return True
    left, bottom, right, top = core
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs) <= right and max(xs) >= left and min(ys) <= top and max(ys) >= bottom


def read_report(path, core, seen, markers, cells):
    root = ElementTree.parse(path).getroot()

    # one rule of the deck has a blank name: its description starts with the rule's name, and
    listing = root.find("categories")
    names = {}
    for category in listing.iter("category") if listing is not None else []:
        name, text = category.findtext("name"), category.findtext("description") or ""
        if name is None:
            raise ValueError(f"{path}: a rule category without a name")
        # others run the name into the description, once or twice
        rule = (name.strip() or text).split(" :")[0].strip()
        half = len(rule) // 2
        names[name] = rule[:half] if len(rule) % 2 == 0 and rule[:half] == rule[half:] else rule
    if not names or "" in names.values():
        raise ValueError(f"{path}: no rule categories, or one without a name")

    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in names:
            raise ValueError(f"{path}: marker of an unknown rule {category!r}")
        rule, cell = names[category], item.findtext("cell") or "?"
        value = " ".join(each.text or "" for each in item.iter("value"))
        if not touches(value, core) or (rule, cell, value) in seen:
            continue
        seen.add((rule, cell, value))
        markers[rule] += int(item.findtext("multiplicity") or "1")
        cells[rule].add(cell)
    return set(names.values())


def report_argument(text):
    path, _, core = text.partition("@")
    if not core:
        return path, None
    box = [float(each) for each in core.split(",")]
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise argparse.ArgumentTypeError(f"not a core box: {core!r}")
    return path, box


def read_parts(paths):
    deck, ran = None, set()
    for path in paths:
        rules = {}
        with open(path) as log:
            for line in log:
                if line.startswith("RULE "):
                    fields = line.split()
                    if len(fields) != 4 or fields[1] not in ("RAN", "LEFT"):
                        raise ValueError(f"{path}: not a rule line: {line.strip()!r}")
                    rules[(int(fields[2]), fields[3])] = fields[1]
        if not rules:
            raise ValueError(f"{path}: no rule lines")
        if deck is not None and set(rules) != deck:
            raise ValueError(f"{path}: another deck than {paths[0]}")
        deck = set(rules)
        ran |= {rule for rule, state in rules.items() if state == "RAN"}
    return sorted(deck - ran)


def read_stand_in(text):
    rule, _, path = text.partition("=")
    if not rule or not path:
        raise ValueError(f"not RULE=REPORT: {text!r}")
    root = ElementTree.parse(path).getroot()
    listing = root.find("categories")
    if listing is None or not list(listing.iter("category")):
        raise ValueError(f"{path}: no rule categories")
    return rule, path, sum(int(item.findtext("multiplicity") or "1") for item in root.iter("item"))


def read_stock(path):
    stock = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: not a rule and a box: {line.strip()!r}")
            stock.add(fields[0])
    return stock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=report_argument,
                        help="the deck's marker databases (.lyrdb), each PATH or PATH@LEFT,BOTTOM,RIGHT,TOP")
    parser.add_argument("--stock", required=True, help="the sign-off run's drc/violations.txt")
    parser.add_argument("--logs", nargs="+", help="the deck logs of a run split by rules, one per report")
    parser.add_argument("--stand-in", action="append", default=[], help="RULE=REPORT of an own check in its place")
    args = parser.parse_args()

    seen, markers, cells, rules = set(), collections.Counter(), collections.defaultdict(set), set()
    try:
        for path, core in args.reports:
            found = read_report(path, core, seen, markers, cells)
            if rules and found != rules and not args.logs:
                raise ValueError(f"{path}: ran other rules than the first report")
            rules |= found
        if args.logs and len(args.logs) != len(args.reports):
            raise ValueError("one deck log is needed for every report")
        unrun = read_parts(args.logs) if args.logs else []
        stand_ins = [read_stand_in(each) for each in args.stand_in]
        stock = read_stock(args.stock)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = 0
    for rule in sorted(markers):
        where = ", ".join(sorted(cells[rule])[:4]) + (" ..." if len(cells[rule]) > 4 else "")
        if rule in stock:
            verdict = "STOCK"
        else:
            verdict = "FAIL "
            failed += 1
        print(f"{verdict} {rule:24s} {markers[rule]:8d}  in {where}")

    beyond = failed
    for rule, path, count in stand_ins:
        if count:
            print(f"FAIL  {rule:24s} {count:8d}  markers of the own check in its place ({path})")
            failed += 1
        else:
            print(f"OWN   {rule:24s} {count:8d}  the own check in its place ({path})")
        unrun = [(line, name) for line, name in unrun if name != rule]
    for line, rule in unrun:
        print(f"FAIL  {rule:24s} no part ran it (deck line {line})")

    clean = len(rules) - len(markers)
    print(f"{len(rules)} rules: {clean} without a marker, {len(markers) - beyond} with stock markers only, "
          f"{beyond} beyond the stock classes" + (f", {len(unrun)} not run" if args.logs else "")
          + (f", {failed - beyond} failed in the own check in place of a rule" if stand_ins else ""))
    return 1 if failed or unrun else 0


if __name__ == "__main__":
    sys.exit(main())
