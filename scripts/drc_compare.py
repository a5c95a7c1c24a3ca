#!/usr/bin/env python3
"""Markers by rule of the deck's parts on two windows of one region, before and after a change. A rule
with more markers after the change fails unless the stock list (a sign-off run's violations) names it."""

import argparse
import re
import sys
from collections import Counter


def markers(paths):
    count = Counter()
    for path in paths:
        text = open(path).read()
        if "<items>" not in text:
            sys.exit(f"drc_compare: no items section in {path}")
        count.update(re.findall(r"<category>'?([^<']+)'?</category>", text.split("<items>", 1)[1]))
    return count


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", nargs="+", required=True, help="report databases of the parts before")
parser.add_argument("--after", nargs="+", required=True, help="report databases of the parts after")
parser.add_argument("--stock", required=True, help="violations.txt of a sign-off run: rule names of stock classes")
args = parser.parse_args()

if len(args.before) != len(args.after):
    sys.exit("drc_compare: the two windows ran different parts")
stock = {line.split()[0] for line in open(args.stock) if line.strip()}
before = markers(args.before)
after = markers(args.after)
status = 0
for rule in sorted(set(before) | set(after)):
    if before[rule] == after[rule]:
        continue
    state = "stock" if rule in stock else "FAIL"
    if state == "FAIL" and after[rule] > before[rule]:
        status = 1
    print(f"{state:5} {rule}: {before[rule]} before, {after[rule]} after")
print(f"drc compare: {sum(before.values())} markers before, {sum(after.values())} after, "
      f"{'no rule beyond the stock classes grew' if status == 0 else 'a rule beyond the stock classes grew'}")
sys.exit(status)
