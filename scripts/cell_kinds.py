#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
ANY = r"\S+"

# NAMING RULES
# Each cell that the layout flow adds is known by its name, checked against
# its master and the source that the database gives it. Cells named in the
# synthesized netlist, macros, tie cells and spare cells are matched in
# classify().
RULES = [
    # kind, part, shown rule, name, master, sources
    ("scan stitching", "port buffers", "scan_in_N_buffer, scan_out_N_buffer",
     r"scan_(in|out)_\d+_buffer", r"(BUF|HB)\S+", {None}),
    ("clock tree", "clock buffers", "clkbuf_*", r"clkbuf_\S+", r"(BUF|CKINV|INV|HB)\S+", {"TIMING"}),
    ("clock tree", "SRAM clock buffers", "sram_clock_buffer_N", r"sram_clock_buffer_\d+", r"BUF\S+", {None}),
    ("repair", "port buffers", "input*, output*", r"(input|output)\d+", ANY, {"TIMING"}),
    ("repair", "rebuffering", "rebuffer*, split*", r"(rebuffer|split)\d+", ANY, {"TIMING"}),
    ("repair", "slew and load", "load_slew*, max_cap*", r"(load_slew|max_cap)\d+", ANY, {"TIMING"}),
    ("repair", "long wires", "max_length*, wire*", r"(max_length|wire)\d+", ANY, {"TIMING"}),
    ("repair", "rebuilt logic", "remap*", r"remap\d+", ANY, {"TIMING"}),
    ("hold", "hold buffers", "hold*", r"hold\d+", ANY, {"TIMING"}),
    ("taps", "tap cells", "TAP_TAPCELL_ROW_*", r"TAP_TAPCELL_ROW(_\d+)+", r"TAPCELL_\S+", {"DIST"}),
    ("taps", "end caps", "PHY_EDGE_ROW_*", r"PHY_EDGE_ROW(_\d+)+_(Left|Right)_\d+", r"TAPCELL_\S+", {"DIST"}),
    ("fill", "fill", "FILLER_* on FILLER*", r"FILLER_\d+_\d+", r"FILLER\S*", {"DIST"}),
    ("fill", "decap", "FILLER_* on DECAP*", r"FILLER_\d+_\d+", r"DECAP\S*", {"DIST"}),
]

# SPARE CELLS
# Spare groups are named spare_<group>_<kind>_<n>, where kind is the master's
# family in lower case, each with one tie-low cell spare_<group>_tie. A flop,
# latch or clock gate is never a spare.
SPARE_GATE = re.compile(r"spare_\d+_([a-z0-9]+)_\d+")
SPARE_TIE = re.compile(r"spare_\d+_tie")
SPARE_NOT = re.compile(r"(DFF|SDF|DHL|DLL|ICG|TIE)")


def spare_problem(name, master):
    gate = SPARE_GATE.fullmatch(name)
    if SPARE_TIE.fullmatch(name):
        return None if re.fullmatch(r"TIELO\S+", master) else f"{name} is {master}, not a tie-low cell"
    if not gate:
        return f"{name} follows neither spare_<group>_<kind>_<n> nor spare_<group>_tie"
    family = re.match(r"([A-Z0-9]+?)x\d", master)
    if not STANDARD_CELL.match(master) or SPARE_NOT.match(master) or not family \
            or family.group(1).lower() != gate.group(1):
        return f"{name} is {master}, not a combinational {gate.group(1).upper()} cell"
    return None


# Rows of the tables, in order. Parts of the netlist's own cells come first.
PHYSICAL = ("taps", "fill")
SYNTHESIS_PARTS = [
    ("as synthesized", "name in the synthesized netlist"),
    ("resized", "same name, other master"),
    ("swapped to scan flops", "same name, DFFHQN* now SDFH*"),
]
ROWS = ([("synthesis logic", part, rule) for part, rule in SYNTHESIS_PARTS]
        + [(kind, part, rule) for kind, part, rule, *_ in RULES if kind not in PHYSICAL]
        + [("ties", "tie cells", "<load>_N on TIEHI*, TIELO*")]
        + [("spare cells", "gates and ties", "spare_N_<kind>_N, spare_N_tie")]
        + [("spare cells", "gates in use", "spare_N_<kind>_N with its output joined")]
        + [(kind, part, rule) for kind, part, rule, *_ in RULES if kind in PHYSICAL]
        + [("macros", "blocks", "name in the synthesized netlist")])


