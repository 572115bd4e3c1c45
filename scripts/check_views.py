#!/usr/bin/env python3
import argparse
import collections
import filecmp
import fnmatch
import glob
import gzip
import os
import re
import struct
import sys

import klayout.db as db

from liberty_tables import groups, lookup, parse_liberty

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--kit-libs", required=True)
parser.add_argument("--kit-gds", nargs="+", required=True)
parser.add_argument("--shift-corners", nargs="+", required=True)
parser.add_argument("--timing", required=True,
                    help="folder of the routed database's tables, MODE/CORNER.tsv, MODE/constrained.txt, MODE/sdc.*.tsv")
parser.add_argument("--plain-timing", help="folder of the tables of the views' own constraints, MODE/sdc.plain*.tsv")
parser.add_argument("--load", type=float, required=True)
parser.add_argument("--tolerance", type=float, required=True)
parser.add_argument("--sdc-tolerance", type=float, required=True)
parser.add_argument("--notch", nargs=4, type=float)
parser.add_argument("--exceptions", nargs="*", default=[],
                    help="ports whose func figures the view takes from timing exceptions")
parser.add_argument("--shift-arcs", nargs="*", default=[], help="ports that need an arc in the shift views")
args = parser.parse_args()

# The plain constraints of each corner: the SS file keeps the plain name, the
# FF file carries .fast.
SDC_CORNERS = [("", "SS"), (".fast", "FF")]

failures = []


