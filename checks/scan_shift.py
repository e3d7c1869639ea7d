#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]

# Cells that a chain passes through: scan flops shift one bit, lockup latches
# and buffers none, inverters none but flip the bit.
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = {"A": re.compile(r"^sg13g2_(buf|dlygate|inv)"), "D": re.compile(r"^sg13g2_dl[lh]")}
CLOCK_TO_Q_NS = 0.1

# Cells between a clock port and a register's clock pin
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_MUX = re.compile(r"^sg13g2_mux2")


class CannotRun(Exception):
    pass


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_modules(path):
    """Every module of a netlist as its bus widths and its instances, each as
    (cell, instance, {pin: connection}), with assigns kept apart."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for module, body in re.findall(r"\bmodule\s+(\S+?)\s*(?:\([^()]*\))?\s*;(.*?)\bendmodule\b", text, re.S):
        widths = {}
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                if declaration.group(2):
                    for net in declaration.group(4).split(","):
                        widths[name(net)] = (int(declaration.group(2)), int(declaration.group(3)))
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                assigns.append((assign.group(1), assign.group(2)))
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if cell:
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)", cell.group(3)))
                instances.append((cell.group(1), name(cell.group(2)), pins))
            elif statement:
                raise CannotRun(f"unparsed statement in {module} of {path}: {' '.join(statement.split())[:80]}")
        modules[module] = (widths, instances, assigns)
    return modules


def bits(expression, widths):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for item in expression[1:-1].split(",") for bit in bits(item, widths)]
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        size = int(constant.group(1))
        value = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = "".join(digit if digit in "xXzZ" else f"{int(digit, 16):04b}" for digit in value)
        value = value.rjust(size, "0")[-size:]
        return [f"1'b{digit}" for digit in value]
    if expression.startswith("\\"):
        return [name(expression)]
    select = re.match(r"^(\S+?)\s*\[(\d+)(?::(\d+))?\]$", expression)
    if select:
        first = int(select.group(2))
        last = int(select.group(3)) if select.group(3) else first
        step = -1 if first >= last else 1
        return [f"{select.group(1)}[{index}]" for index in range(first, last + step, step)]
    if expression in widths:
        first, last = widths[expression]
        step = -1 if first >= last else 1
        return [f"{expression}[{index}]" for index in range(first, last + step, step)]
    return [expression]


def flatten(modules, top, scope="", ports=None):
    """The cells of a module and of every module below it, as (cell,
    instance, {pin: net}) with assigns as buffers. Nets below the level get
    the instance path as prefix unless they reach a port of the module."""
    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists read")
    widths, instances, assigns = modules[top]
    ports = ports or {}

    def net(bit):
        return bit if bit.startswith("1'b") else ports.get(bit, scope + bit)

    cells = []
    for target, source in assigns:
        targets = bits(target, widths)
        sources = bits(source, widths)
        if len(targets) != len(sources):
            raise CannotRun(f"assign {target} = {source} in {top} joins buses of different width")
        cells += [("assign", "assign", {"X": net(a), "A": net(b)}) for a, b in zip(targets, sources)]
    for cell, instance, pins in instances:
        if cell not in modules:
            cells.append((cell, scope + instance, {pin: net(name(value)) for pin, value in pins.items()
                                                   if not value.startswith("{")}))
            continue
        inner = {}
        block_widths = modules[cell][0]
        for pin, value in pins.items():
            outside = bits(value, widths)
            inside = bits(pin, block_widths)
            if len(outside) != len(inside):
                raise CannotRun(f"{scope}{instance} connects {len(outside)} bits"
                                f" to the {len(inside)} of {cell} port {pin}")
            inner.update((bit, net(other)) for bit, other in zip(inside, outside))
        cells += flatten(modules, cell, f"{scope}{instance}/", inner)
    return cells


def placements(modules, top, path=()):
    """Each module below the top with the instance paths that hold it."""
    found = {}
    for cell, instance, _ in modules[top][1]:
        if cell in modules:
            found.setdefault(cell, []).append(path + (instance,))
            for inner, paths in placements(modules, cell, path + (instance,)).items():
                found.setdefault(inner, []).extend(paths)
    return found


def clock_edges(instances, clocks):
    """For every net of the clock trees, whether it carries the scan clock inverted."""
    drivers = {}
    for cell, instance, pins in instances:
        for output in ("GCLK", "X", "Y"):
            if output in pins:
                drivers[pins[output]] = (cell, instance, pins)
                break
    known = {}

    def inverted(net, depth=0):
        if net in clocks:
            return {False}
        if net in known:
            return known[net]
        if depth > 200 or net not in drivers:
            return set()
        cell, instance, pins = drivers[net]
        if cell == "assign" or CLOCK_BUFFER.match(cell):
            found = {flip ^ cell.startswith("sg13g2_inv") for flip in inverted(pins["A"], depth + 1)}
        elif CLOCK_GATE.match(cell):
            found = inverted(pins["CLK"], depth + 1)
        elif CLOCK_MUX.match(cell):
            found = inverted(pins["A0"], depth + 1) | inverted(pins["A1"], depth + 1)
        else:
            found = set()
        known[net] = found
        return found

    def edge(instance, net):
        found = inverted(net)
        if len(found) != 1:
            reason = "no clock port named by --clock" if not found else "both phases of the scan clock"
            raise CannotRun(f"the clock of {instance} (net {net}) reaches {reason}")
        return next(iter(found))

    return edge


def trace(instances, chains, clocks):
    """Walks each chain from scan_out back to scan_in: its stages from scan_in
    on, each with its clock phase, and its inversion."""
    drivers = {}
    for cell, instance, pins in instances:
        output = "Q" if SCAN_FLOP.match(cell) or PASS_THROUGH["D"].match(cell) else "X" if "X" in pins else "Y"
        if output in pins:
            drivers[pins[output]] = (cell, instance, pins)
    edge = clock_edges(instances, clocks)
    found = {}
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        stages = []
        inverted = False
        for _ in range(1_000_000):
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                raise CannotRun(f"chain {chain} stops at net {net}, which no traced cell drives")
            cell, instance, pins = drivers[net]
            if SCAN_FLOP.match(cell):
                stages.append(("flop", edge(instance, pins["CLK"])))
                net = pins["SCD"]
            elif cell == "assign" or PASS_THROUGH["A"].match(cell):
                inverted ^= cell.startswith("sg13g2_inv")
                net = pins["A"]
            elif PASS_THROUGH["D"].match(cell):
                gate = "GATE_N" if "GATE_N" in pins else "GATE"
                stages.append(("latch", edge(instance, pins[gate]) ^ (gate == "GATE_N")))
                net = pins["D"]
            else:
                raise CannotRun(f"chain {chain} passes {cell} {instance}, which is no scan cell")
        else:
            raise CannotRun(f"chain {chain} loops")
        found[chain] = (stages[::-1], inverted)
    return found


def latency(stages):
    """Cycles from a bit at scan_in to the same bit at scan_out.

    Time counts half periods from the rising edge after which scan_in
    changes, so rising edges fall on even counts and falling edges on odd
    ones. A flop takes the bit at the next edge of its own phase, and a
    latch passes it at once if open, else when it opens. The check before
    the next rising edge sees everything up to the falling edge.
    """
    time = 0
    for kind, falling in stages:
        phase = 1 if falling else 0
        if kind == "flop":
            time += 1 if (time + 1) % 2 == phase else 2
        elif time % 2 != phase:
            time += 1
    return time // 2


def write_sdf(instances, path, top):
    """A clock-to-output delay on every flop and latch, so no register sees its
    neighbour's new value through a zero-delay clock tree."""
    cells = ["(DELAYFILE", '(SDFVERSION "3.0")', f'(DESIGN "{top}")', "(TIMESCALE 1ns)"]
    for cell, instance, pins in instances:
        if SCAN_FLOP.match(cell) or re.match(r"^sg13g2_(dfrbp|dllrq|dlh|dll)", cell):
            edge = "(negedge GATE_N)" if "GATE_N" in pins else "(posedge GATE)" if "GATE" in pins else "(posedge CLK)"
            if "Q" in pins:
                cells.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE {plain(instance)}) (DELAY (ABSOLUTE '
                             f"(IOPATH {edge} Q ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS})))))")
    cells.append(")")
    Path(path).write_text("\n".join(cells) + "\n")


def plain(instance):
    if re.match(r"^[A-Za-z_]\w*$", instance):
        return instance
    return "x_" + "".join(character if character.isalnum() else f"_{ord(character):02x}" for character in instance)


def simulation_copy(source, target):
    """The netlist with every escaped instance name made plain.

    Icarus splits an SDF instance name at every dot, escaped or not, so a
    flop named after its RTL path (u_ahb_slave.address[0]$_DFFE_PN0P_) would
    take no delay at all."""
    text = re.sub(r"(?m)^(\s*[A-Za-z_]\w*\s+)\\(\S+)(\s+\()",
                  lambda match: match.group(1) + plain(match.group(2)) + match.group(3), Path(source).read_text())
    Path(target).write_text(text)
    return str(target)


def write_bench(path, chains, annotations, pattern_bits):
    longest = max(delay for delay, _ in chains.values())
    cycles = longest + pattern_bits
    count = len(chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic scan_clk = 1'b0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  logic [{count - 1}:0] pattern [0:{cycles - 1}];",
        "  int errors = 0;",
        "  int unknown = 0;",
        "  scan_top dut (.*);",
        "  always #20.0 scan_clk = ~scan_clk;",
    ] + [f'  initial $sdf_annotate("{sdf}", {where});' for sdf, where in annotations] + [
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
    ]

    # Each input bit is applied 10 ns after a rising edge, as the tester
    # drives it, so that it never changes on the edge of a falling-edge flop
    # at the head of a chain. Each chain's output is compared 5 ns before the
    # next rising edge, once the chain has filled.
    for cycle in range(cycles):
        lines.append(f"    @(posedge scan_clk) #10.0 scan_in = pattern[{cycle}];")
        checks = []
        for chain, (delay, inverted) in chains.items():
            if cycle - delay >= 0:
                expect = f"pattern[{cycle - delay}][{chain}]"
                checks.append(f"check({chain}, {cycle}, {'~' if inverted else ''}{expect});")
        if checks:
            lines.append("    #25.0 " + " ".join(checks))
    lines += [
        f'    $display("SCAN_SHIFT errors %0d unknown %0d cycles %0d", errors, unknown, {cycles});',
        "    $finish;",
        "  end",
        "  task automatic check(int chain, int cycle, logic wanted);",
        "    if ($isunknown(scan_out[chain])) unknown++;",
        "    if (scan_out[chain] !== wanted) begin",
        "      errors++;",
        '      if (errors <= 10) $display("SCAN_SHIFT chain %0d cycle %0d: %b for %b", chain, cycle, scan_out[chain], wanted);',
        "    end",
        "  endtask",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parse = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parse.add_argument("--netlist", required=True, help="the scan-stitched netlist of the level")
    parse.add_argument("--top", required=True)
    parse.add_argument("--chains", type=int, required=True, help="scan_in and scan_out width")
    parse.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block inside the level")
    parse.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parse.add_argument("--clock", action="append", required=True, help="clock port driven by the scan clock")
    parse.add_argument("--out", required=True)
    args = parse.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    blocks = {}
    for block in args.block:
        module, separator, path = block.partition("=")
        if not separator:
            raise CannotRun(f"--block {block} names no module")
        blocks[module] = path
    for path in [args.netlist, *blocks.values(), *CELL_MODELS, *SRAM_MODELS]:
        if not Path(path).is_file():
            raise CannotRun(f"no file {path}")

    # NETLISTS
    # Each block netlist is read once and stands for every instance of its
    # module, so the chains are traced through the hierarchy.
    modules = read_modules(args.netlist)
    for module, path in blocks.items():
        found = read_modules(path)
        if module not in found:
            raise CannotRun(f"no module {module} in {path}")
        modules.update(found)
    if args.top not in modules:
        raise CannotRun(f"no module {args.top} in {args.netlist}")
    instances = flatten(modules, args.top)
    nested = placements(modules, args.top)
    for module in blocks:
        if module not in nested:
            raise CannotRun(f"{args.top} holds no instance of {module}")

    # CHAINS
    # A falling-edge flop ahead of a rising-edge one takes the bit half a
    # period before it, so such a chain shifts in fewer cycles than it has flops.
    traced = trace(instances, args.chains, set(args.clock))
    chains = {}
    lengths = {}
    for chain, (stages, inverted) in traced.items():
        lengths[chain] = sum(kind == "flop" for kind, _ in stages)
        falling = sum(kind == "flop" and phase for kind, phase in stages)
        latches = sum(kind == "latch" for kind, _ in stages)
        chains[chain] = (latency(stages), inverted)
        print(f"chain {chain}: {lengths[chain]} flops ({falling} on the falling edge, {latches} latches),"
              f" {chains[chain][0]} cycles{' inverted' if inverted else ''}")
    if min(lengths.values()) == 0:
        raise CannotRun("a chain holds no flop")

    # BENCH
    # The wrapper holds scan_mode, scan_en and the resets, and drives the
    # clock ports named with the scan clock.
    annotations = []
    for module, paths in [(args.top, [()]), *nested.items()]:
        sdf = out / f"clock_to_q_{module}.sdf"
        write_sdf(modules[module][1], sdf, module)
        annotations += [(sdf.resolve(), ".".join(["dut", "u_level", *map(plain, path)])) for path in paths]
    cycles = write_bench(out / "scan_shift_tb.sv", chains, annotations, 64)
    generator = random.Random(1)
    (out / "pattern.txt").write_text("".join(
        "".join(generator.choice("01") for _ in range(args.chains)) + "\n" for _ in range(cycles)))
    holds = dict(hold.split("=", 1) for hold in args.hold)
    wrapper = out / "scan_top.sv"
    wrapper.write_text(
        "`timescale 1ns/1ps\n"
        f"module scan_top (input logic scan_clk, input logic [{args.chains - 1}:0] scan_in,"
        f" output wire [{args.chains - 1}:0] scan_out);\n"
        f"  {args.top} u_level (.scan_in(scan_in), .scan_out(scan_out)"
        + "".join(f", .{port}({value})" for port, value in holds.items())
        + "".join(f", .{port}(scan_clk)" for port in args.clock) + ");\nendmodule\n")

    # SIMULATION
    netlists = [simulation_copy(path, out / f"netlist_{index}.v")
                for index, path in enumerate([args.netlist, *blocks.values()])]
    command = ["iverilog", "-g2012", "-gspecify", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
               str(out / "scan_shift_tb.sv"), str(wrapper), *netlists,
               *map(str, CELL_MODELS), *map(str, SRAM_MODELS)]
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "compile.log").write_text(done.stdout)
    if done.returncode != 0:
        raise CannotRun(f"iverilog failed (log: {out}/compile.log)")
    try:
        done = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=out, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CannotRun("vvp ran over an hour")
    (out / "run.log").write_text(done.stdout)
    for line in done.stdout.splitlines():
        if line.startswith("SCAN_SHIFT"):
            print(line)
    summary = re.search(r"^SCAN_SHIFT errors (\d+) unknown (\d+) cycles (\d+)", done.stdout, re.M)
    if done.returncode != 0 or not summary:
        raise CannotRun(f"no summary from the simulation (log: {out}/run.log)")
    annotation = re.search(r"^SDF ERROR.*", done.stdout, re.M)
    if annotation:
        raise CannotRun(f"clock-to-output delays not annotated: {annotation.group(0)}")

    # VERDICT
    errors = int(summary.group(1))
    total = sum(lengths.values())
    if errors > 0:
        print(f"FAIL scan_shift: {errors} bits wrong at scan_out over {len(chains)} chains of {total} flops")
        return 1
    print(f"PASS scan_shift: {len(chains)} chains of {total} flops shift {cycles} cycles without error")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"FAIL scan_shift: cannot run: {problem}")
        sys.exit(2)
