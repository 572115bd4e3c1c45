#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gn  # noqa: E402

CHAIN_LINE = re.compile(
    r"chain (\d+): (\d+) flops(?:, scan_in\[(\d+)\] -> (\S+) \.\.\. (\S+) -> scan_out\[(\d+)\])?")
SHIFT_PERIOD_NS = 10
MACRO_ENABLE = "ce_in"


def read_report(path):
    chains = {}
    for line in open(path):
        found = CHAIN_LINE.search(line)
        if found:
            index = int(found.group(3) if found.group(3) is not None else found.group(1))
            chains[index] = {
                "length": int(found.group(2)),
                "first": gn.clean_name(found.group(4)) if found.group(4) else None,
                "last": gn.clean_name(found.group(5)) if found.group(5) else None,
            }
    return chains


# BLACK BOXES
# A block without a netlist is replaced by one chain of plain scan flops per
# chain of its report, so that the wiring around it is still shifted through.
def stub(modules, name, report, clock, scan_enable):
    widths = {}
    for module in modules.values():
        for cell in module.cells:
            if cell.kind == name:
                for pin, bits in cell.connections.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
    if not widths:
        raise KeyError(f"no instance of {name} to take its ports from")
    lines = [f"module {name} ({', '.join(widths)});"]
    for pin, width in widths.items():
        direction = "output" if pin == "scan_out" else "input"
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{pin};")
    for chain, entry in sorted(report.items()):
        net = f"scan_in[{chain}]"
        for position in range(entry["length"]):
            last = position == entry["length"] - 1
            output = f"scan_out[{chain}]" if last else f"chain_{chain}_{position}"
            if not last:
                lines.append(f"  wire {output};")
            lines.append(f"  SDFHx1_ASAP7_75t_R stub_{chain}_{position} (.CLK({clock}), .D(1'b0), "
                         f".SE({scan_enable}), .SI({net}), .QN({output}));")
            net = output
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# TRACE
def is_scan_flop(design, cell):
    model = design.library.get(cell.kind)
    return model is not None and "SI" in model.direction and "SE" in model.direction


# The synchronizers' asynchronous stages are the only flops left out of scan.
def is_plain_flop(design, cell):
    model = design.library.get(cell.kind)
    if model is None or "CLK" not in model.direction or gn.CLOCK_GATE.match(cell.kind):
        return False
    return not ({"RESETN", "SETN"} & set(model.direction)) and not is_scan_flop(design, cell)


def flop_output(design, cell):
    return "QN" if "QN" in design.library[cell.kind].direction else "Q"


def endpoints(design, net, parity, scan_out):
    found = []
    seen = set()
    stack = [(net, parity)]
    while stack:
        net, parity = stack.pop()
        leaves, ports, _ = design.connected(net)
        for context, cell, pin, _ in leaves:
            if design.direction(cell, pin) != "input":
                continue
            if is_scan_flop(design, cell) and pin == "SI":
                found.append(("flop", context, cell, parity))
            elif gn.BUFFER.match(cell.kind) or gn.INVERTER.match(cell.kind):
                key = (id(context), id(cell))
                if key in seen:
                    continue
                seen.add(key)
                after = design.pin_net(context, cell, design.outputs_of(cell)[0])
                if after is not None:
                    stack.append((after, parity ^ bool(gn.INVERTER.match(cell.kind))))
        for port, position in ports:
            if port == scan_out and design.top.module.direction.get(port) == "output":
                found.append(("port", position, parity))
    return found


def flop_name(context, cell):
    return gn.clean_name(context.path + cell.name)


def trace(design, chain, scan_in, scan_out, claimed):
    result = {"flops": [], "own": 0, "parity": 0, "end": None, "faults": []}
    net = design.port_net(scan_in, chain)
    parity = 0
    while True:
        found = endpoints(design, net, parity, scan_out)
        flops = [entry for entry in found if entry[0] == "flop"]
        outputs = [entry for entry in found if entry[0] == "port"]
        where = result["flops"][-1]["name"] if result["flops"] else f"{scan_in}[{chain}]"
        if not found:
            result["faults"].append(f"broken after {where}")
            return result
        if len(flops) + len(outputs) > 1:
            names = [flop_name(entry[1], entry[2]) for entry in flops]
            names += [f"{scan_out}[{entry[1]}]" for entry in outputs]
            result["faults"].append(f"forks after {where} into {', '.join(names)}")
            return result
        if outputs:
            result["end"] = outputs[0][1]
            result["parity"] = outputs[0][2]
            if outputs[0][1] != chain:
                result["faults"].append(f"ends at {scan_out}[{outputs[0][1]}]")
            return result
        _, context, cell, parity = flops[0]
        key = (id(context), id(cell))
        if key in claimed:
            result["faults"].append(f"reaches {flop_name(context, cell)} again, "
                                    f"already on chain {claimed[key]}")
            return result
        claimed[key] = chain
        result["flops"].append({"name": flop_name(context, cell), "context": context, "cell": cell})
        if context is design.top:
            result["own"] += 1
        parity ^= flop_output(design, cell) == "QN"
        net = design.pin_net(context, cell, flop_output(design, cell))
        if net is None:
            result["faults"].append(f"broken at the unconnected output of {flop_name(context, cell)}")
            return result


