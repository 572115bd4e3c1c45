#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn  # noqa: E402

APB_TIMEOUT = 64


def is_sequential(design, cell):
    model = design.library.get(cell.kind)
    return model is not None and ("CLK" in model.direction or "clk" in model.direction)


# A wire is known by its driver, which names it the same at every level of the
# hierarchy.
def wire_key(design, net):
    source = design.driver(net)
    if source is None:
        return None
    if source[0] == "cell":
        return (id(source[1]), id(source[2]), source[3])
    return source


# RESET DISTRIBUTION
# A reset reaches past buffers, inverters, reset pipe flops, the synchronizers'
# asynchronous pins and any gate whose inputs are all reset, test_mode or
# constant. Each wire keeps its inactive value, where it is known.
def flip(value, inverted):
    return None if value is None else value ^ inverted


def reset_tree(design, resets, test_mode):
    test_wires = set()
    stack = [design.port_net(test_mode)] if test_mode in design.top.module.ports else []
    while stack:
        net = stack.pop()
        key = wire_key(design, net)
        if key in test_wires:
            continue
        test_wires.add(key)
        for context, cell, pin, _ in design.connected(net)[0]:
            if design.direction(cell, pin) == "input" and (gn.BUFFER.match(cell.kind) or gn.INVERTER.match(cell.kind)):
                stack.append(design.pin_net(context, cell, design.outputs_of(cell)[0]))

    tree = {}
    pending = {}
    stack = [(design.port_net(reset), 1) for reset in resets]
    while True:
        while stack:
            net, inactive = stack.pop()
            key = wire_key(design, net)
            if key is None or key in tree:
                continue
            tree[key] = inactive
            for context, cell, pin, _ in design.connected(net)[0]:
                if design.direction(cell, pin) != "input":
                    continue
                outputs = design.outputs_of(cell)
                if not outputs:
                    continue
                after = design.pin_net(context, cell, outputs[0])
                if after is None:
                    continue
                if gn.BUFFER.match(cell.kind) or gn.INVERTER.match(cell.kind):
                    stack.append((after, flip(inactive, int(bool(gn.INVERTER.match(cell.kind))))))
                elif pin == "D" and is_sequential(design, cell) and not gn.CLOCK_GATE.match(cell.kind):
                    stack.append((after, flip(inactive, int(outputs[0] == "QN"))))
                elif pin == "RESETN":
                    stack.append((after, 0 if inactive == 1 else None))
                elif pin == "SETN":
                    stack.append((after, 1 if inactive == 1 else None))
                elif not is_sequential(design, cell) and not gn.CLOCK_GATE.match(cell.kind):
                    pending[(id(context), id(cell))] = (context, cell)
        grown = False
        for key, (context, cell) in list(pending.items()):
            inputs = [design.pin_net(context, cell, pin) for pin in design.inputs_of(cell)]
            keys = [wire_key(design, net) if net else None for net in inputs]
            if all(k in tree or k in test_wires or (k and k[0] == "constant") for k in keys):
                del pending[key]
                stack.append((design.pin_net(context, cell, design.outputs_of(cell)[0]), None))
                grown = True
        if not grown:
            return tree


# The walk back from D stops at the reset wires, so that a cut leaves the
# reset of every other flop alone.
def reset_pins(design, tree, context, cell, limit=20000):
    found = []
    seen = set()
    stack = [(context, cell, "D")]
    while stack and len(seen) < limit:
        pin_context, pin_cell, pin = stack.pop()
        net = design.pin_net(pin_context, pin_cell, pin)
        if net is None:
            continue
        key = wire_key(design, net)
        if key in tree:
            found.append((pin_context, pin_cell, pin, tree[key]))
            continue
        source = design.driver(net)
        if source is None or source[0] != "cell":
            continue
        _, driver_context, driver, _ = source
        driver_key = (id(driver_context), id(driver))
        if driver_key in seen or is_sequential(design, driver) or gn.CLOCK_GATE.match(driver.kind):
            continue
        seen.add(driver_key)
        for driver_pin in design.inputs_of(driver):
            stack.append((driver_context, driver, driver_pin))
    return found


# OUTPUTS
def classify(design, options, tree):
    top = design.top.module
    bits = []
    for port in top.ports:
        if top.direction.get(port) != "output":
            continue
        port_bits = top.bits(port)
        for position in range(len(port_bits)):
            name = gn.bit_of(port_bits, position)
            reason = None
            if port in options.data:
                reason = "data"
            elif port == options.scan_out:
                source, _ = design.root(design.port_net(port, position))
                if source and source[0] == "cell" and is_sequential(design, source[2]):
                    _, context, cell, _ = source
                    if not reset_pins(design, tree, context, cell):
                        reason = f"driven by {gn.clean_name(context.path + cell.name)}, a register without reset"
            bits.append({"name": name, "port": port, "reason": reason})
    return bits