class InputError(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing input {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pattern_of(name):
    return re.sub(r"\..*", ".*", re.sub(r"\d+", "N", name))


# DEF COMPONENTS
def read_components(path):
    design = None
    declared = None
    components = {}
    section = False
    statement = []
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "-":
                statement = []
            statement.append(line)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            tokens = text.split()
            if tokens[0] != "-" or len(tokens) < 4:
                raise InputError(f"{path}:{number}: unparsed component: {text.strip()}")
            status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\b", text)
            source = re.search(r"\+ SOURCE (\S+)", text)
            name = unescape(tokens[1])
            if name in components:
                raise InputError(f"{path}:{number}: component {name} given twice")
            components[name] = (tokens[2], status.group(1) if status else None, source.group(1) if source else None)
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    if design is None:
        raise InputError(f"{path}: no DESIGN line")
    if declared != len(components):
        raise InputError(f"{path}: COMPONENTS says {declared}, {len(components)} read")
    return design, components


# VERILOG INSTANCES
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}


def read_instances(path):
    with open(need(path)) as file:
        tokens = [token for token in TOKEN.findall(file.read())
                  if not token.startswith(("//", "/*", "(*"))]
    modules = []
    instances = {}
    position = 0

    def skip_group(start):
        depth = 0
        for index in range(start, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            if depth == 0:
                return index + 1
        raise InputError(f"{path}: unbalanced parentheses")

    def skip_statement(start):
        try:
            return tokens.index(";", start) + 1
        except ValueError:
            raise InputError(f"{path}: statement without an end")

    inside = False
    while position < len(tokens):
        token = tokens[position]
        if not inside:
            if token != "module":
                raise InputError(f"{path}: unparsed text outside a module near '{token}'")
            modules.append(tokens[position + 1])
            position = skip_statement(position)
            inside = True
        elif token == "endmodule":
            inside = False
            position += 1
        elif token in DECLARATIONS:
            position = skip_statement(position)
        else:
            master = token
            position += 1
            if tokens[position] == "#":
                position = skip_group(position + 1)
            while True:
                name = tokens[position]
                if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name) or tokens[position + 1] != "(":
                    raise InputError(f"{path}: unparsed statement '{master} {name} {tokens[position + 1]}'")
                name = name[1:] if name.startswith("\\") else name
                if name in instances:
                    raise InputError(f"{path}: instance {name} given twice")
                instances[name] = master
                position = skip_group(position + 1)
                if tokens[position] == ";":
                    position += 1
                    break
                if tokens[position] != ",":
                    raise InputError(f"{path}: unparsed text after instance {name}")
                position += 1
    if inside:
        raise InputError(f"{path}: module {modules[-1]} has no endmodule")
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist of one was expected")
    return modules[0], instances


# A spare gate is in use once a metal change has joined its output to a net.
# An unused spare's output is left out of the final netlist.
def read_spares_in_use(path):
    text = open(need(path)).read()
    in_use = set()
    for name, pins in re.findall(r"^\s*\S+\s+(spare_\d+_[a-z0-9]+_\d+)\s*\((.*?)\);", text, re.M | re.S):
        if re.search(r"\.Y\(\s*[^\s)]", pins):
            in_use.add(name)
    return in_use


# CLASSIFICATION
def classify(components, synthesized, spares_in_use):
    counts = collections.Counter()
    unknown = collections.Counter()
    problems = []
    compiled = [(kind, part, re.compile(name), re.compile(master), sources)
                for kind, part, _, name, master, sources in RULES]
    for name, (master, status, source) in components.items():
        if status not in ("PLACED", "FIXED", "COVER"):
            problems.append(f"{name} ({master}) is not placed")
        flow_rules = [(kind, part, sources) for kind, part, name_rule, master_rule, sources in compiled
                      if name_rule.fullmatch(name) and master_rule.fullmatch(master)]
        if name in synthesized:
            if flow_rules:
                problems.append(f"{name} is in the synthesized netlist and also matches the flow's {flow_rules[0][1]}")
                continue
            original = synthesized[name]
            if not STANDARD_CELL.match(master):
                kind, part = "macros", "blocks"
                if master != original:
                    problems.append(f"macro {name} is {master}, synthesized as {original}")
            elif master == original:
                kind, part = "synthesis logic", "as synthesized"
            elif original.startswith("DFFHQN") and master.startswith("SDFH"):
                kind, part = "synthesis logic", "swapped to scan flops"
            else:
                kind, part = "synthesis logic", "resized"
            sources = {None, "NETLIST"}
        elif name.startswith("spare_"):
            problem = spare_problem(name, master)
            if problem:
                problems.append(problem)
                continue
            part = "gates in use" if name in spares_in_use else "gates and ties"
            kind, sources = "spare cells", {None}
        elif re.fullmatch(r"TIE(HI|LO)\S+", master) and re.fullmatch(r".+_\d+", name):
            kind, part, sources = "ties", "tie cells", {"TIMING"}
        elif len(flow_rules) == 1:
            kind, part, sources = flow_rules[0]
        else:
            unknown[(pattern_of(name), re.sub(r"x\w*(?=_ASAP7)", "", master))] += 1
            continue
        if source not in sources:
            problems.append(f"{name} ({kind}, {part}) has source {source or 'none'}, "
                            f"expected {' or '.join(sorted(each or 'none' for each in sources))}")
        counts[(kind, part)] += 1
    for (pattern, master), count in sorted(unknown.items()):
        problems.append(f"no rule for {count} cells named {pattern} on {master}")
    return counts, problems


def placed(counts, taps):
    return sum(count for (kind, _), count in counts.items()
               if kind not in ("fill", "macros") and (taps or kind not in ("taps", "spare cells")))


# LEVEL
class Level:
    def __init__(self, name, def_path, synth_path, netlist_path, metrics_path):
        self.name = name
        self.def_path = def_path
        self.design, self.components = read_components(def_path)
        module, self.synthesized = read_instances(synth_path)
        if module != self.design:
            raise InputError(f"{synth_path} holds {module}, the layout is {self.design}")
        self.spares_in_use = read_spares_in_use(netlist_path)
        self.counts, self.problems = classify(self.components, self.synthesized, self.spares_in_use)
        self.spare_ties = sum(1 for name in self.components if SPARE_TIE.fullmatch(name))
        self.synthesized_cells = sum(1 for master in self.synthesized.values() if STANDARD_CELL.match(master))
        removed = [master for name, master in self.synthesized.items() if name not in self.components]
        self.removed = collections.Counter(re.sub(r"x\w*_ASAP7_75t_\w+$|_ASAP7_75t_\w+$", "", master)
                                           for master in removed)
        self.compare_netlist(netlist_path)
        self.compare_metrics(metrics_path)

    def count(self, kind, part=None):
        return sum(count for (each, each_part), count in self.counts.items()
                   if each == kind and part in (None, each_part))

    # The final netlist leaves out exactly the physical cells.
    def compare_netlist(self, path):
        module, final = read_instances(path)
        if module != self.design:
            raise InputError(f"{path} holds {module}, the layout is {self.design}")
        physical = {name for name, (master, _, _) in self.components.items()
                    if re.match(r"(TAPCELL|FILLER|DECAP)", master)}
        expected = set(self.components) - physical
        for label, names in (("in the layout but not the final netlist", expected - set(final)),
                             ("in the final netlist but not the layout", set(final) - expected)):
            if names:
                self.problems.append(f"{len(names)} cells {label}, e.g. {sorted(names)[0]}")
        changed = [name for name in expected & set(final) if final[name] != self.components[name][0]]
        if changed:
            self.problems.append(f"{len(changed)} cells differ in master from the final netlist, e.g. {changed[0]}")

    # The flow's own count of the same database, by class.
    def compare_metrics(self, path):
        try:
            metrics = json.load(open(need(path)))
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
        prefix = "finish__design__instance__count"
        if prefix not in metrics:
            raise InputError(f"{path}: no {prefix}")
        pairs = [
            ("all components", prefix, len(self.components)),
            ("fill and decap", f"{prefix}__class:fill_cell", self.count("fill")),
            ("taps", f"{prefix}__class:tap_cell", self.count("taps")),
            ("macros", f"{prefix}__class:macro", self.count("macros")),
            # The flow's clock class holds the tree builder's buffers alone,
            # not the buffers that the clock tree hook puts at SRAM pins.
            ("clock tree", f"{prefix}__class:clock_buffer", self.count("clock tree", "clock buffers")),
            # The flow's tie class holds the spare groups' tie cells too.
            ("ties", f"{prefix}__class:tie_cell", self.count("ties") + self.spare_ties),
        ]
        for label, key, ours in pairs:
            theirs = metrics.get(key, 0)
            if theirs != ours:
                self.problems.append(f"{label}: {ours} here, {theirs} in the flow's {key}")


# TABLES
def number(value):
    return f"{value:,}"


def level_table(level):
    lines = [f"{level.design}: {number(len(level.components))} components in {level.def_path}", ""]
    lines.append(f"{'kind':<16} {'part':<22} {'rule':<38} {'cells':>8}")
    for kind, part, rule in ROWS:
        if kind == "taps" and part == "tap cells":
            lines.append(f"{'placed cells, taps and spares out':<78} {number(placed(level.counts, False)):>8}")
        if kind == "fill" and part == "fill":
            lines.append(f"{'placed cells, taps in':<78} {number(placed(level.counts, True)):>8}")
        lines.append(f"{kind:<16} {part:<22} {rule:<38} {number(level.count(kind, part)):>8}")
    lines.append(f"{'all components':<78} {number(len(level.components)):>8}")
    removed = sum(level.removed.values())
    lines.append(f"{'synthesized standard cells':<78} {number(level.synthesized_cells):>8}")
    families = ", ".join(f"{family} {count}" for family, count in level.removed.most_common(6))
    lines.append(f"{'  not in the layout, removed or rebuilt by repair':<78} {number(removed):>8}")
    if families:
        lines.append(f"    {families}")
    return lines


def slice_table(lane, top, copies):
    heading = f"{lane.design} x {copies}"
    lines = [f"slice: {copies} x {lane.design} + {top.design}", ""]
    lines.append(f"{'kind':<16} {'part':<22} {lane.design:>10} {heading:>12} {top.design:>10} {'slice':>10}")

    def row(label, lane_value, top_value):
        return (f"{label:<39} {number(lane_value):>10} {number(copies * lane_value):>12} "
                f"{number(top_value):>10} {number(copies * lane_value + top_value):>10}")

    for kind, part, _ in ROWS:
        if kind == "taps" and part == "tap cells":
            lines.append(row("placed cells, taps and spares out", placed(lane.counts, False), placed(top.counts, False)))
        if kind == "fill" and part == "fill":
            lines.append(row("placed cells, taps in", placed(lane.counts, True), placed(top.counts, True)))
        lines.append(row(f"{kind:<16} {part}", lane.count(kind, part), top.count(kind, part)))
    lines.append(row("all components", len(lane.components), len(top.components)))
    lines.append(row("synthesized standard cells", lane.synthesized_cells, top.synthesized_cells))
    return lines


# MAIN
parser = argparse.ArgumentParser()
for level_name in ("lane", "top"):
    parser.add_argument(f"--{level_name}-def", required=True)
    parser.add_argument(f"--{level_name}-synth", required=True)
    parser.add_argument(f"--{level_name}-netlist", required=True)
    parser.add_argument(f"--{level_name}-metrics", required=True)
    parser.add_argument(f"--{level_name}-goal", type=int,
                        help="most placed cells, taps and spares out, that the level may have")
args = parser.parse_args()

try:
    levels = [Level(name, getattr(args, f"{name}_def"), getattr(args, f"{name}_synth"),
                    getattr(args, f"{name}_netlist"), getattr(args, f"{name}_metrics"))
              for name in ("lane", "top")]
except (InputError, OSError, ValueError, IndexError) as error:
    print(f"FAIL  {error}")
    sys.exit(1)
lane, top = levels

# The lane is counted once for each of its copies in the top.
copies = sum(1 for master, _, _ in top.components.values() if master == lane.design)
if not copies:
    top.problems.append(f"no copy of {lane.design} in the top")

for level in levels:
    print("\n".join(level_table(level)))
    print()
print("\n".join(slice_table(lane, top, copies)))

failed = False
for level in levels:
    for problem in level.problems:
        print(f"FAIL  {level.design}: {problem}")
        failed = True
if failed:
    sys.exit(1)
print("\nevery component of both levels matched one rule")

# GOALS
for level in levels:
    goal = getattr(args, f"{level.name}_goal")
    if goal is None:
        continue
    count = placed(level.counts, False)
    good = count <= goal
    print(f"{'PASS' if good else 'FAIL'}  {level.design}: {number(count)} placed cells, taps and spares out "
          f"(at most {number(goal)})")
    failed = failed or not good
sys.exit(1 if failed else 0)
