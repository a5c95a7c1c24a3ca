#!/usr/bin/env python3
"""Hold a placed level (DEF) and its flow settings to the floorplan and scan targets."""
import argparse
import csv
import fnmatch
import glob
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# cells that pass a signal on unchanged or inverted, clock inverters that repair sizes in among them
REPEATERS = ("BUF", "INV", "HB", "CKINV")

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# targets from the specification and the plan: edges of the ports, top routing layer
PIN_SIDES = {
    "tarazed_sqe": [(["clk", "axi_clk", "sens_clk", "rst_n", "scan_*", "cmd_*", "axil_*"], {"west"}),
                    (["dop*", "cpl*", "cpi_*", "cpo_*"], {"east"})],
    "sqe_slice": [(["req_*", "wake"], {"south"}), (["dop_*", "cpl_*"], {"east"})],
    "sqe_copy": [(["cpi_*", "cpo_*"], {"east"}), (["req_*", "op_*", "opc_*"], {"north", "west"})],
}
TOP_LAYER = {"tarazed_sqe": "M7", "sqe_slice": "M5", "sqe_copy": "M5"}
CHANNEL_MAX = 12.0
SENSOR_CLOCK = "sens_clk"
ASYNC_PORTS = {"rst_n"}
SUPPLIES = {"VDD", "VSS"}
# channels hold repeaters and pipeline stages: flops, their clock gates, and the last gate before a flop or a
# partition pin (a skid buffer's selection); tie cells of the partitions' constant pins sit there too
CHANNEL_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|DFF|SDF|ICG|TIE|TAPCELL|FILLER|DECAP)")


class Result:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, text):
        state = {True: "PASS", False: "FAIL", None: "OPEN"}[ok]
        if ok is False:
            self.failed += 1
        print("%-5s %-22s %s" % (state, name, text))