# TESTBENCH
def testbench(design, options, bits, clocks, resets):
    module = design.top.module
    apb = options.read and "apb_psel" in module.ports
    driven = {"apb_psel", "apb_penable", "apb_pwrite", "apb_paddr"} if apb else set()
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", ""]
    for name in clocks:
        lines.append(f"  logic {name} = 1'b0;")
    for name in resets:
        lines.append(f"  logic {name} = 1'b0;")
    if apb:
        lines += ["  logic apb_psel = 1'b0;", "  logic apb_penable = 1'b0;", "  logic apb_pwrite = 1'b0;",
                  f"  logic [{len(module.bits('apb_paddr')) - 1}:0] apb_paddr = '0;"]
    for port in module.ports:
        if module.direction.get(port) == "output":
            width = len(module.bits(port))
            lines.append(f"  wire {f'[{width - 1}:0] ' if width > 1 else ''}{port};")
    # Bit i of observed is entry i of the output list, which runs from the
    # least significant bit of the first port.
    ports = reversed(list(dict.fromkeys(bit["port"] for bit in bits)))
    lines.append(f"  wire [{len(bits) - 1}:0] observed = {{{', '.join(ports)}}};")
    lines += ["  bit checking = 1'b0;", f"  int unknown_count [{len(bits)}];", f"  realtime first_unknown [{len(bits)}];", ""]
    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines += ["", f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if direction == "input" and port not in clocks and port not in resets and port not in driven:
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}({port})")
    lines += [",\n".join(connections), "  );", ""]

    # RESETS
    lines.append("  // RESETS")
    for name, (clock, cycles) in resets.items():
        lines += ["  initial begin", f"    repeat ({cycles}) @(posedge {clock});", f"    @(negedge {clock});",
                  f"    {name} = 1'b1;", "  end", ""]

    # MONITOR
    edges = " or ".join(f"negedge {name}" for name in clocks)
    lines += ["  // MONITOR",
              f"  always @({edges}) begin",
              "    if (checking) begin",
              f"      for (int bit_index = 0; bit_index < {len(bits)}; bit_index++) begin",
              "        if ($isunknown(observed[bit_index])) begin",
              "          if (unknown_count[bit_index] == 0)",
              "            first_unknown[bit_index] = $realtime;",
              "          unknown_count[bit_index]++;",
              "        end",
              "      end",
              "    end",
              "  end", ""]

    # SEQUENCE
    main_clock = next(iter(clocks))
    lines += ["  initial begin", f"    wait ({' && '.join(resets)});", "    checking = 1'b1;"]
    if apb:
        lines.append("    repeat (8) @(negedge apb_pclk);")
        for address in options.read:
            lines += [f"    read(12'h{int(address, 0):03x});"]
    lines += [f"    repeat ({options.cycles}) @(posedge {main_clock});",
              f"    for (int bit_index = 0; bit_index < {len(bits)}; bit_index++)",
              "      if (unknown_count[bit_index] != 0)",
              "        $display(\"UNKNOWN %0d %0d %0.3f\", bit_index, unknown_count[bit_index], first_unknown[bit_index]);",
              "    $display(\"RESET DONE\");", "    $finish;", "  end", ""]
    if apb:
        lines += ["  // APB READ",
                  "  // Data and response are sampled a quarter period before the edge that ends the access.",
                  "  task automatic read(input logic [11:0] address);",
                  "    int waited = 0;",
                  "    apb_psel = 1'b1;", "    apb_pwrite = 1'b0;", "    apb_paddr = address;",
                  "    @(negedge apb_pclk);", "    apb_penable = 1'b1;",
                  f"    #({clocks['apb_pclk'] / 4:.4f});",
                  f"    while (apb_pready !== 1'b1 && waited < {APB_TIMEOUT}) begin",
                  "      @(negedge apb_pclk);",
                  f"      #({clocks['apb_pclk'] / 4:.4f});",
                  "      waited++;", "    end",
                  "    $display(\"READ %03h %b %b %b\", address, apb_prdata, apb_pready, apb_pslverr);",
                  "    @(negedge apb_pclk);", "    apb_psel = 1'b0;", "    apb_penable = 1'b0;",
                  "    @(negedge apb_pclk);", "  endtask", ""]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def build(options):
    for path in options.netlist:
        if not os.path.exists(path):
            sys.exit(f"FAIL  no netlist at {path}")
    os.makedirs(options.work, exist_ok=True)
    design = gn.load_design(options.netlist, options.model, options.top, options.flow_home)
    if design.missing:
        sys.exit(f"FAIL  no netlist or model for {', '.join(design.missing)}")
    module = design.top.module
    clocks = {}
    for entry in options.clock:
        name, period = entry.split(":")
        clocks[name] = float(period)
    resets = {}
    for entry in options.reset:
        name, clock, cycles = entry.split(":")
        resets[name] = (clock, int(cycles))
    for name in list(clocks) + list(resets) + options.data:
        if name not in module.ports:
            sys.exit(f"FAIL  {options.top} has no port {name}")

    tree = reset_tree(design, list(resets), options.test_mode)
    bits = classify(design, options, tree)
    with open(os.path.join(options.work, "reset_x_tb.sv"), "w") as out:
        out.write(testbench(design, options, bits, clocks, resets))
    models = gn.cell_model_files(options.flow_home, options.work, gn.used_cells(design))
    with open(os.path.join(options.work, "files.f"), "w") as out:
        for path in models + options.model + options.netlist:
            out.write(os.path.abspath(path) + "\n")
        out.write(os.path.abspath(os.path.join(options.work, "reset_x_tb.sv")) + "\n")
    reads = options.read if "apb_psel" in module.ports else []
    with open(os.path.join(options.work, "outputs.json"), "w") as out:
        json.dump({"bits": bits, "reads": reads}, out, indent=1)
    control = sum(1 for bit in bits if bit["reason"] is None)
    print(f"{len(bits)} output bits, {control} control; reset tree of {len(tree)} wires; "
          f"{len(reads)} register reads")


