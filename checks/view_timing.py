#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import sta_levels

# A view may be optimistic against flat timing by at most this much (ns).
# The view cuts every net at the partition's pins. The partition side of
# a net becomes one pin capacitance, driven at one slew per pin for all
# four copies, where flat timing sees the whole RC tree, and on the long
# clock and data wires into the partitions this moves a boundary check by
# a few tens of picoseconds either way. Half the 50 ps hold uncertainty is
# allowed, so that at least half of it still covers what a view hides.
TOLERANCE = 0.025


def parse():
    result = argparse.ArgumentParser(description="Top timed against the partition's Liberty views, compared with flat timing.")
    result.add_argument("--top", required=True, help="top module")
    result.add_argument("--netlist", required=True, help="the top's final netlist")
    result.add_argument("--spef", action="append", help="CORNER=FILE, the top's parasitics")
    result.add_argument("--block", required=True, help="MODULE=NETLIST of the partition")
    result.add_argument("--block-spef", action="append", help="MODULE:CORNER=FILE, the partition's parasitics")
    result.add_argument("--view", action="append", help="MODE:CORNER=LIB, the partition's Liberty view")
    result.add_argument("--sdc", action="append", required=True,
                        help="MODE=FILE[,FILE] for both timings; {corner} in a name stands for the corner")
    result.add_argument("--flat-sdc", action="append", default=[], help="MODE=FILE[,FILE] read after --sdc in flat timing")
    result.add_argument("--corners", default="slow,fast")
    result.add_argument("--tolerance", type=float, default=TOLERANCE)
    result.add_argument("--threads", type=int, default=2, help="threads of each session")
    result.add_argument("--jobs", type=int, default=2, help="sessions at once")
    result.add_argument("--out", required=True)
    result.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    return result.parse_args()


def existing(path, what):
    if not Path(path).is_file():
        raise sta_levels.CannotRun(f"no {what} {path}")
    return path


def clock_pins(library):
    """The pins of a Liberty view that other pins are timed against."""
    names = sorted(set(re.findall(r'related_pin\s*:\s*"([^"]+)"', Path(library).read_text())))
    if not names:
        raise sta_levels.CannotRun(f"no clock pin in {library}")
    return names


def sessions(args):
    """Two sessions (flat, view) for each mode and corner, with every file checked."""
    spef = sta_levels.pairs(args.spef, "--spef")
    block_spef = sta_levels.pairs(args.block_spef, "--block-spef")
    views = sta_levels.pairs(args.view, "--view")
    modes = sta_levels.pairs(args.sdc, "--sdc")
    flat_modes = sta_levels.pairs(args.flat_sdc, "--flat-sdc")
    module, sep, block_netlist = args.block.partition("=")
    if not sep:
        raise sta_levels.CannotRun(f"cannot read --block '{args.block}' as MODULE=NETLIST")
    existing(args.netlist, "netlist")
    existing(block_netlist, "netlist")

    found = []
    for mode, files in modes.items():
        for corner in [corner for corner in args.corners.split(",") if corner]:
            if corner not in sta_levels.CORNERS:
                raise sta_levels.CannotRun(f"unknown corner {corner}")
            sdc = [existing(name.format(corner=corner), "SDC") for name in files.split(",")]
            flat_sdc = [existing(name.format(corner=corner), "SDC") for name in flat_modes.get(mode, "").split(",") if name]
            view = existing(views.get(f"{mode}:{corner}", ""), f"view of {module} for {mode} {corner}:")
            top_spef = existing(spef.get(corner, ""), f"SPEF of {args.top} at {corner}:")
            partition_spef = existing(block_spef.get(f"{module}:{corner}", ""), f"SPEF of {module} at {corner}:")
            common = {
                "LEVELS_TOP": args.top,
                "LEVELS_SPEF": top_spef,
                "LEVELS_CORNER": corner,
                "LEVELS_MODE": mode,
                "VIEW_BLOCK": module,
            }
            common["VIEW_CLOCKS"] = sta_levels.tcl_list(clock_pins(view))
            flat = dict(common, LEVELS_NETLISTS=sta_levels.tcl_list([args.netlist, block_netlist]),
                        LEVELS_BLOCK_SPEF=sta_levels.tcl_list([module, partition_spef]),
                        LEVELS_SDC=sta_levels.tcl_list(sdc + flat_sdc), VIEW_LIBS="")
            viewed = dict(common, LEVELS_NETLISTS=sta_levels.tcl_list([args.netlist]), LEVELS_BLOCK_SPEF="",
                          LEVELS_SDC=sta_levels.tcl_list(sdc), VIEW_LIBS=sta_levels.tcl_list([view]))
            found.append((mode, corner, "flat", flat))
            found.append((mode, corner, "view", viewed))
    return found