def report(item, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")
    if not passed:
        failures.append(item)


def view(suffix):
    return os.path.join(args.views, args.design + suffix)


def sample(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def compare_pins(item, found, expected):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    turned = {name for name in set(found) & set(expected) if found[name] != expected[name]}
    problems = []
    if missing:
        problems.append(f"missing {sample(missing)}")
    if extra:
        problems.append(f"not in the netlist {sample(extra)}")
    if turned:
        problems.append(f"direction differs {sample(turned)}")
    report(item, not problems, "; ".join(problems) or f"{len(found)} pins, names and directions as in the netlist")


def same_box(box, size):
    return size is not None and box is not None and all(abs(a - b) < 1e-4 for a, b in zip(box, (0, 0, *size)))


# FILES
files = [view(".def"), view(".gds"), view(".lef"), view(".v")]
files += [view(f"_{corner}.lib") for corner in args.corners]
files += [view(f"_shift_{corner}.lib") for corner in args.shift_corners]
files += [view(f"_{corner}.spef") for corner in args.corners]
files += [view(f".{mode}{suffix}.sdc") for mode in args.modes for suffix, _ in SDC_CORNERS]
absent = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
report("files", not absent, f"missing or empty {sample(absent)}" if absent else f"{len(files)} views")
if absent:
    sys.exit(1)

# NETLIST
with open(view(".v")) as file:
    text = file.read()
module = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(args.design), text, re.S | re.M)
if not module:
    report("netlist", False, f"no module {args.design}")
    sys.exit(1)
body = module.group(0)
ports = {}
buses = {}
nets = set()
declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
for kind, msb, lsb, name in declaration.findall(body):
    name = name.lstrip("\\")
    bits = [name]
    if msb:
        bits = [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
        if kind != "wire":
            buses[name] = (int(msb), int(lsb))
    nets.update(bits)
    if kind != "wire":
        ports.update({bit: kind for bit in bits})

connections = collections.Counter(ports.keys())
aliases = collections.defaultdict(set)
token = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?")
for content in re.findall(r"\.\s*[\w$]+\s*\(([^()]*)\)", body):
    for name in token.findall(content):
        if "'" not in name:
            connections[name.lstrip("\\")] += 1
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
    left, right = left.lstrip("\\"), right.lstrip("\\")
    aliases[left].add(right)
    aliases[right].add(left)
    connections[left] += 1
    connections[right] += 1
nets.update(connections)

# LEF
lef_pins = {}
lef_shapes = []
size = None
with open(view(".lef")) as file:
    pin = None
    layer = None
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            lef_pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "DIRECTION" and pin and pin != "OBS":
            lef_pins[pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and pin and pin != "OBS":
            lef_pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            lef_shapes.append((pin, layer, *map(float, words[1:5])))
supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
outside = [shape for shape in lef_shapes if size and (min(shape[2:4]) < 0 or shape[4] > size[0] or shape[5] > size[1])]
text = f"SIZE {size}, {len(outside)} shapes reach outside it"
if outside:
    text += f", first {outside[0][0]} on {outside[0][1]}"
report("outline/lef", size is not None and not outside, text)
compare_pins("pins/lef", {name: pin["direction"] for name, pin in lef_pins.items() if name not in supplies}, ports)

# DEF
section = []
with open(view(".def")) as file:
    for line in file:
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            unit = int(line.split()[3])
        elif line.startswith("PINS"):
            section = [""]
        elif line.startswith("END PINS"):
            break
        elif section:
            section.append(line)
def_pins = {}
for statement in "".join(section).split(";"):
    found = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
    if found and "+ SPECIAL" not in statement:
        def_pins[found.group(1)] = found.group(2).lower()
compare_pins("pins/def", def_pins, ports)
box = tuple(value / unit for value in die)
report("outline/def", same_box(box, size), f"DIEAREA {box} against the LEF SIZE {size}")


# LIBERTY
def kit_nominal(corner):
    tag = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
    path = glob.glob(os.path.join(args.kit_libs, f"asap7sc7p5t_SEQ_RVT_{tag}_nldm_*.lib*"))[0]
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        head = file.read(20000)
    return tuple(float(re.search(rf"nom_{name}\s*:\s*([0-9.]+)", head).group(1)) for name in ("voltage", "temperature"))


def constrained_ports(mode):
    found = {}
    with open(os.path.join(args.timing, mode, "constrained.txt")) as file:
        for line in file:
            name, direction = line.split()
            found[name] = direction
    return found


# The shift views also need arcs on the scan and test ports, two of which
# the shift constraints hold at a constant.
constrained_of = {"func": constrained_ports("func"), "shift": constrained_ports("shift")}
unmatched_patterns = [pattern for pattern in args.shift_arcs if not fnmatch.filter(ports, pattern)]
report("arcs/shift_ports", not unmatched_patterns,
       f"no port matches {sample(unmatched_patterns)}" if unmatched_patterns
       else f"{len(args.shift_arcs)} port names, each found in the netlist")
for pattern in args.shift_arcs:
    constrained_of["shift"].update({name: ports[name] for name in fnmatch.filter(ports, pattern)})

liberty_views = [("func", corner, corner, view(f"_{corner}.lib")) for corner in args.corners]
liberty_views += [("shift", corner, f"shift/{corner}", view(f"_shift_{corner}.lib")) for corner in args.shift_corners]
for mode, corner, label, path in liberty_views:
    constrained = constrained_of[mode]
    exceptions = args.exceptions if mode == "func" else []
    library = parse_liberty(path)
    templates = {template["names"][0]: template["attributes"] for template in groups(library, "lu_table_template")}
    cells = [cell for cell in groups(library, "cell") if cell["names"][0] == args.design]
    if len(cells) != 1:
        report(f"liberty/{label}", False, f"{len(cells)} cells named {args.design}")
        continue
    cell = cells[0]
    types = {kind["names"][0]: kind["attributes"] for kind in groups(library, "type")}
    lib_pins = {}
    lib_buses = {}
    for pin in groups(cell, "pin"):
        lib_pins[pin["names"][0]] = pin
    for bus in groups(cell, "bus"):
        bus_type = types.get(bus["attributes"].get("bus_type"), {})
        lib_buses[bus["names"][0]] = (int(bus_type.get("bit_from", -1)), int(bus_type.get("bit_to", -1)))
        for pin in groups(bus, "pin"):
            pin["attributes"].setdefault("direction", bus["attributes"].get("direction"))
            lib_pins[pin["names"][0]] = pin
    directions = {name: pin["attributes"].get("direction") for name, pin in lib_pins.items()}
    compare_pins(f"pins/liberty/{label}", directions, ports)
    wrong = {name for name in buses if lib_buses.get(name) != buses[name]}
    wrong |= set(lib_buses) - set(buses)
    report(f"buses/liberty/{label}", not wrong,
           f"range differs from the netlist: {sample(wrong)}" if wrong
           else f"{len(buses)} buses with the netlist's ranges")

    nominal = tuple(float(library["attributes"].get(f"nom_{name}", "nan")) for name in ("voltage", "temperature"))
    expected = kit_nominal(corner)
    report(f"corner/{label}", nominal == expected,
           f"{nominal[0]} V, {nominal[1]} C, the kit's {corner} corner is {expected[0]} V, {expected[1]} C")

    bare = {name for name in constrained if name in lib_pins and not groups(lib_pins[name], "timing")}
    report(f"arcs/{label}", not bare,
           f"{mode} ports without a timing arc: {sample(bare)}" if bare
           else f"every one of the {len(constrained)} ports that {mode} mode times has an arc")

    # Two groups of one kind on an output are the early and the late
    # figures, and the early one carries an sdf_cond. An arc through gates
    # alone from an input names that input in the clock column.
    tables = {"setup": ("setup_rising", "constraint"), "hold": ("hold_rising", "constraint"),
              "late": ("rising_edge", "delay"), "early": ("rising_edge", "delay"),
              "through_late": ("combinational", "delay"), "through_early": ("combinational", "delay"),
              "latency_min": ("min_clock_tree_path", "delay"), "latency_max": ("max_clock_tree_path", "delay")}
    table_path = os.path.join(args.timing, mode, f"{corner}.tsv")
    deviations = []
    unmatched = []
    with open(table_path) as file:
        next(file)
        for line in file:
            port, clock, check, edge, value = line.split()
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in exceptions):
                continue
            timing_type, kind = tables[check]
            found = [timing for timing in groups(lib_pins.get(port, {"groups": []}), "timing")
                     if timing["attributes"].get("related_pin", clock) == clock
                     and timing["attributes"].get("timing_type") == timing_type]
            if check in ("early", "late", "through_early", "through_late") and len(found) == 2:
                early = check in ("early", "through_early")
                found = [timing for timing in found if ("sdf_cond" in timing["attributes"]) == early]
            table_kind = f"{edge}_constraint" if kind == "constraint" else f"cell_{edge}"
            found = [table for timing in found for table in groups(timing, table_kind)]
            if len(found) != 1:
                unmatched.append(f"{port} {check} {edge}")
                continue
            # The view counts the wire inside the block as the output pin's
            # own capacitance, which is part of the total in its tables.
            own = float(lib_pins[port]["attributes"].get("capacitance", 0)) if ports.get(port) == "output" else 0.0
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": args.load + own}
            model = lookup(found[0], templates, point)
            deviations.append((abs(model - float(value)), port, check, edge, model, float(value)))
    deviations.sort(reverse=True)
    worst = deviations[0] if deviations else (float("nan"), "-", "-", "-", 0.0, 0.0)
    over = [entry for entry in deviations if entry[0] > args.tolerance]
    text = (f"{len(deviations)} figures, worst {worst[0]:.2f} ps ({worst[1]} {worst[2]} {worst[3]}: "
            f"view {worst[4]:.2f}, timing {worst[5]:.2f}), {len(over)} over {args.tolerance} ps")
    if unmatched:
        text += f"; no single table for {len(unmatched)} timed figures ({sample(unmatched, 2)})"
    report(f"timing/{label}", bool(deviations) and not over and not unmatched, text)

# PARASITICS
loaded = {name for name, count in connections.items() if count >= 2}
checked = {}
for corner in args.corners:
    path = view(f"_{corner}.spef")
    same = next((other for other in checked if filecmp.cmp(other, path, shallow=False)), None)
    if same:
        status, text = checked[same]
        report(f"spef/{corner}", status, f"the same extraction as {os.path.basename(same)}, {text}")
        continue
    names = {}
    spef_nets = set()
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                spef_nets.add(names.get(name, name).replace("\\", ""))
            elif re.match(r"\*\d+ ", line):
                key, value = line.split(maxsplit=1)
                names[key] = value.strip()
    unknown = spef_nets - nets
    bare = {name for name in loaded - spef_nets if not aliases[name] & spef_nets}
    status = not unknown and not bare
    problems = []
    if unknown:
        problems.append(f"{len(unknown)} nets not in the netlist ({sample(unknown, 2)})")
    if bare:
        problems.append(f"{len(bare)} loaded nets of the netlist without parasitics ({sample(bare, 2)})")
    text = "; ".join(problems) or f"{len(spef_nets)} nets, every loaded net of the netlist among them"
    checked[path] = (status, text)
    report(f"spef/{corner}", status, text)


# LAYOUT
def structure_names(path):
    counts = collections.Counter()
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or record == 0x0400:
            break
        if record == 0x0606:
            counts[data[position + 4:position + length].rstrip(b"\0").decode()] += 1
        position += length
    return counts


layout = db.Layout()
layout.read(view(".gds"))
tops = [cell.name for cell in layout.top_cells()]
bbox = layout.top_cells()[0].dbbox() if tops else None
outline = (bbox.left, bbox.bottom, bbox.right, bbox.top) if bbox else None
report("outline/gds", tops == [args.design] and same_box(outline, size),
       f"top cells {tops}, bounding box {outline} against the LEF SIZE {size}")

kit = db.Layout()
for path in args.kit_gds:
    kit.read(path)


def shape_count(source, cell):
    return sum(cell.shapes(layer).size() for layer in source.layer_indexes())


repeated = {name for name, count in structure_names(view(".gds")).items() if count > 1}
doubled = set()
kit_cells = 0
for cell in layout.each_cell():
    if "_ASAP7_75t_" not in cell.name:
        continue
    kit_cells += 1
    reference = kit.cell(cell.name)
    if reference is None or shape_count(layout, cell) != shape_count(kit, reference):
        doubled.add(cell.name)
problems = []
if repeated:
    problems.append(f"{len(repeated)} cells defined more than once ({sample(repeated, 2)})")
if doubled:
    problems.append(f"{len(doubled)} of {kit_cells} kit cells whose shapes differ from the kit's "
                    f"({sample(doubled, 2)})")
report("gds/kit_cells", not problems,
       "; ".join(problems) or f"{kit_cells} kit cells, each defined once, as drawn in the kit")

if args.notch:
    x0, y0, x1, y1 = args.notch
    inside = [shape for shape in lef_shapes if shape[2] < x1 and shape[4] > x0 and shape[3] < y1 and shape[5] > y0]
    report("notch/lef", not inside, f"{len(inside)} LEF shapes inside the notch {args.notch}")
    region = db.DBox(x0, y0, x1, y1).enlarged(-layout.dbu, -layout.dbu)
    count = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer == 235:
            continue
        shapes = layout.top_cells()[0].begin_shapes_rec_touching(layer, region)
        while not shapes.at_end():
            count += 1
            shapes.next()
    report("notch/gds", count == 0, f"{count} GDS shapes inside the notch, the die boundary layer aside")

# CONSTRAINTS
# Each mode's file must stand alone, and give the ports the timing that the
# project's constraints give on the routed database at SS. Without the
# reconvergence credit every figure must agree. With it, the plain file may
# only take margin away, since a number against the clock cannot carry the
# credit of a reference pin.
helper = re.compile(r"^\s*source\b|reference_pin|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::", re.M)


def sdc_table(folder, mode, name):
    path = os.path.join(folder, mode, name)
    if not os.path.isfile(path):
        return None
    table = {}
    with open(path) as file:
        next(file)
        for line in file:
            port, clock, figure, edge, side, value = line.rstrip("\n").split("\t")
            table[(port, clock, figure, edge, side)] = None if value == "-" else float(value)
    return table


def compare_tables(project, plain, judge):
    missing = {key[0] for key in set(project) ^ set(plain)}
    failed = []
    worst = (0.0, None)
    for key in sorted(set(project) & set(plain)):
        if project[key] is None or plain[key] is None:
            continue
        passed, gap = judge(key, project[key], plain[key])
        if not passed:
            failed.append(f"{' '.join(key)}: {plain[key]:.4f} against {project[key]:.4f}")
        if abs(gap) > abs(worst[0]):
            worst = (gap, key)
    return missing, failed, worst


plain_folder = args.plain_timing or args.timing
for mode in args.modes:
    for suffix, tag in SDC_CORNERS:
        label = f"sdc/{mode}" if tag == "SS" else f"sdc/{mode}/{tag}"
        with open(view(f".{mode}{suffix}.sdc")) as file:
            text = "\n".join(line for line in file.read().splitlines() if not line.lstrip().startswith("#"))
        found = sorted({match.group(0).strip() for match in helper.finditer(text)})
        clocks = len(re.findall(r"^create_clock ", text, re.M))
        report(f"{label}/standalone", not found and clocks > 0,
               f"holds {', '.join(found)}" if found else f"{clocks} clocks, no source, reference pin or helper procedure")

        project = sdc_table(args.timing, mode, f"sdc.project{suffix}.tsv")
        plain = sdc_table(plain_folder, mode, f"sdc.plain{suffix}.tsv")
        if project is None or plain is None:
            report(f"{label}/timing", False, f"no table at {tag} of the " + ("project's" if project is None else "plain") +
                   " constraints; the plain file did not run on its own")
        else:
            missing, failed, worst = compare_tables(
                project, plain, lambda key, ours, theirs: (abs(theirs - ours) <= args.sdc_tolerance, theirs - ours))
            text = (f"{len(project)} figures of {len({key[0] for key in project})} ports at {tag}, worst {worst[0]:+.4f} ps"
                    f"{' at ' + ' '.join(worst[1]) if worst[1] else ''}, {len(failed)} over {args.sdc_tolerance} ps")
            if missing:
                text += f"; ports timed in one file only: {sample(missing)}"
            if failed:
                text += f"; first {failed[0]}"
            report(f"{label}/timing", not missing and not failed, text)

        project = sdc_table(args.timing, mode, f"sdc.project{suffix}.crpr.tsv")
        plain = sdc_table(plain_folder, mode, f"sdc.plain{suffix}.crpr.tsv")
        if project is None or plain is None:
            report(f"{label}/credit", False, f"no table at {tag} with the reconvergence credit")
            continue
        missing, failed, worst = compare_tables(
            project, plain, lambda key, ours, theirs: (key[2] != "slack" or theirs <= ours + args.sdc_tolerance,
                                                       theirs - ours if key[2] == "slack" else 0.0))
        text = f"largest slack change at {tag} {worst[0]:+.4f} ps{' at ' + ' '.join(worst[1]) if worst[1] else ''}"
        if missing:
            text += f"; ports timed in one file only: {sample(missing)}"
        if failed:
            text += f"; {len(failed)} slacks larger with the plain file, first {failed[0]}"
        report(f"{label}/credit", not missing and not failed, text)

print(f"{'FAIL' if failures else 'PASS'}  {args.design} views: {len(failures)} items failed")
sys.exit(1 if failures else 0)
