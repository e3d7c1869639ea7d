#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
LEVELS = ["ddc_channel", "weever_ddc"]
PARTITION = "ddc_channel"
TOP = "weever_ddc"
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]

# A resolved SDC must time as the committed one to within its rounding (ns).
SAME = 0.001


class Failed(Exception):
    pass


def parse():
    result = argparse.ArgumentParser(description="Hand-off views of both levels from a finished build.")
    result.add_argument("--build", help="build folder with ddc_channel/ and weever_ddc/ (build/flow)")
    result.add_argument("--hold", help="folder of checks/hold_report.py's output for this build")
    result.add_argument("--out", help="hand-off folder")
    result.add_argument("--pin-antenna", nargs="+", metavar="LEF", help="only check the antenna areas of these LEFs")
    result.add_argument("--manifest", action="store_true", help="only write the file listing")
    result.add_argument("--jobs", type=int, default=2, help="sessions at once")
    result.add_argument("--threads", type=int, default=2, help="threads of each session")
    result.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    return result.parse_args()


def run(session, args):
    """One openroad or sta session; returns its RESULT lines as lists of words."""
    name, tool, script, variables = session
    log = args.out / "logs" / f"{name}.log"
    environment = dict(os.environ, HANDOFF_BUILD=str(args.build), HANDOFF_OUT=str(args.out), **variables)
    if tool == "openroad":
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), str(HERE / script)]
    else:
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / script)]
    start = time.time()
    try:
        done = subprocess.run(command, env=environment, cwd=ROOT, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise Failed(f"{tool} not found")
    except subprocess.TimeoutExpired:
        raise Failed(f"{name}: {tool} ran over {args.timeout} s")
    log.write_text(done.stdout)
    lines = done.stdout.splitlines()
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR|FAIL)", line)]
    if done.returncode != 0 or errors or "RESULT done" not in lines:
        detail = errors[0] if errors else f"status {done.returncode}, no RESULT done"
        raise Failed(f"{name}: {detail} (log: {log})")
    print(f"  {name}: {time.time() - start:.0f} s", flush=True)
    return [line.split()[1:] for line in lines if line.startswith("RESULT ")]


def stage(title, sessions, args):
    print(f"{title}: {len(sessions)} sessions", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda session: run(session, args), sessions))
    return {session[0]: result for session, result in zip(sessions, results)}


def inputs(args):
    """The final files of both levels; a missing one stops the hand-off."""
    found = {}
    for level in LEVELS:
        folder = args.build / level
        names = ["6_final.gds", "6_final.odb", "6_final.v", "6_final_pg.v"]
        names += [f"6_final_{corner}.spef" for corner in CORNERS]
        for name in names:
            path = folder / name
            if not path.is_file():
                raise Failed(f"no {path}")
            found[level, name] = path
    for corner in CORNERS:
        path = args.build / PARTITION / "views" / f"{PARTITION}_{corner}.lib"
        if not path.is_file():
            raise Failed(f"no {path}")
    lef = args.build / PARTITION / "views" / f"{PARTITION}.lef"
    if not lef.is_file():
        raise Failed(f"no {lef}")
    found[PARTITION, "lef"] = lef
    return found


def supply_netlist(path, level):
    """Every instance of a netlist with supply pins is tied to VDD and VSS."""
    text = path.read_text()
    if not re.search(r"^\s*inout VDD;", text, re.M) or not re.search(r"^\s*inout VSS;", text, re.M):
        raise Failed(f"{path}: {level} has no VDD and VSS ports")
    body = text.split(";", 1)[1]
    instances = re.findall(r"^ (?!wire\b|input\b|output\b|inout\b|assign\b)\w+ +(?:\\\S+ |\S+) \(.*?\);", body, re.M | re.S)
    unpowered = [instance.split("(")[0].strip() for instance in instances
                 if "(VDD)" not in instance or "(VSS)" not in instance]
    if not instances or unpowered:
        raise Failed(f"{path}: {len(unpowered)} of {len(instances)} instances without VDD or VSS, first {unpowered[:1]}")
    return len(instances)