def tcl_settings(paths):
    values = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            text = match.group(2)
            if text.startswith("{") and text.endswith("}"):
                values[match.group(1)] = text[1:-1].split()
            elif text.startswith("[") or text.startswith("$"):
                continue
            else:
                values[match.group(1)] = text
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"dir": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["dir"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_pin_rects(args, master):
    """Rectangles of each pin of a master, from the LEF files, in um relative to its origin."""
    rects = {}
    for path in lef_paths(args):
        text = open(path).read()
        block = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(master), re.escape(master)), text, re.S | re.M)
        if not block:
            continue
        for pin, body in re.findall(r"PIN (\S+)(.*?)END \1", block.group(1), re.S):
            rects[pin] = [tuple(float(v) for v in r) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        return rects
    return rects


def lef_paths(args):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
    return paths + [os.path.join(ROOT, "views", "tsense", "tsense.lef")] + args.lef


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": 0}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = lambda v: float(v) / units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(scale(v) for v in die.groups())
    design["rows"] = [(scale(x), scale(y), int(nx), int(ny), scale(sx), scale(sy))
                      for x, y, nx, ny, sx, sy in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "at": (scale(place.group(2)), scale(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "dir": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "at": (scale(place.group(1)), scale(place.group(2))) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        kind = re.search(r"-\s+(PLACEMENT|LAYER\s+\S+)", entry)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if kind and rect:
            soft = "SOFT" in entry or "PARTIAL" in entry
            design["blockages"].append((kind.group(1).split()[-1], soft, tuple(scale(v) for v in rect.groups())))

    design["vias"] = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        # a generated via without ROWCOL has one cut
        array = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", entry)
        layers = re.findall(r"RECT\s+(\S+)\s+\(", entry)
        if name and rule:
            design["vias"][name.group(1)] = (rule.group(1), int(array.group(1)) * int(array.group(2)) if array else 1)
        elif name and layers:
            bottom = min((l for l in layers if l in LAYERS), key=LAYERS.index)
            design["vias"][name.group(1)] = (bottom, layers.count("V" + bottom[1:]))
    design["special_vias"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\w*)", entry):
            design["special_vias"].append((unescape(name.group(1)), scale(x), scale(y), via))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", entry)[0]
        pins = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        wires = []
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*(?:[A-Za-z_]\S*\s*)?)+)", entry):
            coords = []
            last = (0.0, 0.0)
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                last = (last[0] if x == "*" else scale(x), last[1] if y == "*" else scale(y))
                coords.append(last)
            wires.append((layer, coords))
        design["nets"][unescape(match.group(1))] = {"pins": pins, "wires": wires}
    return design


def box_of(design, masters, name):
    comp = design["components"][name]
    width, height = masters[comp["master"]]["size"]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = comp["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=1e-3):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for name, net in design["nets"].items():
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = name
                    if design["pins"].get(pin, {}).get("dir") == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = name
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[name] = (inst, pin)

    def master(self, inst):
        return self.masters.get(self.design["components"][inst]["master"], {"pins": {}, "class": "", "size": (0, 0)})

    def direction(self, inst, pin):
        if inst not in self.design["components"]:
            return None
        return self.master(inst)["pins"].get(pin, {}).get("dir")

    def feeds_flops_only(self, inst):
        """The cell drives only flop data pins or partition pins, directly or through repeaters."""
        outputs = [pin for pin, info in self.master(inst)["pins"].items() if info["dir"] == "OUTPUT"]
        frontier = [self.net_of.get((inst, pin)) for pin in outputs]
        for _ in range(8):
            following = []
            for net in frontier:
                if net is None:
                    return False
                for other, pin in self.design["nets"][net]["pins"]:
                    if other == inst or self.direction(other, pin) != "INPUT":
                        continue
                    master = self.design["components"][other]["master"]
                    if master.startswith(REPEATERS):
                        following.append(self.net_of.get((other, "Y")))
                    elif not (self.is_flop(other) and pin in ("D", "SI")) and not self.master(other)["class"].startswith("BLOCK"):
                        return False
            if not following:
                return True
            frontier = following
        return False

    def is_flop(self, inst):
        name = self.design["components"][inst]["master"]
        return bool(re.match(r"^(DFF|SDF)", name))

    def clock_pin(self, inst):
        for pin, info in self.master(inst)["pins"].items():
            if info["use"] == "CLOCK" or pin in ("CLK", "clk"):
                return pin
        return None

    def source(self, inst, pin, through=REPEATERS + ("ICG",)):
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None or net not in self.driver:
                return None, None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return "PIN", pin
            master = self.design["components"][inst]["master"]
            if not master.startswith(through):
                return inst, pin
            pin = "CLK" if master.startswith("ICG") else "A"
        return None, None

    def clock(self, inst):
        pin = self.clock_pin(inst)
        if pin is None:
            return None
        kind, name = self.source(inst, pin)
        return name if kind == "PIN" else None

    def first_stage(self, inst, own):
        kind, name = self.source(inst, "D", through=REPEATERS)
        if kind == "PIN":
            return name in ASYNC_PORTS
        if kind is None:
            return False
        other = self.clock(kind)
        return other is not None and other != own

    def next_stop(self, net, index, allow_block):
        """The next SI pin, scan output or block pin from a net, through buffers and inverters."""
        frontier = [net]
        seen = set()
        for _ in range(64):
            buffers = []
            for name in frontier:
                if name in seen:
                    continue
                seen.add(name)
                pins = self.design["nets"][name]["pins"]
                if ("PIN", "scan_out[%d]" % index) in pins:
                    return "end", None
                for inst, pin in pins:
                    if inst != "PIN" and pin == "SI" and self.is_flop(inst):
                        return "flop", inst
                for inst, pin in pins:
                    if allow_block and inst != "PIN" and self.master(inst)["class"].startswith("BLOCK") and self.direction(inst, pin) == "INPUT":
                        return "block", inst
                for inst, pin in pins:
                    if inst != "PIN" and pin == "A" and self.design["components"][inst]["master"].startswith(REPEATERS):
                        out = self.net_of.get((inst, "Y"))
                        if out:
                            buffers.append(out)
            frontier = buffers
            if not frontier:
                break
        return "open", None

    def chain(self, index):
        net = self.net_of.get(("PIN", "scan_in[%d]" % index))
        flops = []
        while net:
            kind, inst = self.next_stop(net, index, not flops)
            if kind == "end":
                return flops, "stitched"
            if kind == "block":
                return flops, "through %s" % inst
            if kind == "open" or inst in flops:
                return flops, "open"
            flops.append(inst)
            net = self.net_of.get((inst, "QN")) or self.net_of.get((inst, "Q"))
        return flops, "open"


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def check_pins(result, level, design):
    wrong = []
    for patterns, sides in PIN_SIDES.get(level, []):
        for name, pin in design["pins"].items():
            base = name.split("[")[0]
            if not any(fnmatch.fnmatchcase(base, p) for p in patterns) or pin["at"] is None or pin["net"] in SUPPLIES:
                continue
            side = side_of(pin["at"], design["die"])
            if side not in sides:
                wrong.append("%s on %s" % (name, side))
    result.item("pin sides", not wrong, "%d ports off their edge%s" % (len(wrong), (": " + ", ".join(wrong[:5])) if wrong else ""))


def check_layers(result, level, design, settings):
    limit = layer_index(TOP_LAYER[level])
    layers = settings.get("signal_layers", "")
    top_setting = layers.split("-")[-1] if layers else ""
    result.item("routing layers", layer_index(top_setting) == limit,
                "signal layers %s in the settings, %s required" % (layers or "unset", TOP_LAYER[level]))
    high = [n for n, p in design["pins"].items() if p["layer"] and layer_index(p["layer"]) > limit and p["net"] not in SUPPLIES]
    routed = [(n, layer) for n, net in design["nets"].items() for layer, _ in net["wires"] if layer_index(layer) > limit]
    wired = sum(1 for net in design["nets"].values() if net["wires"])
    text = "%d ports above %s" % (len(high), TOP_LAYER[level])
    text += ", %d wires above it" % len(routed) if wired else ", not routed"
    result.item("layers used", not high and not routed, text)


def check_scan(result, level, design, netlist, settings, stitched):
    limit = int(settings.get("scan_chain_limit", 1500))
    ports = sorted(int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]", n) for n in design["pins"]) if m)
    states = {}
    for index in ports:
        flops, state = netlist.chain(index)
        states[index] = state
        if state.startswith("through"):
            result.item("scan chain %d" % index, True, "goes into %s" % state[8:])
            continue
        if state != "stitched" or not flops:
            continue
        clocks = {netlist.clock(f) for f in flops}
        last = flops[-1]
        ends_on_first = netlist.first_stage(last, netlist.clock(last))
        ok = len(clocks) == 1 and len(flops) <= limit and not ends_on_first
        result.item("scan chain %d" % index, ok, "%d flops, clocks %s%s" % (
            len(flops), ",".join(sorted(str(c) for c in clocks)), ", ends on a first synchronizer stage" if ends_on_first else ""))
    unstitched = [i for i, s in states.items() if s not in ("stitched",) and not s.startswith("through")]
    if unstitched:
        result.item("scan stitched", False if stitched else None,
                    "%d of %d chains not stitched (%s)" % (len(unstitched), len(ports), ",".join(map(str, unstitched[:8]))))
    else:
        result.item("scan stitched", True, "%d chains" % len(ports))


def core_box(design, settings):
    if not design["rows"]:
        return grow(design["die"], -float(settings.get("core_margin", 0.0)))
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[4] for r in design["rows"]), max(r[1] + 0.27 for r in design["rows"]))


def check_utilization(result, level, design, masters, settings, targets, growth):
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None or comp["at"] is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif not comp["master"].startswith(("FILLER", "DECAP")):
            cells += area
    measured = 100.0 * (cells + macros) / core_area
    target = targets.get(level)
    if target is None:
        result.item("utilization", True, "%.1f%% of the core (no target at this level)" % measured)
        return
    projected = 100.0 * (cells * growth + macros) / core_area
    tolerance = float(targets["tolerance"])
    result.item("utilization", abs(projected - target) <= tolerance,
                "%.1f%% placed, %.1f%% with %.2f growth, target %.0f%% +-%.0f" % (measured, projected, growth, target, tolerance))


def check_banks(result, design):
    banks = {}
    for name, comp in design["components"].items():
        match = re.search(r"u_bank(\d)", name)
        if match and comp["master"].startswith("fakeram"):
            banks[int(match.group(1))] = comp
    if len(banks) != 8:
        result.item("bank mirroring", False, "%d staging banks found, 8 expected" % len(banks))
        return
    wrong = [i for i, c in banks.items() if c["orient"] != ("FN" if i % 2 == 0 else "N")]
    order = sorted(banks, key=lambda i: banks[i]["at"][0]) == list(range(8))
    result.item("bank mirroring", not wrong and order,
                "even banks mirrored (pins east), odd unmirrored, west to east%s" % (
                    "" if not wrong else "; wrong: " + ",".join("u_bank%d %s" % (i, banks[i]["orient"]) for i in wrong)))


def bank0_centre(args, design, masters, settings):
    copy = [n for n, c in design["components"].items() if c["master"] == settings.get("copy_cell", "sqe_copy")]
    if not copy:
        return None, "no copy partition"
    box = box_of(design, masters, copy[0])
    if args.copy_def:
        inner = read_def(args.copy_def)
        for name, comp in inner["components"].items():
            if re.search(r"u_bank0\b", name) and comp["master"].startswith("fakeram"):
                width, height = masters[comp["master"]]["size"]
                x, y = comp["at"]
                return (box[0] + x + width / 2, box[1] + y + height / 2), "from the copy partition's DEF"
        return None, "u_bank0 not in %s" % args.copy_def
    dx, dy = (float(v) for v in settings["bank0_offset"])
    height = float(settings["bank0_height"])
    return (box[0] + dx + 8.36, box[3] - dy - height / 2), "from the settings' bank offset (no copy DEF)"


def check_top(result, args, design, masters, netlist, settings):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    result.item("outline", abs(aspect - 4.0 / 3.0) < 0.01, "%.1f x %.1f um, %.3f:1 (4:3 required)" % (die[2] - die[0], die[3] - die[1], aspect))

    slice_cell = settings.get("slice_cell", "sqe_slice")
    copy_cell = settings.get("copy_cell", "sqe_copy")
    slices = sorted((n for n, c in design["components"].items() if c["master"] == slice_cell), key=lambda n: design["components"][n]["at"][0])
    copies = [n for n, c in design["components"].items() if c["master"] == copy_cell]
    if len(slices) != 4 or len(copies) != 1:
        result.item("partitions", False, "%d slices and %d copy partitions placed" % (len(slices), len(copies)))
        return
    boxes = [box_of(design, masters, n) for n in slices]
    copy = box_of(design, masters, copies[0])
    row_ok = max(b[1] for b in boxes) - min(b[1] for b in boxes) < 0.01 and min(b[1] for b in boxes) > copy[3]
    east_ok = abs(copy[2] - boxes[-1][2]) < 1.0
    result.item("partitions", row_ok and east_ok, "slices in one north row, copy partition under them at the east: %s" % ("yes" if row_ok and east_ok else "no"))

    channels = [("%s|%s" % (slices[i], slices[i + 1]), (boxes[i][2], boxes[i][1], boxes[i + 1][0], boxes[i][3])) for i in range(3)]
    channels.append(("slices|%s" % copies[0], (copy[0], copy[3], copy[2], min(b[1] for b in boxes))))
    for name, box in channels:
        width = box[3] - box[1] if name.startswith("slices") else box[2] - box[0]
        inside = [n for n, c in design["components"].items() if c["at"] and masters.get(c["master"], {}).get("class", "").startswith("CORE")
                  and overlaps(box, box_of(design, masters, n)) and not CHANNEL_CELLS.match(c["master"]) and not netlist.feeds_flops_only(n)]
        result.item("channel", 0 < width <= CHANNEL_MAX and not inside,
                    "%s %.2f um wide (at most %.0f), %d cells other than repeaters and pipeline stages%s" % (
                        name, width, CHANNEL_MAX, len(inside), (": " + ", ".join(inside[:4])) if inside else ""))

    sensor_name = settings.get("sensor_instance", "u_tsense")
    if sensor_name not in design["components"] or design["components"][sensor_name]["at"] is None:
        result.item("sensor", False, "%s is not placed" % sensor_name)
        return
    sensor = box_of(design, masters, sensor_name)
    halo = float(settings.get("sensor_halo", 4.0))
    zone = float(settings.get("sensor_clock_zone", 10.0))
    halo_box = grow(sensor, halo)
    zone_box = grow(sensor, zone)
    hard = [b for kind, soft, b in design["blockages"] if kind == "PLACEMENT" and not soft]
    intruders = [n for n in design["components"] if n != sensor_name and design["components"][n]["at"]
                 and overlaps(halo_box, box_of(design, masters, n))]
    result.item("sensor halo", any(covers(b, halo_box) for b in hard) and not intruders,
                "hard blockage over the %.0f um halo: %s, %d instances inside%s" % (
                    halo, "yes" if any(covers(b, halo_box) for b in hard) else "no", len(intruders), (": " + ", ".join(intruders[:4])) if intruders else ""))
    keepoff = settings.get("sensor_keepoff_layers", ["M1", "M2", "M3", "M4", "M5"])
    missing = [layer for layer in keepoff if not any(kind == layer and covers(b, halo_box) for kind, soft, b in design["blockages"])]
    result.item("sensor keep-off", set(keepoff) >= {"M1", "M2", "M3", "M4", "M5"} and not missing,
                "routing blockages over sensor and halo on %s%s" % (" ".join(keepoff), ("; missing " + " ".join(missing)) if missing else ""))

    clock_cells = []
    clock_wires = 0
    routed = False
    for name, net in design["nets"].items():
        routed = routed or bool(net["wires"])
        sinks = [(i, p) for i, p in net["pins"] if i != "PIN" and netlist.clock_pin(i) == p]
        if not sinks:
            continue
        kind, source = netlist.source(*sinks[0])
        if kind != "PIN" or source == SENSOR_CLOCK:
            continue
        for inst, pin in net["pins"]:
            if inst != "PIN" and design["components"][inst]["at"] and not masters.get(design["components"][inst]["master"], {}).get("class", "").startswith("BLOCK") \
                    and overlaps(zone_box, box_of(design, masters, inst)):
                clock_cells.append(inst)
        for layer, points in net["wires"]:
            for a, b in zip(points, points[1:]):
                if overlaps(zone_box, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]) + 1e-3, max(a[1], b[1]) + 1e-3)):
                    clock_wires += 1
    result.item("sensor clock zone", not clock_cells and not clock_wires,
                "%d cells and %s on other clocks within %.0f um%s" % (
                    len(set(clock_cells)), "%d wires" % clock_wires if routed else "no wires yet (not routed)", zone,
                    (": " + ", ".join(sorted(set(clock_cells))[:4])) if clock_cells else ""))

    centre = ((sensor[0] + sensor[2]) / 2, (sensor[1] + sensor[3]) / 2)
    bank, origin = bank0_centre(args, design, masters, settings)
    if bank is None:
        result.item("sensor distance", False, origin)
    else:
        distance = math.hypot(centre[0] - bank[0], centre[1] - bank[1])
        limit = float(settings.get("sensor_bank_distance", 40.0))
        result.item("sensor distance", distance <= limit,
                    "centre (%.1f, %.1f) is %.1f um from u_bank0's centre (at most %.0f), %s" % (centre[0], centre[1], distance, limit, origin))
    if "bump_first_vdd" in settings:
        first_x, first_y = (float(v) for v in settings["bump_first_vdd"])
        offset = float(settings.get("bump_offset", 25.0))
        tolerance = float(settings.get("bump_midway_tolerance", offset / 4))
        nearest = [first + offset / 2 + offset * round((c - first - offset / 2) / offset) for c, first in zip(centre, (first_x, first_y))]
        off = math.hypot(centre[0] - nearest[0], centre[1] - nearest[1])
        result.item("sensor supply", off <= tolerance, "centre %.1f um from the point midway between a VDD and a VSS bump (at most %.0f)" % (off, tolerance))
    bars = read_pin_rects(args, "tsense")
    cuts = {}
    for net, x, y, via in design["special_vias"]:
        bottom, count = design["vias"].get(via, ("", 0))
        if bottom != "M5" or not overlaps(sensor, (x, y, x + 1e-3, y + 1e-3)):
            continue
        local = (x - sensor[0], y - sensor[1])
        if any(r[0] <= local[0] <= r[2] and r[1] <= local[1] <= r[3] for r in bars.get(net, [])):
            cuts[net] = cuts.get(net, 0) + count
    least = int(settings.get("sensor_supply_cuts", 20))
    result.item("sensor supply cuts", all(cuts.get(net, 0) >= least for net in SUPPLIES),
                "cuts from M6 onto the sensor's M5 pins: %s (at least %d a rail)" % (
                    ", ".join("%s %d" % (net, cuts.get(net, 0)) for net in sorted(SUPPLIES)), least))
    if args.voltages:
        drops = {}
        for item in args.voltages:
            net, path = item.split("=", 1)
            for row in csv.DictReader(open(path)):
                if row.get("Instance") == sensor_name:
                    volts = float(row["Voltage"])
                    drops[net] = max(drops.get(net, 0.0), abs((args.supply - volts) if net == "VDD" else volts))
        limit = float(settings.get("sensor_drop_pct", 1.0))
        worst = {net: 100.0 * drop / args.supply for net, drop in drops.items()}
        result.item("sensor supply drop", bool(worst) and all(v <= limit for v in worst.values()),
                    "at the sensor's pins %s (at most %.1f%%)" % (", ".join("%s %.2f%%" % kv for kv in sorted(worst.items())) or "no pin found", limit))
    west_gap = copy[0] - sensor[2]
    result.item("sensor position", 0 <= west_gap <= halo + 0.5 and copy[1] <= sensor[1] and sensor[3] <= copy[3],
                "%.2f um west of the copy partition's west edge, within its height: %s" % (west_gap, "yes" if copy[1] <= sensor[1] and sensor[3] <= copy[3] else "no"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of masters beyond the kit's cells and SRAMs and the sensor")
    parser.add_argument("--settings", action="append", default=[], help="settings file read after the flow's own")
    parser.add_argument("--copy-def", help="placed DEF of the copy partition, for u_bank0's place (top level)")
    parser.add_argument("--growth", type=float, default=1.0, help="cell growth still to come (clock tree and repair) for the utilization figure")
    parser.add_argument("--stitched", action="store_true", help="fail unstitched scan chains")
    parser.add_argument("--voltages", action="append", default=[], help="NET=FILE, pin voltages of a drop analysis (Instance, Voltage columns)")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts for --voltages")
    args = parser.parse_args()

    for path in [args.def_file] + args.settings + ([args.copy_def] if args.copy_def else []):
        if not os.path.exists(path):
            sys.exit("FAIL  input                  %s does not exist" % path)
    masters = read_lef(lef_paths(args))

    settings = tcl_settings([os.path.join(ROOT, "flow", "lib", "setup.tcl"), os.path.join(ROOT, "flow", args.level, "setup.tcl")] + args.settings)
    top = tcl_settings([os.path.join(ROOT, "flow", "tarazed_sqe", "setup.tcl")])
    targets = {"sqe_slice": float(top.get("slice_utilization", 55)), "sqe_copy": float(top.get("copy_utilization", 52)),
               "tolerance": float(top.get("utilization_tolerance", 3))}
    if args.level == "tarazed_sqe":
        settings = dict(top, **settings)

    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    result = Result()
    result.item("views", not missing, "every master has a LEF view%s" % ((": missing " + " ".join(missing[:6])) if missing else ""))
    netlist = Netlist(design, masters)

    check_pins(result, args.level, design)
    check_layers(result, args.level, design, settings)
    check_utilization(result, args.level, design, masters, settings, targets, args.growth)
    if args.level == "sqe_copy":
        check_banks(result, design)
    if args.level == "tarazed_sqe":
        check_top(result, args, design, masters, netlist, settings)
    check_scan(result, args.level, design, netlist, settings, args.stitched)

    print("floorplan check: %s" % ("FAIL, %d items" % result.failed if result.failed else "PASS"))
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
