#!/usr/bin/env python3
import argparse
import collections
import glob
import re
import sys

REPAIR = re.compile(r"(load_slew|max_cap|rebuffer|split|max_length|wire|input|output)\d+")
HOLD = re.compile(r"hold\d+")
BUFFER_MASTER = re.compile(r"(BUF|HB|INV)\S*_ASAP7_75t_\w+")
RESET_PIN = {"RESETN", "SETN", "RESET", "SET"}
FANOUT_LOADS = 16


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]$", "", unescape(name))


# LEF PIN DIRECTIONS
def read_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise InputError(f"no MACRO read from {' '.join(paths)}")
    return directions


# DEF
def statements(path, section):
    inside = False
    lines = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            if stripped.startswith("- ") and lines:
                raise InputError(f"{path}: {section} statement without ';' before {stripped[:60]}")
            lines.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(lines)
                lines = []
    if not inside:
        raise InputError(f"{path}: no {section} section")
    raise InputError(f"{path}: {section} section has no end")


def route_length(text):
    length = 0
    layers = collections.Counter()
    segments = []
    for element in re.split(r"\bNEW\b", text):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        position = 1
        jump = False
        while position < len(tokens):
            token = tokens[position]
            if token == "RECT":
                position = tokens.index(")", position) + 1
                continue
            if token == "VIRTUAL":
                jump = True
            elif token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and not jump and (x, y) != previous:
                    step = abs(x - previous[0]) + abs(y - previous[1])
                    length += step
                    layers[layer] += step
                    segments.append((min(x, previous[0]), min(y, previous[1]),
                                     max(x, previous[0]), max(y, previous[1])))
                previous = (x, y)
                jump = False
                position = end + 1
                continue
            position += 1
    return length, layers, segments


