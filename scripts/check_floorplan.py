#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import odb

# The lane of either product: release 2.0's cfr_lane and release 3.0's
# cfr_lane_parity keep the same rules.
TARGETS = {
    "lane": {
        "utilization_pct": 54.0,
        "utilization_tolerance": 1.0,
        "pin_edge": "north",
        "macro_orient": "R0",
        "macro_edge": "east",
        "least_halo_um": 1.0,
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": 4,
        "no_chain_end": ["*.meta*"],
        "settings": {
            "LANE_UTILIZATION": "54",
            "MAX_ROUTING_LAYER": "M6",
            "LANE_SCAN_CHAINS": "4",
        },
    },
}

LEFS = [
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
        found = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*([^#]*?)\s*(?:#.*)?$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def is_repeater(inst):
    return re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def inverts(inst):
    return inst.getMaster().getName().startswith(("INV", "CKINV"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source(iterm):
    # The cell pin or port behind the buffers and inverters that drive this
    # input, and whether they invert it.
    inverted = False
    while True:
        net = iterm.getNet()
        if net is None:
            return None, inverted
        found = driver(net)
        if found is None or isinstance(found, odb.dbBTerm) or not is_repeater(found.getInst()):
            return found, inverted
        inst = found.getInst()
        inverted ^= inverts(inst)
        iterm = next(term for term in inst.getITerms() if term.isInputSignal())


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--sram", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
args = parser.parse_args()
target = TARGETS["lane"]

# SETTINGS
settings = read_settings(args.settings)
for name, wanted in target["settings"].items():
    given = settings.get(name)
    verdict(f"setting {name}", given == wanted, f"{given} (target {wanted})")
halo_setting = settings.get("LANE_MACRO_HALO", "0")
halo = float(halo_setting) if re.fullmatch(r"[\d.]+", halo_setting) else 0.0
verdict("setting LANE_MACRO_HALO", halo >= target["least_halo_um"], f"{halo_setting} um (at least {target['least_halo_um']})")

# LAYOUT
db = odb.dbDatabase.create()
for lef in LEFS + [f"{args.sram}.lef"]:
    odb.read_lef(db, os.path.join(args.platform, "lef", lef))
odb.read_def(db.getTech(), args.def_file)
block = db.getChip().getBlock()
verdict("design", block.getName() == args.design, f"{block.getName()} (expected {args.design})")
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# UTILIZATION AT THE FLOORPLAN
# Cells as synthesized and the macros, over the core.
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
synthesized = 0.0
for line in open(args.netlist):
    found = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
    if found and found.group(1) in masters:
        master = masters[found.group(1)]
        synthesized += master.getWidth() * master.getHeight() / dbu / dbu
core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100 * synthesized / core_area
verdict("utilization", abs(utilization - target["utilization_pct"]) <= target["utilization_tolerance"],
        f"{synthesized:.1f} um2 of cells and macros over {core_area:.1f} um2 of core = {utilization:.1f}% "
        f"(target {target['utilization_pct']} +- {target['utilization_tolerance']})")

# MACROS
others = sorted({macro.getMaster().getName() for macro in macros} - {args.sram})
verdict("macros present", len(macros) > 0 and not others,
        f"{len(macros)} of {args.sram}" if not others else f"other masters {', '.join(others)}")
site_width = block.getRows()[0].getSite().getWidth()
for macro in macros:
    box = macro.getBBox()
    name = macro.getName()
    verdict(f"macro {name} orientation", macro.getOrient() == target["macro_orient"], macro.getOrient())
    verdict(f"macro {name} fixed", macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), macro.getPlacementStatus())
    inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()
    verdict(f"macro {name} inside the core", inside, f"({box.xMin() / dbu}, {box.yMin() / dbu})")
    at_edge = core.xMax() - box.xMax() < 2 * site_width
    verdict(f"macro {name} on the {target['macro_edge']} edge", at_edge, f"{(core.xMax() - box.xMax()) / dbu:.3f} um from it")
    pin_x = [pin_box.xMin() for mterm in macro.getMaster().getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
             for mpin in mterm.getMPins() for pin_box in mpin.getGeometry()]
    facing = macro.getOrient() == "R0" and max(pin_x) < macro.getMaster().getWidth() / 2
    verdict(f"macro {name} pins face the logic", facing, "signal pins on the west edge, towards the core" if facing else "pins face away")
    for other in macros:
        if other.getName() > name:
            other_box = other.getBBox()
            apart = (box.xMax() <= other_box.xMin() or other_box.xMax() <= box.xMin() or
                     box.yMax() <= other_box.yMin() or other_box.yMax() <= box.yMin())
            verdict(f"macros {name} and {other.getName()} apart", apart, "no overlap" if apart else "overlap")

    keep_out = round(target["least_halo_um"] * dbu)
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        if (cell.xMax() > box.xMin() - keep_out and cell.xMin() < box.xMax() + keep_out and
                cell.yMax() > box.yMin() - keep_out and cell.yMin() < box.yMax() + keep_out):
            intruders.append(inst.getName())
    verdict(f"macro {name} keep-out", not intruders,
            f"no cell within {target['least_halo_um']} um" if not intruders else f"{len(intruders)} cells, e.g. {intruders[0]}")

# PINS AND LAYERS
top_level = tech.findLayer(target["top_layer"]).getRoutingLevel()
edges = {"north": lambda box: box.yMax() == die.yMax(), "south": lambda box: box.yMin() == die.yMin(),
         "east": lambda box: box.xMax() == die.xMax(), "west": lambda box: box.xMin() == die.xMin()}
misplaced, too_high, supply_layers = [], [], set()
for bterm in block.getBTerms():
    boxes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply_layers.update(shape.getTechLayer().getName() for shape in boxes)
        continue
    if not boxes or not all(edges[target["pin_edge"]](shape) for shape in boxes):
        misplaced.append(bterm.getName())
    if any(shape.getTechLayer().getRoutingLevel() > top_level for shape in boxes):
        too_high.append(bterm.getName())
verdict(f"signal pins on the {target['pin_edge']} edge", not misplaced,
        "all" if not misplaced else f"{len(misplaced)} elsewhere, e.g. {misplaced[0]}")
verdict(f"pins at or below {target['top_layer']}", not too_high, "all" if not too_high else f"e.g. {too_high[0]}")
verdict(f"supply pins on {target['supply_pin_layer']}", supply_layers == {target["supply_pin_layer"]},
        ", ".join(sorted(supply_layers)) or "none")
grid_layers = {wire_box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
               for swire in net.getSWires() for wire_box in swire.getWires() if not wire_box.isVia()}
above = [layer for layer in grid_layers if tech.findLayer(layer).getRoutingLevel() > top_level]
verdict(f"supply grid at or below {target['top_layer']}", not above and grid_layers,
        ", ".join(sorted(grid_layers)) or "no grid")

# SCAN
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
other_flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
               and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
verdict("every flip-flop scanned", not other_flops and scan_flops,
        f"{len(scan_flops)} scan flops" if not other_flops else f"{len(other_flops)} plain flops, e.g. {other_flops[0].getName()}")

enables = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "ICG"))]
unenabled = []
for inst in enables:
    found, inverted = source(inst.findITerm("SE"))
    if inverted or not (isinstance(found, odb.dbBTerm) and found.getName() == "scan_en"):
        unenabled.append(inst.getName())
verdict("scan enable on every scan flop and clock gate", not unenabled,
        f"{len(enables)} pins" if not unenabled else f"{len(unenabled)} not on scan_en, e.g. {unenabled[0]}")

following = {}
for inst in scan_flops:
    found, _ = source(inst.findITerm("SI"))
    key = found.getName() if isinstance(found, odb.dbBTerm) else (found.getInst().getName() if found else None)
    following.setdefault(key, []).append(inst)
lengths = []
visited = set()
for chain in range(target["chains"]):
    start = f"scan_in[{chain}]"
    members = []
    current = following.get(start, [])
    while len(current) == 1 and current[0].getName() not in visited:
        visited.add(current[0].getName())
        members.append(current[0])
        current = following.get(current[0].getName(), [])
    ending = block.findBTerm(f"scan_out[{chain}]")
    found = driver(ending.getNet()) if ending.getNet() else None
    if found is not None and not isinstance(found, odb.dbBTerm) and is_repeater(found.getInst()):
        found, _ = source(next(term for term in found.getInst().getITerms() if term.isInputSignal()))
    closed = (members and found is not None and not isinstance(found, odb.dbBTerm)
              and found.getInst().getName() == members[-1].getName() and not current)
    lengths.append(len(members))
    detail = f"{len(members)} flops" + ("" if closed else ", not closed at scan_out")
    if members and matches(members[-1].getName(), target["no_chain_end"]):
        closed = False
        detail += f", ends on {members[-1].getName()}"
    verdict(f"scan chain {chain}", closed, detail)
verdict("every scan flop in one chain", len(visited) == len(scan_flops),
        f"{len(visited)} of {len(scan_flops)}, lengths {lengths}")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
sys.exit(1 if failures else 0)
