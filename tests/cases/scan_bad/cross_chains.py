#!/usr/bin/env python3
"""Copy a routed netlist with the first flop of one chain fed from another chain's scan input."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=1, help="the chain whose first flop is moved")
    parser.add_argument("--source", type=int, default=0, help="the chain whose input it takes")
    args = parser.parse_args()

    parts = open(args.netlist).read().split(";")
    readers = {}
    for number, part in enumerate(parts):
        instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", part)
        if not instance:
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", part):
            if pin not in ("Y", "QN"):
                readers.setdefault(net.strip(), []).append((instance.group(1), pin, number))

    # from the port through its input buffers and inverters to the first SI pin
    def first_flop(index):
        net = "scan_in[%d]" % index
        for _ in range(100):
            loads = readers.get(net, [])
            for cell, pin, number in loads:
                if cell.startswith("SDFH") and pin == "SI":
                    return net, number
            buffers = [number for cell, pin, number in loads if re.match(r"(BUF|HB|INV)", cell)]
            if len(buffers) != 1:
                break
            net = re.search(r"\.Y\(([^()]*)\)", parts[buffers[0]]).group(1).strip()
        sys.exit("no single path from scan_in[%d] to a flop" % index)

    old_net, number = first_flop(args.chain)
    new_net, _ = first_flop(args.source)
    parts[number] = parts[number].replace(".SI(%s)" % old_net, ".SI(%s)" % new_net)
    with open(args.out, "w") as out:
        out.write(";".join(parts))
    name = re.match(r"\s*\w+\s+(\S+)", parts[number]).group(1)
    print("%s: SI of %s moved from %s to %s" % (args.out, name, old_net, new_net))


if __name__ == "__main__":
    main()
