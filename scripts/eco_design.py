#!/usr/bin/env python3
"""The design description of an ECO's patched tree, with its sources and bench read from that tree."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tree", required=True, help="the patched copy of the tree, from the project's root")
parser.add_argument("--design", default="designs/tarazed_sqe.json", help="the description, inside the tree")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(f"{args.tree}/{args.design}") as source:
    design = json.load(source)
design["files"] = [f"{args.tree}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{args.tree}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{args.tree}/{path}" for path in design["bench"].get("inc", [])]
with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
