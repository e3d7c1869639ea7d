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
PASS_THROUGH = {"A": re.compile(r"^sg13g2_(buf|dlygate|inv)"), "D": re.compile(r"^sg13g2_dllrq")}
CLOCK_TO_Q_NS = 0.1


class CannotRun(Exception):
    pass


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    """Instances of the top module as (cell, instance, {pin: net}), with assigns as buffers."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"no module {top} in {path}")
    instances = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            instances.append(("assign", "assign", {"X": name(assign.group(1)), "A": name(assign.group(2))}))
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in {"input", "output", "wire", "inout"}:
            continue
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", cell.group(3))}
        instances.append((cell.group(1), name(cell.group(2)), pins))
    return instances


def trace(instances, chains):
    """Walks each chain from scan_out back to scan_in: its length and its inversion."""
    drivers = {}
    for cell, instance, pins in instances:
        output = "Q" if SCAN_FLOP.match(cell) or cell.startswith("sg13g2_dllrq") else "X" if "X" in pins else "Y"
        if output in pins:
            drivers[pins[output]] = (cell, instance, pins)
    found = {}
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        length = 0
        inverted = False
        for _ in range(1_000_000):
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                raise CannotRun(f"chain {chain} stops at net {net}, which no traced cell drives")
            cell, instance, pins = drivers[net]
            if SCAN_FLOP.match(cell):
                length += 1
                net = pins["SCD"]
            elif cell == "assign" or PASS_THROUGH["A"].match(cell):
                inverted ^= cell.startswith("sg13g2_inv")
                net = pins["A"]
            elif PASS_THROUGH["D"].match(cell):
                net = pins["D"]
            else:
                raise CannotRun(f"chain {chain} passes {cell} {instance}, which is no scan cell")
        else:
            raise CannotRun(f"chain {chain} loops")
        found[chain] = (length, inverted)
    return found


def write_sdf(instances, path, top):
    """A clock-to-output delay on every flop and latch, so no register sees its
    neighbour's new value through a zero-delay clock tree."""
    cells = ["(DELAYFILE", '(SDFVERSION "3.0")', f'(DESIGN "{top}")', "(TIMESCALE 1ns)"]
    for cell, instance, pins in instances:
        if SCAN_FLOP.match(cell) or re.match(r"^sg13g2_(dfrbp|dllrq|dlh|dll)", cell):
            edge = "(negedge GATE_N)" if "GATE_N" in pins else "(posedge CLK)"
            if "Q" in pins:
                escaped = instance.replace("[", r"\[").replace("]", r"\]").replace(".", r"\.").replace("$", r"\$")
                cells.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE {escaped}) (DELAY (ABSOLUTE '
                             f"(IOPATH {edge} Q ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS})))))")
    cells.append(")")
    Path(path).write_text("\n".join(cells) + "\n")


def write_bench(path, chains, sdf, pattern_bits):
    longest = max(length for length, _ in chains.values())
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
        f'  initial $sdf_annotate("{sdf}", dut.u_level);',
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
    ]

    # Each input bit is applied after a falling edge, and each chain's output
    # is compared before the rising edge, once the chain has filled.
    for cycle in range(cycles):
        lines.append(f"    @(negedge scan_clk) scan_in = pattern[{cycle}];")
        checks = []
        for chain, (length, inverted) in chains.items():
            if cycle - length >= 0:
                expect = f"pattern[{cycle - length}][{chain}]"
                checks.append(f"check({chain}, {cycle}, {'~' if inverted else ''}{expect});")
        if checks:
            lines.append("    #15.0 " + " ".join(checks))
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
    parse.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside the level")
    parse.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parse.add_argument("--clock", action="append", required=True, help="clock port driven by the scan clock")
    parse.add_argument("--out", required=True)
    args = parse.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for path in [args.netlist, *args.block, *CELL_MODELS, *SRAM_MODELS]:
        if not Path(path).is_file():
            raise CannotRun(f"no file {path}")

    # CHAINS
    instances = read_netlist(args.netlist, args.top)
    chains = trace(instances, args.chains)
    for chain, (length, inverted) in chains.items():
        print(f"chain {chain}: {length} flops{' inverted' if inverted else ''}")
    if min(length for length, _ in chains.values()) == 0:
        raise CannotRun("a chain holds no flop")

    # BENCH
    # The wrapper holds scan_mode, scan_en and the resets, and drives the
    # clock ports named with the scan clock.
    sdf = out / "clock_to_q.sdf"
    write_sdf(instances, sdf, args.top)
    cycles = write_bench(out / "scan_shift_tb.sv", chains, sdf.resolve(), 64)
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
    command = ["iverilog", "-g2012", "-gspecify", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
               str(out / "scan_shift_tb.sv"), str(wrapper), args.netlist, *args.block,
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

    # VERDICT
    errors = int(summary.group(1))
    total = sum(length for length, _ in chains.values())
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
