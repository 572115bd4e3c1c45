#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from liberty_tables import groups, lookup, parse_liberty

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--load", type=float, required=True)
parser.add_argument("--note", required=True)
args = parser.parse_args()

figures = {"setup_rising": ("setup", max), "hold_rising": ("hold", max),
           "recovery_rising": ("recovery", max), "removal_rising": ("removal", max),
           "min_clock_tree_path": ("clock tree, earliest", min), "max_clock_tree_path": ("clock tree, latest", max)}
tags = {"slow": "SS", "typical": "TT", "fast": "FF"}
rows = {}

# Ports are grouped by the name before the first underscore, the resets
# and clocks by their own name. Every figure is taken with no slew at the
# inputs and the given load on the outputs. Of two output groups of one
# clock, the early one carries an sdf_cond.
for corner in args.corners:
    library = parse_liberty(f"{args.views}/{args.design}_{corner}.lib")
    templates = {template["names"][0]: template["attributes"] for template in groups(library, "lu_table_template")}
    cell = next(cell for cell in groups(library, "cell") if cell["names"][0] == args.design)
    pins = groups(cell, "pin") + [pin for bus in groups(cell, "bus") for pin in groups(bus, "pin")]
    for pin in sorted(pins, key=lambda pin: pin["names"][0]):
        name = pin["names"][0]
        base = re.sub(r"\[\d+\]$", "", name)
        group = base if base in ("rst_n", "apb_presetn") or "clock" in pin["attributes"] else base.split("_")[0] + "_*"
        direction = pin["attributes"].get("direction", "")
        own = float(pin["attributes"].get("capacitance", 0)) if direction == "output" else 0.0
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": args.load + own}
        for timing in groups(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            if kind == "rising_edge" and "sdf_cond" in timing["attributes"]:
                label, pick = "clock to output, earliest", min
            elif kind == "rising_edge":
                label, pick = "clock to output, latest", max
            elif kind in figures:
                label, pick = figures[kind]
            else:
                continue
            kinds = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
            tables = [table for table in timing["groups"] if table["kind"] in kinds]
            value = pick(lookup(table, templates, point) for table in tables)
            key = (group, direction, timing["attributes"].get("related_pin", base), label)
            entry = rows.setdefault(key, {})
            entry[corner] = pick(entry.get(corner, value), value)

writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow([args.note] + [""] * (3 + len(args.corners)))
writer.writerow(["ports", "direction", "clock", "figure (ps)"] + [tags[corner] for corner in args.corners])
for (group, direction, clock, label), entry in sorted(rows.items()):
    values = [f"{entry[corner]:.1f}" if corner in entry else "" for corner in args.corners]
    writer.writerow([group, direction, clock, label] + values)
