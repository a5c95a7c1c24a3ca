#!/usr/bin/env python3
"""Markers of a whole-die run of the kit's DRC deck, by rule, against the sign-off's stock classes.

A rule passes when it has no marker, or when the sign-off run of the same level listed it among the
markers that stock blocks break too (its drc/violations.txt, which holds only those). Any other rule
with a marker fails, and so does a report that is missing, does not parse or holds no rule.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def read_report(path):
    root = ElementTree.parse(path).getroot()
    # one rule of the deck has a blank name: its description starts with the rule's name
    listing = root.find("categories")
    names = {}
    for category in listing.iter("category") if listing is not None else []:
        name, text = category.findtext("name"), category.findtext("description") or ""
        if name is None:
            raise ValueError(f"{path}: a rule category without a name")
        names[name] = name.strip() or text.split(" :")[0].strip()
    if not names or "" in names.values():
        raise ValueError(f"{path}: no rule categories, or one without a name")
    rules = set(names.values())

    markers = collections.Counter()
    cells = collections.defaultdict(set)
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in names:
            raise ValueError(f"{path}: marker of an unknown rule {category!r}")
        rule = names[category]
        count = int(item.findtext("multiplicity") or "1")
        markers[rule] += count
        cells[rule].add(item.findtext("cell") or "?")
    return rules, markers, cells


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
    parser.add_argument("report", help="the deck's marker database (.lyrdb)")
    parser.add_argument("--stock", required=True, help="the sign-off run's drc/violations.txt")
    args = parser.parse_args()

    try:
        rules, markers, cells = read_report(args.report)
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

    clean = len(rules) - len(markers)
    print(f"{len(rules)} rules: {clean} without a marker, {len(markers) - failed} with stock markers only, "
          f"{failed} beyond the stock classes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