def compare_sdc(original, resolved, folder):
    """Worst slack of each level, mode and corner, committed SDC against resolved SDC."""
    lines = [f"{'level':12} {'mode':6} {'corner':6} {'paths':8} {'side':5} {'committed':>10} {'resolved':>10} {'diff':>7}"]
    problems = []
    for key in sorted(original):
        first = original[key]
        second = resolved[key]
        for side in ("max", "min"):
            for group in ("all", "inputs", "outputs"):
                if (group, side) not in first or (group, side) not in second:
                    if (group, side) in first or (group, side) in second:
                        problems.append(f"{' '.join(key)} {group} {side}: paths in one timing only")
                    continue
                before = first[group, side]
                after = second[group, side]
                lines.append(f"{key[0]:12} {key[1]:6} {key[2]:6} {group:8} {side:5} {before:10.4f} {after:10.4f} "
                             f"{after - before:7.4f}")
                if abs(after - before) > SAME:
                    problems.append(f"{' '.join(key)} {group} {side}: resolved {after:.4f} against committed {before:.4f}")
    (folder / "sdc_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return problems


def pin_antenna(path):
    """Every signal pin of a block LEF states its antenna area, or says that its net has none."""
    if not path.is_file():
        raise Failed(f"no {path}")
    problems = []
    pins = 0
    text = path.read_text()
    sections = re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", text, re.M | re.S)
    headers = len(re.findall(r"^\s*PIN\b", text, re.M))
    if len(sections) != headers:
        raise Failed(f"{path}: {len(sections)} PIN sections parsed of {headers}")
    for name, section, closing in sections:
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", section, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", section, re.M)
        if closing != name or not direction or not use:
            raise Failed(f"{path}: PIN {name} not parsed")
        if use.group(1) != "SIGNAL":
            continue
        pins += 1
        if re.search(r"^\s*# no gate or diffusion area on the net inside", section, re.M):
            continue
        gate = re.search(r"^\s*ANTENNAGATEAREA\s+[0-9.]+(\s+LAYER\s+\S+)?\s*;", section, re.M)
        diff = re.search(r"^\s*ANTENNADIFFAREA\s+[0-9.]+(\s+LAYER\s+\S+)?\s*;", section, re.M)
        wanted = {"INPUT": gate, "OUTPUT": diff, "INOUT": gate or diff}.get(direction.group(1))
        if not wanted:
            area = "ANTENNADIFFAREA" if direction.group(1) == "OUTPUT" else "ANTENNAGATEAREA"
            problems.append(f"{path.name}: PIN {name} ({direction.group(1).lower()}) has no {area}")
    if pins == 0:
        raise Failed(f"{path}: no signal PIN parsed")
    print(f"{path.name}: {pins} signal pins, {pins - len(problems)} with their antenna area")
    return problems


def manifest(out):
    rows = []
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.name != "MANIFEST.txt":
            rows.append((str(path.relative_to(out)), path.stat().st_size))
    width = max(len(name) for name, size in rows)
    text = [f"Hand-off of {TOP} with its partition {PARTITION}, {len(rows)} files", ""]
    text += [f"{name:{width}} {size:>12,}" for name, size in rows]
    (out / "MANIFEST.txt").write_text("\n".join(text) + "\n")
    print(f"manifest: {len(rows)} files in {out / 'MANIFEST.txt'}")


