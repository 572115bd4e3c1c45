#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

TARGETS = {
    "utilization_pct": 54.0,
    "utilization_tolerance_pct": 0.5,
    "max_channel_um": 10.0,
    "lane_top_layer": 6,
    "top_signal_layer": 7,
    "supply_top_layer": 9,
    "lower_row": "R0",
    "upper_row": "MX",
    "sram": "R0",
    "max_slvt_pct": 28.0,
    "lane_ir_pct": 0.8,
    "top_ir_pct": 1.6,
    "ir_power_factor": 1.25,
    "total_ir_pct": 3.0,
    "total_ir_goal_pct": 2.44,
}

# Every signal pin of the lane faces the spine. The top's pins follow the
# integration notes: input words west, samples on the notch's south edge,
# the rest south.
LANE_PIN_EDGES = [("north", r".*")]
TOP_PIN_EDGES = [
    ("west", r"sym_.*"),
    ("notch", r"out_.*"),
    ("south", r"apb_.*|scan_.*|clk|rst_n|test_mode"),
]

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

failures = []


def verdict(name, good, detail, source):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}  [{source}]")
    if not good:
        failures.append(name)


class MissingInput(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MissingInput(f"missing input {path}")
    return path


def level(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    if found:
        return int(found.group(1))
    return 10 if layer == "Pad" else 0


# LEF AND DEF READERS
def tech_vias(path):
    vias = {}
    name = None
    for line in open(need(path)):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            vias[name].add(words[1])
        elif name and words[:1] == ["END"]:
            name = None
    return vias


class Def:
    def __init__(self, path, vias):
        self.path = need(path)
        self.vias = {name: set(layers) for name, layers in vias.items()}
        self.components = []
        self.pins = []
        self.signal_layers = {}
        self.special_layers = {}
        self.special_use = {}
        self.die = None
        self.unit = 1000
        section = None
        statement = []
        for line in open(self.path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.unit = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                statement = []
            statement.append(line)
            if words[-1] == ";":
                self.statement(section, " ".join(statement))

    def statement(self, section, text):
        words = text.split()
        name = words[1]
        if section == "VIAS":
            found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
            layers = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", text))
            self.vias[name] = layers
        elif section == "COMPONENTS":
            found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found:
                self.components.append((name, words[2], int(found.group(1)), int(found.group(2)), found.group(3)))
            else:
                self.components.append((name, words[2], None, None, None))
        elif section == "PINS":
            use = re.search(r"\+ USE (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            boxes = []
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                if place and place.group(3) == "N":
                    dx, dy = int(place.group(1)), int(place.group(2))
                    boxes.append((layer, int(x0) + dx, int(y0) + dy, int(x1) + dx, int(y1) + dy))
                else:
                    boxes.append((layer, None, None, None, None))
            self.pins.append((name, use.group(1) if use else "SIGNAL", boxes))
        elif section in ("NETS", "SPECIALNETS"):
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)", text))
            for word in words:
                if word in self.vias:
                    layers |= self.vias[word]
            layers = {layer for layer in layers if level(layer)}
            if section == "NETS":
                self.signal_layers[name] = layers
            else:
                use = re.search(r"\+ USE (\S+)", text)
                self.special_layers[name] = layers
                self.special_use[name] = use.group(1) if use else "SIGNAL"

    def um(self, value):
        return value / self.unit


def read_def(layouts, key, args):
    if "vias" not in layouts:
        layouts["vias"] = tech_vias(args.tech_lef)
    if key not in layouts:
        layouts[key] = Def(args.lane_def if key == "lane" else args.top_def, layouts["vias"])
    return layouts[key]


def notch_box(args, unit):
    result = subprocess.run(["tclsh", need(args.geometry), "notch", need(args.lane_lef), args.lane_design],
                            capture_output=True, text=True)
    values = result.stdout.split()
    if result.returncode != 0 or len(values) != 4:
        raise MissingInput(f"no notch from {args.geometry}: {result.stderr.strip()}")
    return [round(float(value) * unit) for value in values]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CHECKS
def utilization(args, layouts):
    metrics = json.load(open(need(args.lane_metrics)))
    value = 100.0 * float(metrics["floorplan__design__instance__utilization"])
    target, tolerance = TARGETS["utilization_pct"], TARGETS["utilization_tolerance_pct"]
    verdict("utilization", abs(value - target) <= tolerance,
            f"lane {value:.2f}% at the floorplan (target {target:.0f} +- {tolerance})", args.lane_metrics)


def lane_boxes(top, lane, design):
    width, height = lane.die[2] - lane.die[0], lane.die[3] - lane.die[1]
    boxes = {}
    for name, master, x, y, orient in top.components:
        if master != design:
            continue
        if x is None:
            raise MissingInput(f"{name} is not placed")
        sideways = ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90")
        boxes[name] = (x, y, x + (height if sideways else width), y + (width if sideways else height))
    if len(boxes) != 8:
        raise MissingInput(f"{len(boxes)} lanes placed, expected 8")
    return boxes


def channels(args, layouts):
    top = read_def(layouts, "top", args)
    lane = read_def(layouts, "lane", args)
    boxes = lane_boxes(top, lane, args.lane_design)
    notch = notch_box(args, top.unit)

    rows = {}
    for name, box in boxes.items():
        rows.setdefault(box[1], []).append((box[0], name, box))
    widths = []
    for y, row in sorted(rows.items()):
        row.sort()
        for (_, west, west_box), (_, east, east_box) in zip(row, row[1:]):
            widths.append((f"{west} to {east}", top.um(east_box[0] - west_box[2])))
        _, last, last_box = row[-1]
        if last_box[1] < notch[3] and last_box[3] > notch[1] and last_box[2] <= notch[0]:
            widths.append((f"{last} to the notch", top.um(notch[0] - last_box[2])))
    if not any(name.endswith("notch") for name, _ in widths):
        raise MissingInput("no lane row beside the notch")
    limit = TARGETS["max_channel_um"]
    wrong = [name for name, width in widths if not 0 < width <= limit]
    listed = ", ".join(f"{name} {width:.3f}" for name, width in widths)
    detail = (f"{listed} um (above 0, at most {limit})" if not wrong else
              f"{len(wrong)} of {len(widths)} out of 0 to {limit} um: {listed} um")
    verdict("channels", not wrong, detail, f"{args.top_def}, {args.geometry}")


def pins(args, layouts):
    top = read_def(layouts, "top", args)
    lane = read_def(layouts, "lane", args)
    notch = notch_box(args, top.unit)

    for name, layout, edges in (("lane", lane, LANE_PIN_EDGES), ("top", top, TOP_PIN_EDGES)):
        x0, y0, x1, y1 = layout.die
        on_edge = {
            "north": lambda box: box[4] == y1,
            "west": lambda box: box[1] == x0,
            "south": lambda box: box[2] == y0,
            "notch": lambda box: box[4] == notch[1] and notch[0] <= box[1] and box[3] <= notch[2],
        }
        signals = [pin for pin in layout.pins if pin[1] not in ("POWER", "GROUND")]
        wrong = []
        for pin_name, _, boxes in signals:
            edge = next((edge for edge, pattern in edges if re.fullmatch(pattern, pin_name.split("[")[0])), None)
            if edge is None or not boxes or not all(box[1] is not None and on_edge[edge](box) for box in boxes):
                wrong.append(f"{pin_name} (rule {edge})")
        detail = (f"{len(signals)} signal pins on " + ", ".join(edge for edge, _ in edges) if not wrong else
                  f"{len(wrong)} of {len(signals)} off their edge, e.g. {wrong[0]}")
        verdict(f"pins/{name}", signals and not wrong, detail, layout.path)


def layers(args, layouts):
    lane = read_def(layouts, "lane", args)
    top = read_def(layouts, "top", args)

    def span(layer_sets):
        levels = {level(layer) for layers in layer_sets for layer in layers}
        return f"M{min(levels)}-M{max(levels)}" if levels else "none"

    def over(layer_sets, limit):
        return sorted(name for name, layers in layer_sets.items() if any(level(layer) > limit for layer in layers))

    lane_limit = TARGETS["lane_top_layer"]
    lane_pins = {name: {box[0] for box in boxes} for name, _, boxes in lane.pins}
    high = over(lane.signal_layers, lane_limit) + over(lane.special_layers, lane_limit) + over(lane_pins, lane_limit)
    verdict("layers/lane", lane.signal_layers and not high,
            f"signals {span(lane.signal_layers.values())}, supply {span(lane.special_layers.values())}"
            + (f", over M{lane_limit}: {len(high)} nets or pins, e.g. {high[0]}" if high else f", at most M{lane_limit}"),
            lane.path)

    signal_limit, supply_limit = TARGETS["top_signal_layer"], TARGETS["supply_top_layer"]
    supply = {name: layers for name, layers in top.special_layers.items()
              if top.special_use[name] in ("POWER", "GROUND")}
    other = {name: layers for name, layers in top.special_layers.items() if name not in supply}
    signal_pins = {name: {box[0] for box in boxes} for name, use, boxes in top.pins if use not in ("POWER", "GROUND")}
    high = over(top.signal_layers, signal_limit) + over(other, signal_limit) + over(signal_pins, signal_limit)
    high += over(supply, supply_limit)
    verdict("layers/top", top.signal_layers and supply and not high,
            f"signals {span(top.signal_layers.values())}, supply {span(supply.values())}"
            + (f", too high: {len(high)} nets or pins, e.g. {high[0]}" if high else
               f", signals at most M{signal_limit}, M{signal_limit + 1} and above supply only"),
            top.path)


def orientations(args, layouts):
    top = read_def(layouts, "top", args)
    lane = read_def(layouts, "lane", args)
    boxes = lane_boxes(top, lane, args.lane_design)
    middle = (top.die[1] + top.die[3]) / 2
    wrong = []
    found = {}
    for name, master, x, y, orient in top.components:
        if master == args.lane_design:
            wanted = TARGETS["lower_row"] if boxes[name][3] <= middle else TARGETS["upper_row"]
            found.setdefault(wanted, []).append(name)
            if ORIENT.get(orient, orient) != wanted:
                wrong.append(f"{name} {ORIENT.get(orient, orient)} (target {wanted})")
    lower, upper = len(found.get(TARGETS["lower_row"], [])), len(found.get(TARGETS["upper_row"], []))
    if (lower, upper) != (5, 3):
        wrong.append(f"{lower} lanes in the lower row and {upper} in the upper, expected 5 and 3")
    verdict("orientations/lanes", not wrong,
            f"lower row {lower} {TARGETS['lower_row']}, upper row {upper} {TARGETS['upper_row']}" if not wrong else
            ", ".join(wrong), top.path)

    srams = [(name, ORIENT.get(orient, orient)) for name, master, _, _, orient in lane.components
             if master == args.sram]
    wrong = [f"{name} {orient}" for name, orient in srams if orient != TARGETS["sram"]]
    verdict("orientations/srams", len(srams) == 2 and not wrong,
            f"{len(srams)} SRAMs " + (", ".join(wrong) if wrong else TARGETS["sram"]), lane.path)


def slvt(args, layouts):
    top = read_def(layouts, "top", args)
    lane = read_def(layouts, "lane", args)
    limit = TARGETS["max_slvt_pct"]
    for name, layout in (("lane", lane), ("top", top)):
        counts = {"R": 0, "L": 0, "SL": 0}
        for _, master, _, _, _ in layout.components:
            found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if found and not master.startswith(PHYSICAL_ONLY):
                counts[found.group(1)] += 1
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total if total else 100.0
        verdict(f"slvt/{name}", total and share <= limit,
                f"{counts['SL']} SLVT of {total} cells, {share:.1f}% (at most {limit:.0f}%), fill and taps left out",
                layout.path)


def ir_drop(args, layouts):
    figures = {}
    for name, report, def_path, limit in (("lane", args.lane_report, args.lane_def, TARGETS["lane_ir_pct"]),
                                          ("top", args.top_report, args.top_def, TARGETS["top_ir_pct"])):
        try:
            content = json.load(open(need(report)))
            layout_hash = sha256(need(def_path))
            def_hashes = [value for key, value in content.get("inputs", {}).items() if key.endswith(".def")]
            if layout_hash not in def_hashes:
                raise MissingInput(f"the run did not read the current {def_path}")
            value = content.get("figures", {}).get("ir_drop_pct")
            if value is None:
                raise MissingInput("no ir_drop_pct, the drop was not analysed")
        except MissingInput as error:
            verdict(f"ir/{name}", False, str(error), report)
            continue
        figures[name] = float(value)
        verdict(f"ir/{name}", value <= limit, f"{value:.3f}% at virus power (at most {limit}%)", report)
    factor, limit = TARGETS["ir_power_factor"], TARGETS["total_ir_pct"]
    if len(figures) == 2:
        total = factor * (figures["lane"] + figures["top"])
        verdict("ir/total", total <= limit,
                f"{factor} x ({figures['lane']:.3f} + {figures['top']:.3f}) = {total:.3f}% (at most {limit}%)",
                f"{args.lane_report}, {args.top_report}")
        # Release 1.2 may not give back drop margin: release 1.1 had 2.44%.
        goal = TARGETS["total_ir_goal_pct"]
        verdict("ir/goal", total <= goal, f"{total:.3f}% (at most release 1.1's {goal}%)",
                f"{args.lane_report}, {args.top_report}")
    else:
        verdict("ir/total", False, f"not computed, {2 - len(figures)} level figures missing",
                f"{args.lane_report}, {args.top_report}")


CHECKS = {
    "utilization": utilization,
    "channels": channels,
    "pins": pins,
    "layers": layers,
    "orientations": orientations,
    "slvt": slvt,
    "ir": ir_drop,
}

parser = argparse.ArgumentParser()
parser.add_argument("--lane-design", required=True)
parser.add_argument("--sram", required=True)
parser.add_argument("--lane-metrics", required=True)
parser.add_argument("--lane-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lane-lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--geometry", required=True)
parser.add_argument("--lane-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--only", action="append", choices=sorted(CHECKS))
args = parser.parse_args()

layouts = {}
for name in args.only or CHECKS:
    try:
        CHECKS[name](args, layouts)
    except MissingInput as error:
        verdict(name, False, str(error), "inputs")
    except (KeyError, ValueError, OSError) as error:
        verdict(name, False, f"unreadable input, {type(error).__name__}: {error}", "inputs")

print(f"{len(failures)} failed" if failures else "all passed")
sys.exit(1 if failures else 0)