class Layout:
    def __init__(self, path, directions, blocks):
        self.path = path
        self.units = None
        self.design = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[:1] == ["DESIGN"]:
                    self.design = words[1]
                elif words[:1] == ["DIEAREA"]:
                    self.die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[:1] == ["COMPONENTS"]:
                    break
        if not self.units or not self.design:
            raise InputError(f"{path}: no UNITS or DESIGN line")
        self.directions = directions
        self.blocks = blocks

        # Components
        self.cells = {}
        for text in statements(path, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match:
                raise InputError(f"{path}: unparsed component: {text[:100]}")
            name, master, _, x, y, orient = match.groups()
            self.cells[name] = (master, int(x), int(y), orient)

        # Block outlines and their pins
        self.outlines = {}
        for name, (master, x, y, orient) in self.cells.items():
            if master in blocks:
                width, height = blocks[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    raise InputError(f"{path}: block {name} turned {orient}, not handled")
                self.outlines[name] = (x, y, x + width, y + height)

        # Ports
        self.ports = {}
        for text in statements(path, "PINS"):
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if not match:
                raise InputError(f"{path}: unparsed pin: {text[:100]}")
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if "+ SPECIAL" in text:
                continue
            if not direction or not place:
                raise InputError(f"{path}: pin {match.group(1)} has no direction or place")
            self.ports[match.group(1)] = (direction.group(1), int(place.group(1)), int(place.group(2)))

        # Nets
        self.nets = {}
        self.driver = {}
        self.pin_net = {}
        for text in statements(path, "NETS"):
            head, _, rest = text.partition(" + ")
            match = re.match(r"- (\S+)", head)
            if not match:
                raise InputError(f"{path}: unparsed net: {text[:100]}")
            net = match.group(1)
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?: \+ (?!ROUTED)\w+|;$)", "+ " + rest)
            length, layers, segments = route_length(routed.group(1)) if routed else (0, collections.Counter(), [])
            use = re.search(r"\+ USE (\w+)", "+ " + rest)
            record = {"pins": pins, "length": length, "layers": layers, "segments": segments,
                      "use": use.group(1) if use else "SIGNAL", "driver": None, "loads": []}
            for instance, pin in pins:
                role = self.role(instance, pin)
                if role == "driver":
                    if record["driver"] is not None:
                        raise InputError(f"{path}: net {net} has two drivers")
                    record["driver"] = (instance, pin)
                elif role == "load":
                    record["loads"].append((instance, pin))
                self.pin_net[(instance, pin)] = net
            self.nets[net] = record

    def role(self, instance, pin):
        if instance == "PIN":
            direction = self.ports.get(pin, ("INOUT",))[0]
            return {"INPUT": "driver", "OUTPUT": "load"}.get(direction, "other")
        if instance not in self.cells:
            raise InputError(f"{self.path}: net pin on unknown instance {instance}")
        master = self.cells[instance][0]
        if master in self.blocks:
            direction = self.blocks[master]["pins"].get(unescape(pin))
        else:
            direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            raise InputError(f"{self.path}: no direction for {master} pin {pin}")
        return {"INPUT": "load", "OUTPUT": "driver"}.get(direction, "other")

    def location(self, instance, pin):
        if instance == "PIN":
            _, x, y = self.ports[pin]
            return x, y
        master, x, y, orient = self.cells[instance]
        if master in self.blocks:
            px, py = self.blocks[master]["pins_at"][unescape(pin)]
            width, height = self.blocks[master]["size"]
            if orient in ("FN", "S"):
                px = width - px
            if orient in ("FS", "S"):
                py = height - py
            return x + px, y + py
        return x, y

    def over_block(self, segments, margin):
        hit = set()
        for name, (left, bottom, right, top) in self.outlines.items():
            for x0, y0, x1, y1 in segments:
                if x1 > left + margin and x0 < right - margin and y1 > bottom + margin and y0 < top - margin:
                    hit.add(name)
                    break
        return hit


def read_block(path):
    pins = {}
    pins_at = {}
    die = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                break
    for text in statements(path, "PINS"):
        match = re.match(r"- (\S+) .*?\+ DIRECTION (\w+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not match or "+ SPECIAL" in text:
            continue
        pins[unescape(match.group(1))] = match.group(2)
        if place:
            pins_at[unescape(match.group(1))] = (int(place.group(1)), int(place.group(2)))
    design = None
    with open(path) as file:
        for line in file:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    if not die or not design or not pins:
        raise InputError(f"{path}: no DESIGN, DIEAREA or PINS")
    return design, {"pins": pins, "pins_at": pins_at, "size": (die[2] - die[0], die[3] - die[1])}


# TRACING
def family(instance):
    match = re.match(r"[a-z_]+?(?=\d)", instance)
    name = match.group(0) if match else instance
    return {"split": "rebuffer", "max_cap": "load_slew", "input": "port", "output": "port",
            "wire": "max_length"}.get(name, name)


def kind_of(layout, instance):
    if instance == "PIN":
        return None
    master = layout.cells[instance][0]
    if not BUFFER_MASTER.fullmatch(master):
        return None
    if HOLD.fullmatch(instance):
        return "hold"
    if REPAIR.fullmatch(instance):
        return "repair"
    return None


def output_net(layout, instance):
    master = layout.cells[instance][0]
    for pin, direction in layout.directions[master].items():
        if direction == "OUTPUT" and (instance, pin) in layout.pin_net:
            return layout.pin_net[(instance, pin)]
    return None


def input_net(layout, instance):
    master = layout.cells[instance][0]
    for pin, direction in layout.directions[master].items():
        if direction == "INPUT" and (instance, pin) in layout.pin_net:
            return layout.pin_net[(instance, pin)]
    return None


def trace(layout):
    # Walk back from every added buffer to the first net not driven by one.
    roots = {}
    for instance in layout.cells:
        if kind_of(layout, instance) is None:
            continue
        net = input_net(layout, instance)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = layout.nets[net]["driver"]
            if driver is None or kind_of(layout, driver[0]) is None:
                break
            net = input_net(layout, driver[0])
        if net is None:
            raise InputError(f"{instance} has no input net")
        roots.setdefault(net, None)

    trees = []
    for root in roots:
        nets = [root]
        buffers = collections.Counter()
        names = []
        loads = []
        position = 0
        while position < len(nets):
            for instance, pin in layout.nets[nets[position]]["loads"]:
                kind = kind_of(layout, instance)
                if kind is None:
                    loads.append((instance, pin))
                    continue
                buffers[kind] += 1
                buffers["family " + family(instance)] += 1
                names.append(instance)
                following = output_net(layout, instance)
                if following is not None:
                    nets.append(following)
            position += 1
        trees.append({"root": root, "nets": nets, "buffers": buffers, "names": names,
                      "driver": layout.nets[root]["driver"], "loads": loads})
    return trees


# CLASSES
def unit(instance):
    return "port" if instance == "PIN" else unescape(instance).split(".")[0]


def classify(layout, tree, is_top):
    driver = tree["driver"]
    loads = tree["loads"]
    load_pins = collections.Counter(pin for _, pin in loads)
    driver_name = unescape(driver[1] if driver and driver[0] == "PIN" else (driver[0] if driver else ""))
    root = unescape(tree["root"])
    block_loads = sorted({f"{bus(pin)}" for instance, pin in loads
                          if instance in layout.outlines})
    if driver and driver[0] in layout.outlines:
        return "lane outputs into the top", bus(driver[1])
    if re.search(r"rst|reset", root + " " + driver_name, re.I) or (
            loads and sum(load_pins[pin] for pin in RESET_PIN) * 2 > len(loads)):
        return "resets", root
    if re.search(r"scan_en", root + " " + driver_name) or (loads and load_pins.get("SE", 0) * 2 > len(loads)):
        return "scan enable", root
    if block_loads:
        return "top outputs into lane inputs", ", ".join(block_loads)
    if is_top and (unit(driver[0]) == "u_guard" if driver else False):
        return "comb/guard filter", root
    memory_pins = sorted({bus(pin) for instance, pin in loads
                          if layout.cells.get(instance, ("",))[0].startswith("fakeram")})
    out_ports = sorted({bus(pin) for instance, pin in loads if instance == "PIN"})
    level = "top" if is_top else "lane"
    if memory_pins:
        return "SRAM inputs", ", ".join(memory_pins)
    if driver and driver[0] == "PIN":
        return f"{level} input ports", bus(driver[1])
    if out_ports:
        return f"{level} output ports", ", ".join(out_ports)
    sinks = collections.Counter(unit(instance) for instance, _ in loads)
    route = f"{unit(driver[0]) if driver else 'none'} to {sinks.most_common(1)[0][0] if sinks else 'none'}"
    if len(loads) >= FANOUT_LOADS:
        return "fan-out trees", route
    return "other", route


def hold_place(layout, tree):
    loads = tree["loads"]
    if any(pin == "SI" for _, pin in loads):
        return "scan paths (SI)"
    if any(layout.cells.get(instance, ("",))[0].startswith("fakeram") for instance, _ in loads):
        return "SRAM inputs"
    if tree["driver"] and tree["driver"][0] == "PIN":
        return "port registers (from an input port)"
    if any(instance == "PIN" for instance, _ in loads):
        return "port registers (to an output port)"
    if tree["driver"] and tree["driver"][0] in layout.outlines:
        return "lane outputs"
    if any(instance in layout.outlines for instance, _ in loads):
        return "lane inputs"
    return "register D or logic"


def hpwl(layout, tree):
    points = [layout.location(*tree["driver"])] if tree["driver"] else []
    points += [layout.location(*load) for load in tree["loads"]]
    if not points:
        return 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# TABLES
def summarise(layout, trees, is_top, power, margin):
    classes = collections.OrderedDict()
    holds = collections.OrderedDict()
    for tree in trees:
        name, detail = classify(layout, tree, is_top)
        entry = classes.setdefault(name, {"trees": 0, "repair": 0, "hold": 0, "load_slew": 0, "rebuffer": 0, "hpwl": 0, "routed": 0,
                                          "layers": collections.Counter(), "over": 0, "into": 0, "buffers_over": 0, "buffers_into": 0, "slew_into": 0,
                                          "power": 0.0, "details": collections.Counter()})
        entry["trees"] += 1
        entry["repair"] += tree["buffers"]["repair"]
        entry["hold"] += tree["buffers"]["hold"]
        entry["load_slew"] += tree["buffers"]["family load_slew"]
        entry["rebuffer"] += tree["buffers"]["family rebuffer"]
        entry["hpwl"] += hpwl(layout, tree)
        segments = []
        for net in tree["nets"]:
            record = layout.nets[net]
            entry["routed"] += record["length"]
            entry["layers"] += record["layers"]
            segments += record["segments"]
        over = layout.over_block(segments, margin)
        into = any(instance in layout.outlines for instance, _ in tree["loads"]) or (
            tree["driver"] is not None and tree["driver"][0] in layout.outlines)
        entry["over"] += bool(over)
        entry["into"] += bool(over or into)
        count = tree["buffers"]["repair"] + tree["buffers"]["hold"]
        entry["buffers_over"] += count if over else 0
        entry["buffers_into"] += count if over or into else 0
        entry["slew_into"] += tree["buffers"]["family load_slew"] if over or into else 0
        entry["power"] += sum(power.get(unescape(buffer), 0.0) for buffer in tree["names"])
        entry["details"][detail] += tree["buffers"]["repair"] + tree["buffers"]["hold"]
        if tree["buffers"]["hold"]:
            place = hold_place(layout, tree)
            holds[place] = holds.get(place, 0) + tree["buffers"]["hold"]
    return classes, holds


def report(layout, classes, holds, power_given, is_top):
    units = layout.units
    print(f"{layout.design}: buffer trees in {layout.path}")
    print()
    header = (f"{'class':<30} {'nets':>6} {'repair':>7} {'slew':>6} {'rebuf':>6} {'hold':>6} {'HPWL um':>10} {'routed um':>10} "
              f"{'over lane':>9} {'over/into':>9}" + (f" {'power mW':>9}" if power_given else "") + "  layers")
    print(header)
    total = collections.Counter()
    for name, entry in classes.items():
        layers = entry["layers"]
        spread = sum(layers.values()) or 1
        shown = " ".join(f"{layer} {100 * length / spread:.0f}%" for layer, length in
                         sorted(layers.items(), key=lambda item: -item[1]) if 100 * length / spread >= 1)
        print(f"{name:<30} {entry['trees']:>6} {entry['repair']:>7} {entry['load_slew']:>6} {entry['rebuffer']:>6} {entry['hold']:>6} "
              f"{entry['hpwl'] / units:>10.0f} {entry['routed'] / units:>10.0f} {entry['over']:>9} {entry['into']:>9}"
              + (f" {1000 * entry['power']:>9.3f}" if power_given else "") + f"  {shown}")
        for key in ("trees", "repair", "load_slew", "rebuffer", "hold", "hpwl", "routed", "over", "into", "power",
                    "buffers_over", "buffers_into", "slew_into"):
            total[key] += entry[key]
    print(f"{'all':<30} {total['trees']:>6} {total['repair']:>7} {total['load_slew']:>6} {total['rebuffer']:>6} {total['hold']:>6} "
          f"{total['hpwl'] / units:>10.0f} {total['routed'] / units:>10.0f} {total['over']:>9} {total['into']:>9}"
          + (f" {1000 * total['power']:>9.3f}" if power_given else ""))
    buffered = total["trees"] or 1
    print()
    print(f"nets with added buffers that run over a lane: {total['over']} of {total['trees']} "
          f"({100 * total['over'] / buffered:.1f}%); over or into a lane: {total['into']} "
          f"({100 * total['into'] / buffered:.1f}%)")
    added = (total["repair"] + total["hold"]) or 1
    print(f"added buffers on those nets: {total['buffers_over']} over a lane "
          f"({100 * total['buffers_over'] / added:.1f}%), {total['buffers_into']} over or into a lane "
          f"({100 * total['buffers_into'] / added:.1f}%) of {total['repair'] + total['hold']}; "
          f"load_slew buffers over or into a lane: {total['slew_into']} of {total['load_slew']}")
    for name, entry in classes.items():
        if True:
            print()
            print(f"{name}, buffers by bus:")
            for detail, count in entry["details"].most_common(12):
                print(f"  {detail:<40} {count:>6}")
            if len(entry["details"]) > 12:
                print(f"  ... {len(entry['details']) - 12} more")
    if holds:
        print()
        print("hold buffers by where they sit:")
        for place, count in sorted(holds.items(), key=lambda item: -item[1]):
            print(f"  {place:<40} {count:>6}")


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: not an instance power table")
        column = header.index("total_w")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, repeatable")
    parser.add_argument("--block", action="append", default=[], help="DEF of a hardened block, repeatable")
    parser.add_argument("--instances", help="instance power table from the power check")
    parser.add_argument("--margin-um", type=float, default=0.5)
    args = parser.parse_args()

    try:
        paths = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
        if not paths:
            raise InputError(f"no LEF matches {' '.join(args.lef)}")
        directions = read_lef(paths)
        blocks = dict(read_block(path) for path in args.block)
        layout = Layout(args.def_path, directions, blocks)
        power = read_power(args.instances) if args.instances else {}
        trees = trace(layout)
        classes, holds = summarise(layout, trees, bool(layout.outlines), power, args.margin_um * layout.units)
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    report(layout, classes, holds, bool(power), bool(layout.outlines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
