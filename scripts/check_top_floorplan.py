#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb

TARGETS = {
    "max_channel_um": 10.0,
    "edge_um": 2.0,
    "top_layer": "M7",
    "supply_only_layers": ["M8", "M9"],
    "lower_row": {"u_lane0": "R0", "u_lane1": "R0", "u_lane2": "R0", "u_lane3": "R0", "u_lane4": "R0"},
    "upper_row": {"u_lane5": "MX", "u_lane6": "MX", "u_lane7": "MX"},
    "edges": [
        ("west", r"sym_.*"),
        ("notch", r"out_.*"),
        ("south", r"apb_.*|scan_.*|clk|rst_n|test_mode"),
    ],
    "central": ["clk", "rst_n"],
    "central_share": 0.05,
    "settings": {"MAX_ROUTING_LAYER": "M7"},
    "lane_supply_layer": "M6",
    "lane_feed_cut": "V6",
    "feed_reach_um": 0.6,
    "notch_pin_setback_um": 0.1,
}

CELL_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]

failures = []


def verdict(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
    if not good:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def overlaps(box, rect):
    # Strict overlap: touching the notch's edge is allowed.
    return box.xMax() > rect[0] and box.xMin() < rect[2] and box.yMax() > rect[1] and box.yMin() < rect[3]


def um(value):
    return value / dbu


parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lane-lef", required=True)
parser.add_argument("--lane", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
args = parser.parse_args()

# SETTINGS
settings = read_settings(args.settings)
for name, wanted in TARGETS["settings"].items():
    given = settings.get(name)
    verdict(f"setting {name}", given == wanted, f"{given} (target {wanted})")

# LAYOUT
db = odb.dbDatabase.create()
for lef in CELL_LEFS:
    odb.read_lef(db, os.path.join(args.platform, "lef", lef))
odb.read_lef(db, args.lane_lef)
odb.read_def(db.getTech(), args.def_file)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# LANES
lanes = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == args.lane}
wanted_orient = {**TARGETS["lower_row"], **TARGETS["upper_row"]}
verdict("lanes", sorted(lanes) == sorted(wanted_orient), f"{len(lanes)}: {' '.join(sorted(lanes))}")
for name, orient in wanted_orient.items():
    if name in lanes:
        verdict(f"{name} orientation", lanes[name].getOrient() == orient, f"{lanes[name].getOrient()} (target {orient})")
        verdict(f"{name} fixed", lanes[name].getPlacementStatus() in ("FIRM", "LOCKED"), lanes[name].getPlacementStatus())
lower = sorted((lanes[name] for name in TARGETS["lower_row"] if name in lanes), key=lambda inst: inst.getBBox().xMin())
upper = sorted((lanes[name] for name in TARGETS["upper_row"] if name in lanes), key=lambda inst: inst.getBBox().xMin())
if lower and upper:
    spine_y0 = max(inst.getBBox().yMax() for inst in lower)
    spine_y1 = min(inst.getBBox().yMin() for inst in upper)
    verdict("rows face the spine", spine_y1 > spine_y0, f"spine {um(spine_y0):.3f} to {um(spine_y1):.3f} um")
else:
    spine_y0 = spine_y1 = 0

# CHANNELS
# Plain channels between neighbouring lanes of a row, and lanes to the die edge.
for row in (lower, upper):
    for west, east in zip(row, row[1:]):
        width = um(east.getBBox().xMin() - west.getBBox().xMax())
        verdict(f"channel {west.getName()} to {east.getName()}", 0 < width <= TARGETS["max_channel_um"],
                f"{width:.3f} um (at most {TARGETS['max_channel_um']})")
for inst in lanes.values():
    box = inst.getBBox()
    gaps = [um(box.xMin() - die.xMin()), um(die.xMax() - box.xMax()), um(box.yMin() - die.yMin()), um(die.yMax() - box.yMax())]
    nearest = min(gaps)
    verdict(f"{inst.getName()} inside the die", nearest >= TARGETS["edge_um"] - 0.05,
            f"{nearest:.3f} um from the edge (at least {TARGETS['edge_um']})")

# NOTCH
# The notch is the die's north-east corner that the placement blockage covers.
candidates = [blockage.getBBox() for blockage in block.getBlockages()
              if blockage.getBBox().xMax() == die.xMax() and blockage.getBBox().yMax() == die.yMax()]
verdict("notch blockage", len(candidates) == 1, f"{len(candidates)} placement blockage at the north-east corner")
if candidates:
    box = candidates[0]
    notch = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    verdict("notch size", True, f"{um(notch[0]):.3f} {um(notch[1]):.3f} to {um(notch[2]):.3f} {um(notch[3]):.3f} um, "
            f"{100 * (notch[2] - notch[0]) / die.dx():.1f}% of the width by {100 * (notch[3] - notch[1]) / die.dy():.1f}% of the height")
    layers = [layer for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    # On the layers of the notch pins the blockage may step back from the
    # pins' ends by at most the setback.
    pin_layers = {shape.getTechLayer().getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
                  for shape in bpin.getBoxes() if shape.yMax() == notch[1] and shape.xMin() >= notch[0]}
    setback = round(TARGETS["notch_pin_setback_um"] * dbu)
    covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().xMin() <= notch[0]
               and obstruction.getBBox().yMin() <= notch[1] + (setback if obstruction.getBBox().getTechLayer().getName() in pin_layers else 0)
               and obstruction.getBBox().xMax() >= notch[2] and obstruction.getBBox().yMax() >= notch[3]}
    missing = [layer.getName() for layer in layers if layer.getName() not in covered]
    verdict("notch blocked on every layer", not missing, f"{len(covered)} layers" if not missing else f"open on {' '.join(missing)}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch)]
    verdict("no rows in the notch", not rows, "none" if not rows else f"{len(rows)}, e.g. {rows[0]}")
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), notch)]
    verdict("no instance in the notch", not cells, "none" if not cells else f"{len(cells)}, e.g. {cells[0]}")
    wires = [(net.getName(), shape.getTechLayer().getName()) for net in block.getNets() for swire in net.getSWires()
             for shape in swire.getWires() if overlaps(shape, notch)]
    verdict("no supply wire in the notch", not wires, "none" if not wires else f"{len(wires)}, e.g. {wires[0]}")
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins() for shape in bpin.getBoxes()
            if overlaps(shape, notch)]
    verdict("no pin in the notch", not pins, "none" if not pins else f"{len(pins)}, e.g. {pins[0]}")