def check_controls(design, chain, scan_enable, memo):
    faults = []
    clocks = set()
    for flop in chain["flops"]:
        context, cell = flop["context"], flop["cell"]
        source, inversions = design.root(design.pin_net(context, cell, "SE"), memo=memo["enable"])
        if source != ("port", scan_enable) or inversions % 2:
            faults.append(f"{flop['name']} takes SE from {gn.describe(source)}")
        source, _ = design.root(design.pin_net(context, cell, "CLK"), through_gates=True, memo=memo["clock"])
        if source is None or source[0] != "port":
            faults.append(f"{flop['name']} is clocked from {gn.describe(source)}")
        else:
            clocks.add(source[1])
    if len(clocks) > 1:
        faults.append(f"mixes the clocks {', '.join(sorted(clocks))}")
    return faults, clocks


def check_clock_gates(design, scan_enable):
    faults = []
    memo = {}
    for context, cell in design.leaf_cells():
        if gn.CLOCK_GATE.match(cell.kind):
            source, inversions = design.root(design.pin_net(context, cell, "SE"), memo=memo)
            if source != ("port", scan_enable) or inversions % 2:
                faults.append(f"clock gate {flop_name(context, cell)} takes SE from {gn.describe(source)}")
    return faults


# TESTBENCH
def stimulus(chains, length):
    width = chains + 8
    streams = []
    for chain in range(chains):
        walking_one = ["1" if bit == chain else "0" for bit in range(width)]
        walking_zero = ["0" if bit == chain else "1" for bit in range(width)]
        generator = random.Random(7919 * (chain + 1))
        rest = [str(generator.getrandbits(1)) for _ in range(length - 2 * width)]
        streams.append("".join(walking_one + walking_zero + rest))
    return streams


def connection(port, module, clocks, tied_high, scan_enable, test_mode, scan_in, scan_out):
    direction = module.direction.get(port)
    width = len(module.bits(port))
    if direction == "output":
        return f".{port}({port})" if port == scan_out else f".{port}()"
    if direction != "input":
        return f".{port}()"
    if port in clocks:
        return f".{port}(shift_clock)"
    if port == scan_in:
        return f".{port}(scan_in)"
    if port in (scan_enable, test_mode) or port in tied_high:
        return f".{port}({{{width}{{1'b1}}}})"
    return f".{port}({width}'b0)"


def reference(context, cell, pin):
    names = [cell.name]
    while context.parent is not None:
        names.insert(0, context.cell.name)
        context = context.parent
    return "dut." + ".".join(name + " " if name.startswith("\\") else name for name in names) + "." + pin


def testbench(design, work, chains, cycles, clocks, macros, options):
    module = design.top.module
    connections = ",\n    ".join(
        connection(port, module, clocks, options.high, options.scan_enable, options.test_mode,
                   options.scan_in, options.scan_out) for port in module.ports)
    memory = os.path.join(os.path.abspath(work), "stimulus.mem")
    enables = "\n".join(
        f"      if ({reference(context, cell, MACRO_ENABLE)} !== 1'b0)\n"
        f"        $display(\"MACRO_ENABLED %0d {flop_name(context, cell)}\", cycle);"
        for context, cell in macros)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

  logic shift_clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] {options.scan_out};
  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];

  always #{SHIFT_PERIOD_NS // 2} shift_clock = ~shift_clock;

  {module.name} dut (
    {connections}
  );

  // Inputs change and outputs are sampled on the falling edge, half a
  // period away from every capture.
  initial begin
    $readmemb("{memory}", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge shift_clock);
      $display("SCAN_OUT %0d %b", cycle, {options.scan_out});
{enables}
      scan_in = stimulus[cycle];
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""