def judge(options):
    expected = json.load(open(os.path.join(options.work, "outputs.json")))
    bits = expected["bits"]
    log = os.path.join(options.work, "sim.log")
    unknown = {}
    reads = {}
    done = False
    if os.path.exists(log):
        for line in open(log):
            found = re.match(r"UNKNOWN (\d+) (\d+) ([\d.]+)", line)
            if found:
                unknown[int(found.group(1))] = (int(found.group(2)), float(found.group(3)))
            found = re.match(r"READ (\w+) (\S+) (\S) (\S)", line)
            if found:
                reads[int(found.group(1), 16)] = found.groups()[1:]
            if line.startswith("RESET DONE"):
                done = True
    failures = []
    if not done:
        failures.append("the simulation did not finish")

    # Bits of one port are reported together.
    print(f"{'output':<16} {'bits':>4} {'unknown':>7}  {'first at (ns)':>13}  class")
    ports = {}
    for index, bit in enumerate(bits):
        group = bit["name"] if bit["port"] == options.scan_out else bit["port"]
        ports.setdefault(group, []).append((index, bit))
    for group, members in ports.items():
        counts = [unknown[index] for index, _ in members if index in unknown]
        reason = members[0][1]["reason"]
        first = min(time for _, time in counts) if counts else None
        label = reason or "control"
        if counts and reason is None:
            failures.append(group)
            label = "control FAIL"
        print(f"{group:<16} {len(members):>4} {len(counts):>7}  {first if first is not None else '-':>13}  {label}")

    for address in expected["reads"]:
        value = reads.get(int(address, 0))
        if value is None:
            failures.append(f"read of {address}")
            print(f"read {address:<11} not done  FAIL")
            continue
        data, ready, error = value
        good = ready == "1" and set(data + error) <= {"0", "1"}
        print(f"read {address:<11} prdata {data} pready {ready} pslverr {error}  {'PASS' if good else 'FAIL'}")
        if not good:
            failures.append(f"read of {address}")
    if failures:
        print(f"FAIL  reset: unknown after reset on {', '.join(failures)}")
        return 1
    print("PASS  reset: every control output is known after reset")
    return 0


# BAD COPY
def cut(options):
    design = gn.load_design([options.netlist], options.model, options.top, options.flow_home)
    tree = reset_tree(design, options.reset_port, options.test_mode)
    flops = [cell for cell in design.top.module.cells
             if fnmatch.fnmatchcase(gn.clean_name(cell.name), options.flop) and is_sequential(design, cell)]
    if not flops:
        sys.exit(f"no flop matches {options.flop}")
    pins = reset_pins(design, tree, design.top, flops[0])
    if not pins or any(inactive is None for *_, inactive in pins) or any(c is not design.top for c, *_ in pins):
        sys.exit(f"cannot cut the reset of {gn.clean_name(flops[0].name)}")
    text = open(options.netlist).read()
    for _, cell, pin, inactive in pins:
        found = re.search(r"(?<=\s)" + re.escape(cell.name) + r"\s*\([^;]*?\." + pin + r"\(([^)]*)\)", text)
        text = text[:found.start(1)] + f"1'b{inactive}" + text[found.end(1):]
        print(f"tied {gn.clean_name(cell.name)}/{pin} to {inactive}")
    with open(options.out, "w") as out:
        out.write(text)
    print(f"cut the reset of {gn.clean_name(flops[0].name)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["build", "judge", "cut"])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--work")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT:PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT:CLOCK:CYCLES",
                        help="active-low reset, asserted from the start for CYCLES edges of CLOCK")
    parser.add_argument("--data", action="append", default=[], help="outputs that may stay unknown")
    parser.add_argument("--read", action="append", default=[], help="APB address read after reset")
    parser.add_argument("--cycles", type=int, default=200, help="clock cycles checked after reset")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--flop", help="name pattern of the flop whose reset is cut")
    parser.add_argument("--reset-port", action="append", default=[])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out")
    options = parser.parse_args()
    if options.step == "build":
        build(options)
    elif options.step == "judge":
        sys.exit(judge(options))
    else:
        options.netlist = options.netlist[0]
        cut(options)


if __name__ == "__main__":
    main()
