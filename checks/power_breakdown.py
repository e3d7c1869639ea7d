#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = [
    ("SRAM", lambda name, cell: cell.startswith("RM_")),
    ("clock gates", lambda name, cell: re.match(r"sg13g2_s?lgcp", cell)),
    ("flops", lambda name, cell: re.match(r"sg13g2_s?(df|dl[hl])", cell)),
    ("clock tree: dummy loads", lambda name, cell: name.startswith("clkload")),
    ("clock tree: trunks and taps", lambda name, cell: re.match(r"clk(trunk|tap)", name)),
    ("clock tree: buffers", lambda name, cell: re.match(r"(clkbuf|delaybuf)", name)),
    ("scan-only delays and clock muxes", lambda name, cell: re.match(r"u_\w+_(scan_delay|mux)\.", name)),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("repeaters", lambda name, cell: re.match(r"(input|output|wire|place|split|rebuffer|max_length|load_slew|fanout|macro_input)\d", name)),
    ("physical cells", lambda name, cell: re.match(r"sg13g2_(fill|decap|antenna|tie)", cell)),
]


class CannotRun(Exception):
    pass


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    return "combinational"


def read_instances(path):
    if not path.is_file():
        raise CannotRun(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CannotRun(f"{path}: not a power table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 6:
            raise CannotRun(f"{path}:{number}: unparsed line")
        try:
            rows.append((words[0], words[1], float(words[5]) * 1e3))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line")
    return rows


def read_toggles(path):
    """Toggle rate (per second) of every register output in the workload's activity."""
    if not path.is_file():
        raise CannotRun(f"no {path}")
    rates = {}
    clock = None
    for line in path.read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\.(Q|CLK)\)" \{(\S+) (\S+)\}$', line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if match.group(2) == "Q":
            rates[name] = float(match.group(3))
        else:
            clock = max(clock or 0.0, float(match.group(3)))
    if not rates or not clock:
        raise CannotRun(f"{path}: no register activity")
    return rates, clock / 2


def group_of(name):
    """Register group: the instance name without bit indices and the synthesis suffix."""
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def report(level, folder, registers):
    rows = read_instances(folder / "power" / "instances.tsv")
    rates, frequency = read_toggles(folder / "activity" / "activity.tcl")
    total = sum(power for _, _, power in rows)

    kinds = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, power in rows:
        kind = kind_of(name, cell)
        kinds[kind][0] += 1
        kinds[kind][1] += power
        if kind.startswith("clock tree") or kind in ("repeaters", "hold buffers", "physical cells"):
            unit = f"({kind.split(':')[0]})"
        elif name.startswith("u_") and "." in name:
            unit = re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
        else:
            unit = "(flattened logic)"
        units[unit][0] += 1
        units[unit][1] += power
        if kind == "flops":
            if name not in rates:
                raise CannotRun(f"{level}: register {name} has no activity")
            group = groups[group_of(name)]
            group[0] += 1
            group[1] += power
            group[2] += rates[name] / frequency

    print(f"{level}: {total:.3f} mW at the workload, {len(rows)} instances")
    print(f"\n{'kind':34} {'cells':>7} {'mW':>8} {'share':>6}")
    for kind, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"{kind:34} {count:7d} {power:8.3f} {100 * power / total:5.1f}%")
    print(f"\n{'unit (hierarchical cells)':34} {'cells':>7} {'mW':>8}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])[:15]:
        print(f"{unit:34} {count:7d} {power:8.3f}")
    print(f"\n{'register group':50} {'flops':>5} {'mW':>7} {'Q toggles/cycle':>16}")
    for group, (count, power, toggles) in sorted(groups.items(), key=lambda item: -item[1][1])[:registers]:
        print(f"{group:50} {count:5d} {power:7.3f} {toggles / count:16.3f}")
    print()


def main():
    parse = argparse.ArgumentParser(description="Power at the workload by kind, unit and register group, from sign-off's power table.")
    parse.add_argument("--level", action="append", required=True, help="LEVEL=SIGNOFF_FOLDER (build/signoff/LEVEL)")
    parse.add_argument("--registers", type=int, default=25, help="register groups to list")
    args = parse.parse_args()
    try:
        for item in args.level:
            level, _, folder = item.partition("=")
            report(level, Path(folder), args.registers)
    except CannotRun as problem:
        print(f"FAIL power_breakdown: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
