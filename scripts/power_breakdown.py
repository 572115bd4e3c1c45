#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)\S*_ASAP7_75t_(R|L|SL)")
CLOCK_GATE = re.compile(r"ICG\S*_ASAP7_75t_(R|L|SL)")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
MEMORY = re.compile(r"fakeram\S*")
CLOCK_TREE = re.compile(r"clkbuf_\S+|sram_clock_buffer_\d+")
SPARE = re.compile(r"spare_\d+_\S+")
REPAIR = re.compile(r"(load_slew|max_cap|rebuffer|split|max_length|wire|input|output)\d+|scan_(in|out)_\d+_buffer")
REBUILT = re.compile(r"remap\d+")
HOLD = re.compile(r"hold\d+")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}
TOLERANCE = 0.02

KINDS = [
    "clock tree cells",
    "clock wires",
    "register clock pins",
    "registers, rest",
    "combinational logic",
    "repair buffers",
    "repair, rebuilt logic",
    "hold buffers",
    "leakage R",
    "leakage L",
    "leakage SL",
    "SRAMs, computed",
    "SRAMs, added",
    "hardened blocks",
]

# Same inputs as the sign-off power script, with data activity zeroed on
# registers and SRAMs, so that their internal power is their clock pin's alone.
CLOCK_PIN_SCRIPT = r"""
namespace eval ::so {}
if {[catch {
foreach lib $libs { read_liberty $lib }
read_db $odb
if {$spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
source $annotate

set held {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC|fakeram)} $cell]} continue
    lappend held $inst
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in {CLK clk}} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} { error "no activity for $name" }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
}

set table [open $result w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $held {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "HELD [llength $held]"
} error]} { puts "Error: $error"; exit 1 }
"""


class InputError(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing input {path}")
    return path


def read_table(path):
    rows = {}
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header is not {' '.join(expected)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        report = json.load(open(need(path)))
        figures = report["figures"]
        names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")
        return report.get("name", "?"), {name: float(figures[name]) for name in names}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no power figures ({error})")


# Drivers of nets marked USE CLOCK in the layout
def clock_drivers(def_path):
    drivers = set()
    head = None
    inside = False
    with open(need(def_path)) as file:
        for line in file:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                head = []
            if head is None:
                continue
            head.append(stripped)
            if not re.search(r"\+ \w|;$", stripped):
                continue
            text = " ".join(head)
            if "+ USE CLOCK" in text:
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.partition(" + ")[0]):
                    if instance != "PIN" and pin in OUTPUT_PINS:
                        drivers.add(instance.replace("\\", ""))
            head = None
    if not inside:
        raise InputError(f"{def_path}: no NETS section")
    if not drivers:
        raise InputError(f"{def_path}: no net is marked as a clock net")
    return drivers


def read_activity(path, pin):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    found = {}
    with open(need(path)) as file:
        for line in file:
            if pin not in line:
                continue
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "").endswith("." + pin):
                found[match.group(1).replace("\\", "")[:-len(pin) - 1]] = (float(match.group(2)), float(match.group(3)))
    return found