else:
    notch = None

# PINS
on_edge = {
    "west": lambda shape: shape.xMin() == die.xMin() and spine_y0 <= shape.yMin() and shape.yMax() <= spine_y1,
    "south": lambda shape: shape.yMin() == die.yMin(),
    "notch": lambda shape: notch is not None and shape.yMax() == notch[1] and notch[0] <= shape.xMin() and shape.xMax() <= notch[2],
}
top_level = tech.findLayer(TARGETS["top_layer"]).getRoutingLevel()
signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for edge, pattern in TARGETS["edges"]:
    group = [bterm for bterm in signals if re.fullmatch(pattern, bterm.getName().split("[")[0])]
    wrong = [bterm.getName() for bterm in group
             if not all(on_edge[edge](shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes())
             or not bterm.getBPins()]
    verdict(f"{pattern} on the {edge} edge", group and not wrong,
            f"{len(group)} pins" if not wrong else f"{len(wrong)} of {len(group)} elsewhere, e.g. {wrong[0]}")
for name in TARGETS["central"]:
    bterm = block.findBTerm(name)
    boxes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()] if bterm else []
    offset = abs((boxes[0].xMin() + boxes[0].xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / die.dx() if boxes else 1
    verdict(f"{name} central", offset <= TARGETS["central_share"], f"{100 * offset:.1f}% of the width from the middle")
edges_known = "|".join(pattern for _, pattern in TARGETS["edges"])
unplanned = [bterm.getName() for bterm in signals if not re.fullmatch(edges_known, bterm.getName().split("[")[0])]
verdict("every signal pin has an edge", not unplanned, "all" if not unplanned else f"e.g. {unplanned[0]}")

# LAYERS
too_high = [bterm.getName() for bterm in signals for bpin in bterm.getBPins() for shape in bpin.getBoxes()
            if shape.getTechLayer().getRoutingLevel() > top_level]
verdict(f"signal pins at or below {TARGETS['top_layer']}", not too_high, "all" if not too_high else f"e.g. {too_high[0]}")
routed_high = set()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_level:
            routed_high.add(net.getName())
verdict(f"signal wires at or below {TARGETS['top_layer']}", not routed_high,
        "none routed yet or all low" if not routed_high else f"{len(routed_high)} nets, e.g. {sorted(routed_high)[0]}")
grid_layers = {shape.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
               for swire in net.getSWires() for shape in swire.getWires() if not shape.isVia()}
for layer in TARGETS["supply_only_layers"]:
    verdict(f"supply mesh on {layer}", layer in grid_layers, ", ".join(sorted(grid_layers)) or "no grid")
over_lanes = [lane for lane in lanes.values() if not any(
    shape.getTechLayer().getName() == TARGETS["top_layer"] and overlaps(shape, (lane.getBBox().xMin(), lane.getBBox().yMin(),
                                                                                 lane.getBBox().xMax(), lane.getBBox().yMax()))
    for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") for swire in net.getSWires()
    for shape in swire.getWires() if not shape.isVia())]
verdict(f"{TARGETS['top_layer']} straps over every lane", lanes and not over_lanes,
        "all" if not over_lanes else f"none over {over_lanes[0].getName()}")

# NOTCH PINS ON TRACKS
off_track = []
for bterm in signals:
    if not re.fullmatch(dict(TARGETS["edges"])["notch"], bterm.getName().split("[")[0]):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            grid = block.findTrackGrid(shape.getTechLayer())
            tracks = grid.getGridX() if grid else []
            middle = (shape.xMin() + shape.xMax()) // 2
            if (shape.xMin() + shape.xMax()) % 2 or middle not in set(tracks):
                off_track.append(bterm.getName())
verdict("notch pins on their layer's tracks", not off_track,
        "all" if not off_track else f"{len(off_track)} off, e.g. {off_track[0]}")

# LANE FEED POINTS
# The drop analysis loads each lane supply pin at the middle of its shape,
# so a cut onto that pin must land near the middle.
reach = TARGETS["feed_reach_um"] * dbu
far = []
checked = 0
for lane in lanes.values():
    transform = lane.getTransform()
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        cuts = []
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                layers = {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()}
                if TARGETS["lane_feed_cut"] in layers:
                    cuts.append(shape)
        for mpin in lane.getMaster().findMTerm(net_name).getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer().getName() != TARGETS["lane_supply_layer"]:
                    continue
                corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.getX() for corner in corners)
                ys = sorted(corner.getY() for corner in corners)
                box = odb.Rect(xs[0], ys[0], xs[1], ys[1])
                middle = (box.xMin() + box.xMax()) / 2
                checked += 1
                near = [cut for cut in cuts if cut.yMin() <= box.yMax() and cut.yMax() >= box.yMin()
                        and abs((cut.xMin() + cut.xMax()) / 2 - middle) <= reach]
                if not near:
                    far.append(f"{lane.getName()} {net_name} at y {um((box.yMin() + box.yMax()) / 2):.3f}")
verdict(f"{TARGETS['lane_feed_cut']} within {TARGETS['feed_reach_um']} um of every lane supply pin's middle",
        checked and not far, f"{checked} pins" if not far else f"{len(far)} of {checked} without, e.g. {far[0]}")

print(f"{len(failures)} failed" if failures else "all passed")
sys.exit(1 if failures else 0)