def run(session, args):
    """One sta session; returns its RESULT lines as lists of words."""
    mode, corner, kind, variables = session
    folder = Path(args.out) / mode / corner / kind
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, LEVELS_OUT=str(folder), **variables)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(sta_levels.HERE / "view_timing.tcl")]
    log = folder / "view_timing.log"
    try:
        done = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise sta_levels.CannotRun("sta not found")
    except subprocess.TimeoutExpired:
        raise sta_levels.CannotRun(f"{mode} {corner} {kind}: sta ran over {args.timeout} s")
    log.write_text(done.stdout)
    lines = done.stdout.splitlines()
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    if done.returncode != 0 or errors or "RESULT done" not in lines:
        detail = errors[0] if errors else f"status {done.returncode}, no RESULT done"
        raise sta_levels.CannotRun(f"{mode} {corner} {kind}: {detail} (log: {log})")
    return [line.split()[1:] for line in lines if line.startswith("RESULT ")]


def figures(results, what):
    found = {}
    for words in results:
        if words[0] == "boundary":
            found[words[1]] = min(float(words[2]), float(words[3]))
        elif words[0] == "all":
            found["all_" + words[1]] = float(words[2])
        elif words[0] == "unannotated" and int(words[1]) > 0:
            raise sta_levels.CannotRun(f"{what}: {words[1]} drivers without parasitics ({' '.join(words[2:])})")
    if set(found) != {"max", "min", "all_max", "all_min"}:
        raise sta_levels.CannotRun(f"{what}: no slack figures")
    return found


def body():
    args = parse()
    found = sessions(args)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda session: run(session, args), found))
    slack = {}
    for (mode, corner, kind, variables), lines in zip(found, results):
        slack[mode, corner, kind] = figures(lines, f"{mode} {corner} {kind}")

    # TABLE
    # Worst slack over the paths through a partition pin; the difference is
    # view minus flat, so a positive one is optimistic.
    problems = []
    print(f"Paths through the pins of {args.block.partition('=')[0]} (ns), tolerance {args.tolerance:.3f}")
    print(f"{'mode':6} {'corner':6} {'setup_view':>10} {'setup_flat':>10} {'diff':>7} "
          f"{'hold_view':>10} {'hold_flat':>10} {'diff':>7}")
    for mode, corner, kind, variables in found:
        if kind != "view":
            continue
        view = slack[mode, corner, "view"]
        flat = slack[mode, corner, "flat"]
        setup = view["max"] - flat["max"]
        hold = view["min"] - flat["min"]
        print(f"{mode:6} {corner:6} {view['max']:10.3f} {flat['max']:10.3f} {setup:7.3f} "
              f"{view['min']:10.3f} {flat['min']:10.3f} {hold:7.3f}")
        for side, difference in (("setup", setup), ("hold", hold)):
            if difference > args.tolerance:
                problems.append(f"{mode} {corner} {side} view {difference:+.3f} ns against flat")

    print()
    print("Every path: the view leaves out paths inside the partition")
    print(f"{'mode':6} {'corner':6} {'setup_view':>10} {'setup_flat':>10} {'hold_view':>10} {'hold_flat':>10}")
    for mode, corner, kind, variables in found:
        if kind == "view":
            view = slack[mode, corner, "view"]
            flat = slack[mode, corner, "flat"]
            print(f"{mode:6} {corner:6} {view['all_max']:10.3f} {flat['all_max']:10.3f} "
                  f"{view['all_min']:10.3f} {flat['all_min']:10.3f}")

    if problems:
        print(f"FAIL view_timing: optimistic by over {args.tolerance:.3f} ns: " + "; ".join(problems))
        return 1
    print(f"PASS view_timing: no view optimistic by over {args.tolerance:.3f} ns in {len(found) // 2} sessions")
    return 0


if __name__ == "__main__":
    sta_levels.main("view_timing", body)