def make_clock_pins(power_tcl, result):
    settings = {}
    text = open(need(power_tcl)).read()
    for name in ("libs", "odb", "spef", "annotate"):
        match = re.search(rf"^set ::so::{name} (.+)$", text, re.M)
        if not match:
            raise InputError(f"{power_tcl}: no ::so::{name}")
        settings[name] = match.group(1)
    folder = os.path.dirname(os.path.abspath(power_tcl))
    script = os.path.splitext(os.path.abspath(result))[0] + ".tcl"
    with open(script, "w") as file:
        for name, value in settings.items():
            file.write(f"set {name} {value}\n")
        file.write(f"set ports {{{os.path.join(folder, 'ports.sdc')}}}\n")
        file.write(f"set result {{{os.path.abspath(result)}}}\n")
        file.write(CLOCK_PIN_SCRIPT)
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                         capture_output=True, text=True)
    with open(os.path.splitext(os.path.abspath(result))[0] + ".log", "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or "HELD" not in run.stdout:
        raise InputError(f"the clock-pin run of {power_tcl} failed, see its log next to {result}")


# CLASSIFICATION
def unit_of(name, master, blocks):
    if master in blocks:
        return name
    if "." in name:
        return name.split(".")[0]
    if CLOCK_TREE.fullmatch(name):
        return "(clock tree)"
    if REPAIR.fullmatch(name) or HOLD.fullmatch(name) or REBUILT.fullmatch(name):
        return "(repair and hold cells)"
    if SPARE.fullmatch(name):
        return "(spare cells)"
    return "(top level, other)"


def breakdown(rows, clock_pins, clock_nets, blocks, added_mw):
    kinds = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.Counter()
    memories = {}
    for name, (master, internal, switching, leakage, total) in rows.items():
        unit = unit_of(name, master, blocks)
        parts = {}
        if master in blocks:
            parts["hardened blocks"] = blocks[master]
        elif MEMORY.fullmatch(master):
            if name not in clock_pins:
                raise InputError(f"SRAM {name} is missing from the clock-pin table")
            parts["SRAMs, computed"] = 1000 * total
            parts["SRAMs, added"] = added_mw
            memories[name] = (1000 * clock_pins[name][1], 1000 * internal, 1000 * switching, 1000 * leakage)
        elif STANDARD_CELL.match(master):
            threshold = STANDARD_CELL.match(master).group(1)
            if total == 0 and re.match(r"(FILLER|DECAP|TAPCELL)", master):
                continue
            wire = "clock wires" if name in clock_nets else None
            if CLOCK_TREE.fullmatch(name) or CLOCK_GATE.fullmatch(master):
                parts["clock tree cells"] = 1000 * internal
                wire = "clock wires"
            elif REGISTER.fullmatch(master):
                if name not in clock_pins:
                    raise InputError(f"register {name} is missing from the clock-pin table")
                clock = 1000 * clock_pins[name][1]
                parts["register clock pins"] = clock
                parts["registers, rest"] = 1000 * internal - clock
                wire = wire or "registers, rest"
            elif HOLD.fullmatch(name):
                parts["hold buffers"] = 1000 * internal
                wire = wire or "hold buffers"
            elif REPAIR.fullmatch(name):
                parts["repair buffers"] = 1000 * internal
                wire = wire or "repair buffers"
            elif REBUILT.fullmatch(name):
                parts["repair, rebuilt logic"] = 1000 * internal
                wire = wire or "repair, rebuilt logic"
            else:
                parts["combinational logic"] = 1000 * internal
                wire = wire or "combinational logic"
            parts[wire] = parts.get(wire, 0.0) + 1000 * switching
            parts[f"leakage {threshold}"] = 1000 * leakage
        else:
            raise InputError(f"{name} ({master}) is neither a standard cell nor an SRAM, give --block for it")
        cells[unit] += 1
        for kind, value in parts.items():
            kinds[kind] += value
            units[unit][kind] += value
    return kinds, units, cells, memories


# TABLES
UNIT_COLUMNS = [
    ("clock", ("clock tree cells", "clock wires", "register clock pins")),
    ("registers", ("registers, rest",)),
    ("logic", ("combinational logic",)),
    ("repair", ("repair buffers", "repair, rebuilt logic")),
    ("hold", ("hold buffers",)),
    ("leakage", ("leakage R", "leakage L", "leakage SL")),
    ("SRAMs", ("SRAMs, computed", "SRAMs, added")),
    ("blocks", ("hardened blocks",)),
]


def print_tables(design, figures, kinds, units, cells, memories, activity, run):
    total = sum(kinds.values())
    print(f"{design}: power by kind, mW ({run})")
    print()
    print(f"{'kind':<26} {'mW':>9} {'share':>7}")
    for kind in KINDS:
        if kind in kinds:
            print(f"{kind:<26} {kinds[kind]:>9.3f} {100 * kinds[kind] / total:>6.1f}%")
    print(f"{'sum of the parts':<26} {total:>9.3f}")
    print(f"{'power_mw of the report':<26} {figures['power_mw']:>9.3f}")
    difference = (total - figures["power_mw"]) / figures["power_mw"]
    print(f"{'difference':<26} {100 * difference:>8.2f}%")
    print()
    print(f"{design}: power by unit, mW")
    print()
    print(f"{'unit':<26} {'cells':>7} " + " ".join(f"{label:>9}" for label, _ in UNIT_COLUMNS) + f" {'total':>9}")
    ordered = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in ordered:
        values = [sum(units[unit].get(kind, 0.0) for kind in group) for _, group in UNIT_COLUMNS]
        print(f"{unit:<26} {cells[unit]:>7} " + " ".join(f"{value:>9.3f}" for value in values)
              + f" {sum(units[unit].values()):>9.3f}")
    values = [sum(kinds.get(kind, 0.0) for kind in group) for _, group in UNIT_COLUMNS]
    print(f"{'all':<26} {sum(cells.values()):>7} " + " ".join(f"{value:>9.3f}" for value in values) + f" {total:>9.3f}")
    if memories:
        print()
        print(f"{design}: SRAMs, mW")
        print()
        print(f"{'instance':<36} {'clock pin':>9} {'other int':>9} {'switch':>7} {'leak':>7} {'computed':>9} "
              f"{'ce_in duty':>10} {'clock, ce low':>13}")
        for name, (clock, internal, switching, leakage) in sorted(memories.items()):
            duty = activity.get(name, (None, None))[1]
            if duty is None:
                raise InputError(f"no ce_in activity for {name}")
            print(f"{name:<36} {clock:>9.3f} {internal - clock:>9.3f} {switching:>7.4f} {leakage:>7.3f} "
                  f"{internal + switching + leakage:>9.3f} {duty:>10.4f} {clock * (1 - duty):>13.3f}")
    return abs(difference) <= TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
    parser.add_argument("--report", required=True, help="report.json of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout, for its clock nets")
    parser.add_argument("--clock-pins", required=True, help="instance table with data activity zeroed")
    parser.add_argument("--power-tcl", help="make --clock-pins with OpenSTA from this power script")
    parser.add_argument("--activity", help="activity.tcl of the power check, for the SRAM ce_in duty")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hardened block counted at its own run's power_mw")
    parser.add_argument("--added-macro-mw", type=float, default=4.0, help="locked adder per SRAM")
    parser.add_argument("--run", default="run not named")
    args = parser.parse_args()

    try:
        if args.power_tcl:
            make_clock_pins(args.power_tcl, args.clock_pins)
        rows = read_table(args.instances)
        clock_pins = read_table(args.clock_pins)
        design, figures = read_report(args.report)
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            blocks[master] = read_report(path)[1]["power_mw"]
        clock_nets = clock_drivers(args.def_path)
        kinds, units, cells, memories = breakdown(rows, clock_pins, clock_nets, blocks, args.added_macro_mw)
        if memories and not args.activity:
            raise InputError("the level has SRAMs, give --activity")
        activity = read_activity(args.activity, "ce_in") if memories else {}
        macro = kinds.get("SRAMs, computed", 0) + kinds.get("SRAMs, added", 0) + kinds.get("hardened blocks", 0)
        agreed = print_tables(design, figures, kinds, units, cells, memories, activity, args.run)
    except (InputError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    print()
    print(f"macro_power_mw of the report {figures['macro_power_mw']:.3f}, SRAMs and blocks here {macro:.3f}")
    if not agreed:
        print(f"FAIL  the parts differ from power_mw by more than {100 * TOLERANCE:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