def body(args):
    if args.pin_antenna:
        problems = []
        for lef in args.pin_antenna:
            problems += pin_antenna(Path(lef))
        for problem in problems:
            print(f"  {problem}")
        if problems:
            print(f"FAIL handoff: {len(problems)} block pins without their antenna area")
            return 1
        print("PASS handoff: every block pin states its antenna area")
        return 0
    if not args.out:
        raise Failed("--out is needed")
    args.out = Path(args.out).resolve()
    if args.manifest:
        manifest(args.out)
        return 0
    if not args.build or not args.hold:
        raise Failed("--build and --hold are needed")
    args.build = Path(args.build).resolve()
    started = time.time()
    found = inputs(args)
    for folder in ("logs", "work", "checks", "hold", *LEVELS):
        shutil.rmtree(args.out / folder, ignore_errors=True)
        (args.out / folder).mkdir(parents=True)
    (args.out / "MANIFEST.txt").unlink(missing_ok=True)

    # LAYOUT, NETLISTS AND PARASITICS
    for level in LEVELS:
        target = args.out / level
        shutil.copy2(found[level, "6_final.gds"], target / f"{level}.gds")
        shutil.copy2(found[level, "6_final.v"], target / f"{level}.v")
        shutil.copy2(found[level, "6_final_pg.v"], target / f"{level}_pg.v")
        for corner in CORNERS:
            shutil.copy2(found[level, f"6_final_{corner}.spef"], target / f"{level}_{corner}.spef")
        count = supply_netlist(target / f"{level}_pg.v", level)
        print(f"{level}: {count} instances with VDD and VSS in {level}_pg.v")
    shutil.copy2(found[PARTITION, "lef"], args.out / PARTITION / f"{PARTITION}.lef")

    # RESOLVED CONSTRAINTS
    sessions = [(f"sdc_{level}_{mode}_{corner}", "openroad", "sdc.tcl",
                 {"LEVEL": level, "MODE": mode, "CORNER": corner})
                for level in LEVELS for mode in MODES for corner in CORNERS]
    resolved_sessions = stage("resolved SDC", sessions, args)

    # PARTITION VIEWS
    # A first func view gives the partition pins their true capacitance, so
    # that the top's slews at them can be measured for the final views.
    first = args.out / "work" / "first"
    sessions = [(f"views_first_{corner}", "openroad", "views.tcl",
                 {"LEVEL": PARTITION, "MODE": "func", "CORNER": corner, "VIEW_OUT": str(first)})
                for corner in CORNERS]
    stage("first partition views", sessions, args)
    sessions = [(f"slews_{corner}", "openroad", "slews.tcl",
                 {"LEVEL": TOP, "CORNER": corner, "PARTITION": PARTITION,
                  "PARTITION_LIB": str(first / f"{PARTITION}_func_{corner}.lib")})
                for corner in CORNERS]
    stage("slews", sessions, args)
    sessions = [(f"views_{PARTITION}_{mode}_{corner}", "openroad", "views.tcl",
                 {"LEVEL": PARTITION, "MODE": mode, "CORNER": corner,
                  "SLEWS": str(args.out / "work" / f"{PARTITION}_slews_{corner}.sdc")})
                for mode in MODES for corner in CORNERS]
    stage("partition views", sessions, args)

    # TOP VIEWS AND ABSTRACT
    sessions = [(f"views_{TOP}_func_{corner}", "openroad", "views.tcl",
                 {"LEVEL": TOP, "MODE": "func", "CORNER": corner,
                  "PARTITION_LIB": str(args.out / PARTITION / f"{PARTITION}_func_{corner}.lib"),
                  "SLEWS": str(args.out / "work" / f"{TOP}_slews_{corner}.sdc")})
                for corner in CORNERS]
    stage("top views", sessions, args)

    # RESOLVED CONSTRAINTS ALONE
    sessions = [(f"sdc_check_{level}_{mode}_{corner}", "sta", "sdc_check.tcl",
                 {"LEVEL": level, "MODE": mode, "CORNER": corner})
                for level in LEVELS for mode in MODES for corner in CORNERS]
    checked_sessions = stage("resolved SDC alone in sta", sessions, args)
    problems = []
    original = {}
    resolved = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                key = (level, mode, corner)
                for table, results in ((original, resolved_sessions[f"sdc_{level}_{mode}_{corner}"]),
                                       (resolved, checked_sessions[f"sdc_check_{level}_{mode}_{corner}"])):
                    table[key] = {(words[1], words[2]): float(words[3]) for words in results if words[0] == "slack"}
                    if ("all", "max") not in table[key] or ("all", "min") not in table[key]:
                        problems.append(f"{' '.join(key)}: no slack figures")
                log = (args.out / "logs" / f"sdc_check_{level}_{mode}_{corner}.log").read_text().splitlines()
                window = log[log.index("RESULT sdc begin") + 1:log.index("RESULT sdc end")]
                if window:
                    problems.append(f"{' '.join(key)}: the resolved SDC read with messages, first: {window[0]}")
    problems += compare_sdc(original, resolved, args.out / "checks")

    # PIN ANTENNA AREAS
    for level in LEVELS:
        problems += pin_antenna(args.out / level / f"{level}.lef")

    # HOLD REPORTS
    hold = Path(args.hold)
    summary = hold / "hold_summary.txt"
    if not summary.is_file():
        raise Failed(f"no hold summary {summary}")
    text = summary.read_text()
    if "hold_buffer_area" not in text:
        raise Failed(f"{summary} has no hold-buffer area")
    for mode in MODES:
        for corner in CORNERS:
            report = hold / mode / corner / "hold.rpt"
            if not report.is_file():
                raise Failed(f"no hold report {report}")
            target = args.out / "hold" / mode / corner
            target.mkdir(parents=True)
            shutil.copy2(report, target / "hold.rpt")
    text = re.sub(r"\S*hold_report/(func|shift)/", r"\1/", text)
    (args.out / "hold" / "hold_summary.txt").write_text(text)

    for problem in problems:
        print(f"  {problem}")
    print(f"hand-off written in {time.time() - started:.0f} s")
    if problems:
        print(f"FAIL handoff: {len(problems)} problems with the resolved SDC or the pins' antenna areas")
        return 1
    print(f"PASS handoff: views, resolved SDC and copies of both levels in {args.out}")
    return 0


if __name__ == "__main__":
    arguments = parse()
    try:
        sys.exit(body(arguments))
    except Failed as problem:
        print(f"FAIL handoff: {problem}")
        sys.exit(2)