def build(options):
    work = options.work
    for path in options.netlist + ([options.chains] if options.chains else []):
        if not os.path.exists(path):
            sys.exit(f"FAIL  no file at {path}")
    os.makedirs(work, exist_ok=True)
    modules = gn.read_modules(options.netlist)
    stubs = []
    for entry in options.black_box:
        name, report = entry.split("=", 1)
        if name in modules:
            continue
        text = stub(modules, name, read_report(report), options.stub_clock, options.scan_enable)
        path = os.path.join(work, f"{name}_stub.v")
        with open(path, "w") as out:
            out.write(text)
        stubs.append(path)
        modules.update(gn.Parser(text).modules())
    if options.top not in modules:
        sys.exit(f"FAIL  module {options.top} is not in the netlists")
    library = gn.add_thresholds(gn.read_library(gn.kit_files(options.flow_home) + options.model))
    design = gn.Design(modules, library, options.top)
    if design.missing:
        sys.exit(f"FAIL  no netlist or model for {', '.join(design.missing)}")

    top = design.top.module
    for port in [options.scan_in, options.scan_out, options.scan_enable, options.test_mode] + options.high:
        if port not in top.ports:
            sys.exit(f"FAIL  {options.top} has no port {port}")
    chains = len(top.bits(options.scan_in))
    if len(top.bits(options.scan_out)) != chains:
        sys.exit(f"FAIL  {options.scan_in} and {options.scan_out} differ in width")

    # CHAINS
    claimed = {}
    memo = {"enable": {}, "clock": {}}
    traced = []
    clocks = set()
    for chain in range(chains):
        result = trace(design, chain, options.scan_in, options.scan_out, claimed)
        faults, chain_clocks = check_controls(design, result, options.scan_enable, memo)
        result["faults"] += faults
        result["clocks"] = sorted(chain_clocks)
        clocks |= chain_clocks
        traced.append(result)

    # CLOCK GATES
    findings = check_clock_gates(design, options.scan_enable)

    # FLOPS ON NO CHAIN
    orphans = []
    plain = []
    for context, cell in design.leaf_cells():
        if is_scan_flop(design, cell):
            if (id(context), id(cell)) not in claimed:
                orphans.append(flop_name(context, cell))
        elif is_plain_flop(design, cell):
            plain.append(flop_name(context, cell))
    if orphans:
        findings.append(f"{len(orphans)} scan flops on no chain, such as {', '.join(orphans[:3])}")
    if plain:
        findings.append(f"{len(plain)} flops without scan, such as {', '.join(plain[:3])}")

    # REPORT
    if options.chains:
        # Chains that only pass through blocks have no flops of the top's own
        # and may be missing from its report.
        report = read_report(options.chains)
        if not report:
            findings.append(f"no chains in {options.chains}")
        for chain in sorted(set(report) - set(range(chains))):
            findings.append(f"the report lists chain {chain}, which the netlist does not have")
        for chain, result in enumerate(traced):
            if chain not in report and result["own"]:
                result["faults"].append(f"{result['own']} flops, not in the report")
        for chain, entry in sorted(report.items()):
            if chain >= chains:
                continue
            result = traced[chain]
            if result["own"] != entry["length"]:
                result["faults"].append(f"{result['own']} flops, the report has {entry['length']}")
            own = [flop["name"] for flop in result["flops"] if flop["context"] is design.top]
            if entry["first"] and own and own[0] != entry["first"]:
                result["faults"].append(f"starts at {own[0]}, the report has {entry['first']}")
            if entry["last"] and own and own[-1] != entry["last"]:
                result["faults"].append(f"ends at {own[-1]}, the report has {entry['last']}")

    # SIMULATION INPUTS
    longest = max(len(result["flops"]) for result in traced)
    width = chains + 8
    cycles = 2 * longest + 2 * width + 64
    streams = stimulus(chains, cycles)
    with open(os.path.join(work, "stimulus.mem"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(streams[chain][cycle] for chain in reversed(range(chains))) + "\n")
    macros = [(context, cell) for context, cell in design.leaf_cells()
              if MACRO_ENABLE in getattr(design.library.get(cell.kind), "direction", {})]
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as out:
        out.write(testbench(design, work, chains, cycles, clocks, macros, options))
    models = gn.cell_model_files(options.flow_home, work, gn.used_cells(design))
    with open(os.path.join(work, "files.f"), "w") as out:
        for path in models + options.model + options.netlist + stubs:
            out.write(os.path.abspath(path) + "\n")
        out.write(os.path.abspath(os.path.join(work, "scan_shift_tb.sv")) + "\n")

    expected = {
        "chains": [{
            "length": len(result["flops"]) if result["end"] == chain else None,
            "traced": len(result["flops"]),
            "parity": int(result["parity"]),
            "own": result["own"],
            "clocks": result["clocks"],
            "first": result["flops"][0]["name"] if result["flops"] else None,
            "last": result["flops"][-1]["name"] if result["flops"] else None,
            "faults": result["faults"],
        } for chain, result in enumerate(traced)],
        "findings": findings,
        "streams": streams,
        "cycles": cycles,
        "macros": len(macros),
    }
    with open(os.path.join(work, "chains.json"), "w") as out:
        json.dump(expected, out, indent=1)
    print(f"traced {chains} chains, {len(claimed)} flops, longest {longest}; "
          f"{cycles} shift cycles on {', '.join(sorted(clocks)) or 'no clock'}")


# JUDGEMENT
def read_log(log, chains):
    outputs = {}
    enabled = {}
    done = False
    for line in open(log):
        found = re.match(r"SCAN_OUT (\d+) ([01xzXZ]+)\s*$", line)
        if found and len(found.group(2)) == chains:
            outputs[int(found.group(1))] = found.group(2).lower()
        found = re.match(r"MACRO_ENABLED (\d+) (\S+)", line)
        if found:
            enabled.setdefault(found.group(2), int(found.group(1)))
        if line.startswith("SCAN DONE"):
            done = True
    return outputs, enabled, done


def explain(observed, streams, start):
    window = observed[start:start + 96]
    if len(window) < 96 or set(window) - {"0", "1"}:
        return "unknown"
    if len(set(window)) == 1:
        return f"stuck at {window[0]}"
    inverted = window.translate(str.maketrans("01", "10"))
    for chain, stream in enumerate(streams):
        for pattern, polarity in ((window, "true"), (inverted, "inverted")):
            position = stream.find(pattern)
            if position >= 0:
                return f"scan_in[{chain}] {polarity} after {start - position} cycles"
    return "no input stream"


def judge(options):
    expected = json.load(open(os.path.join(options.work, "chains.json")))
    streams = expected["streams"]
    chains = len(streams)
    cycles = expected["cycles"]
    log = os.path.join(options.work, "sim.log")
    outputs, enabled, done = read_log(log, chains) if os.path.exists(log) else ({}, {}, False)
    failures = list(expected["findings"])
    if not done or len(outputs) != cycles:
        failures.append(f"the simulation gave {len(outputs)} of {cycles} cycles")
    print(f"{'chain':>5} {'flops':>6} {'own':>6} {'inverts':>7}  {'clock':<10} result")
    for chain, entry in enumerate(expected["chains"]):
        observed = "".join(outputs.get(cycle, "x" * chains)[chains - 1 - chain] for cycle in range(cycles))
        faults = list(entry["faults"])
        length = entry["length"]
        if length is not None and done:
            want = "".join(str(int(bit) ^ entry["parity"]) for bit in streams[chain][:cycles - length])
            got = observed[length:]
            if got != want:
                mismatch = next(index for index, (a, b) in enumerate(zip(got, want)) if a != b)
                faults.append(f"shift fails at cycle {length + mismatch}, output is "
                              f"{explain(observed, streams, cycles - 96)}")
        elif done:
            faults.append(f"output is {explain(observed, streams, cycles - 96)}")
        verdict = "PASS" if not faults else "FAIL " + "; ".join(faults)
        print(f"{chain:>5} {entry['traced']:>6} {entry['own']:>6} {'yes' if entry['parity'] else 'no':>7}  "
              f"{','.join(entry['clocks']) or '-':<10} {verdict}")
        if faults:
            failures.append(f"chain {chain}")
    for finding in expected["findings"]:
        print(f"FAIL  {finding}")
    for macro, cycle in sorted(enabled.items()):
        print(f"FAIL  {macro} is enabled in shift from cycle {cycle}")
        failures.append(macro)
    if done and expected["macros"] and not enabled:
        print(f"PASS  {expected['macros']} macros held disabled in shift")
    if failures:
        print(f"FAIL  scan shift: {len(failures)} problems")
        return 1
    print(f"PASS  scan shift: {chains} chains shifted {cycles} cycles")
    return 0


# BAD COPY
def swap(options):
    modules = gn.read_modules([options.netlist])
    library = gn.add_thresholds(gn.read_library(gn.kit_files(options.flow_home) + options.model))
    design = gn.Design(modules, library, options.top)
    claimed = {}
    picked = []
    for chain in (0, 1):
        result = trace(design, chain, options.scan_in, options.scan_out, claimed)
        picked.append(result["flops"][len(result["flops"]) // 2]["cell"])
    text = open(options.netlist).read()
    inputs = []
    for cell in picked:
        found = re.search(r"(?<=\s)" + re.escape(cell.name) + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
        inputs.append((found.start(1), found.end(1), found.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(inputs)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(options.out, "w") as out:
        out.write(text)
    print(f"exchanged SI of {gn.clean_name(picked[0].name)} and {gn.clean_name(picked[1].name)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["build", "judge", "swap"])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--work")
    parser.add_argument("--chains", help="chain report of the top module's own flops")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--black-box", action="append", default=[], metavar="MODULE=REPORT")
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1, such as resets")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--stub-clock", default="clk")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out")
    options = parser.parse_args()
    if options.step == "build":
        build(options)
    elif options.step == "judge":
        sys.exit(judge(options))
    else:
        options.netlist = options.netlist[0]
        swap(options)


if __name__ == "__main__":
    main()
