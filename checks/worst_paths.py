#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CELL_VIEWS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
SRAM_VIEWS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
CHECK_ROWS = ("library setup time", "library hold time", "output external delay", "clock gating setup time",
              "clock gating hold time", "data check setup time", "data check hold time", "library recovery time",
              "library removal time")


class CannotRun(Exception):
    pass


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def keyed(values, what):
    found = {}
    for value in values or []:
        key, sep, path = value.partition("=")
        if not sep or not key or not path:
            raise CannotRun(f"cannot read {what} '{value}' as KEY=VALUE")
        found[key] = path
    return found


# SESSIONS
def sessions(args):
    levels = keyed(args.level, "--level")
    sdc = keyed(args.sdc, "--sdc")
    extra = keyed(args.lib, "--lib")
    corners = {"max": args.setup_corner, "min": args.hold_corner}
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    if not levels:
        raise CannotRun("no --level given")

    found = []
    for level, folder in levels.items():
        odb = Path(folder) / "6_final.odb"
        if not odb.is_file():
            raise CannotRun(f"no database {odb}")
        modes = [key.split(":", 1)[1] for key in sdc if key.startswith(level + ":")]
        if not modes:
            raise CannotRun(f"no SDC given for {level}")
        for mode in modes:
            files = sdc[f"{level}:{mode}"].split(",")
            for path in files:
                if not Path(path).is_file():
                    raise CannotRun(f"no SDC {path}")
            for side, corner in corners.items():
                if corner not in CELL_VIEWS:
                    raise CannotRun(f"unknown corner {corner}")
                spef = Path(folder) / f"6_final_{corner}.spef"
                if not spef.is_file():
                    raise CannotRun(f"no SPEF {spef}")
                libraries = [platform / f"sg13g2_stdcell_{CELL_VIEWS[corner]}.lib"]
                libraries += [sram / f"{name}_{SRAM_VIEWS[corner]}.lib" for name in SRAMS]
                for key, pattern in extra.items():
                    if key == level:
                        libraries.append(Path(pattern.replace("CORNER", corner)))
                for library in libraries:
                    if not library.is_file():
                        raise CannotRun(f"no Liberty {library}")
                folder_out = Path(args.out) / level / mode / corner
                found.append({
                    "level": level, "mode": mode, "corner": corner, "side": side, "folder": folder_out,
                    "environment": dict(os.environ, PATHS_LIBS=tcl_list(libraries), PATHS_ODB=str(odb),
                                        PATHS_SPEF=str(spef), PATHS_SDC=tcl_list(files), PATHS_SIDE=side,
                                        PATHS_COUNT=str(args.count),
                                        PATHS_REPORT=str(folder_out / f"{side}_paths.rpt"),
                                        PATHS_JSON=str(folder_out / f"{side}_paths.json")),
                })
    return found


def run(session, threads, timeout):
    folder = session["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{session['side']}_paths.log"
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), str(HERE / "worst_paths.tcl")]
    name = f"{session['level']} {session['mode']} {session['corner']}"
    try:
        done = subprocess.run(command, env=session["environment"], stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("openroad not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name}: openroad ran over {timeout} s")
    log.write_text(done.stdout)

    # A Tcl error can still end in a clean exit, so the script's last line is required.
    lines = done.stdout.splitlines()
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    if done.returncode != 0 or errors or "RESULT done" not in lines:
        detail = errors[0] if errors else f"status {done.returncode}, no RESULT done"
        raise CannotRun(f"{name}: {detail} (log: {log})")
    return read_paths(session, name)


# REPORT PARSING
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?(?:e[-+]?\d+)?\s+)*)([v^]\s+)?(\S.*)$")


def rows_of(lines):
    rows = []
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        numbers = [float(word) for word in match.group(1).split()]
        rows.append((numbers, match.group(3).strip()))
    return rows


def pin_of(text):
    match = re.match(r"^(\S+) \((\S+)\)$", text)
    return (match.group(1), match.group(2)) if match else (None, None)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(block, name):
    head = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (\S+)", block, re.M)
        if not match:
            raise CannotRun(f"{name}: no {key} in a path")
        head[key] = match.group(1)
    table = block.split("\n-", 1)
    if len(table) != 2:
        raise CannotRun(f"{name}: no table for {head['Endpoint']}")
    lines = table[1].splitlines()[1:]
    arrival_at = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    required_at = next((i for i, line in enumerate(lines) if line.strip().endswith("data required time")), None)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if arrival_at is None or required_at is None or not slack:
        raise CannotRun(f"{name}: path to {head['Endpoint']} lacks arrival, required time or slack")
    launch = rows_of(lines[:arrival_at])
    capture = rows_of(lines[arrival_at + 1:required_at])

    # LAUNCH CLOCK
    # A path under set_max_delay from an unclocked input has no launch clock.
    if not launch:
        raise CannotRun(f"{name}: empty path to {head['Endpoint']}")
    clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", launch[0][1])
    launch_clock = clock.group(1) if clock else "none"
    edge = launch[0][0][-1] if clock else 0.0
    external = 0.0
    start = None
    for index, (numbers, text) in enumerate(launch):
        if text == "input external delay":
            external = numbers[-2]
            launch_arrival = launch[index - 1][0][-1] - edge if index > 0 else 0.0
            start = index + 1
            break
    if start is None:
        first = 1 if clock else 0
        for index, (numbers, text) in enumerate(launch[first:], first):
            pin, cell = pin_of(text)
            if pin and instance_of(pin) == head["Startpoint"]:
                launch_arrival = numbers[-1] - edge
                start = index + 1
                break
    if start is None:
        raise CannotRun(f"{name}: cannot find where the data path to {head['Endpoint']} starts")

    # DATA PATH
    # A driver's row carries its fanout and load, a load pin's row only slew,
    # delay and time, so the two kinds of delay are told apart by that.
    cell_delay = wire_delay = 0.0
    stages = []
    for numbers, text in launch[start:]:
        pin, cell = pin_of(text)
        if pin is None or len(numbers) not in (3, 5):
            raise CannotRun(f"{name}: cannot read data-path row '{text}'")
        if len(numbers) == 5:
            cell_delay += numbers[-2]
            stages.append({"pin": pin, "cell": cell, "delay": numbers[-2], "fanout": numbers[0],
                           "load": numbers[1], "slew": numbers[2]})
        else:
            wire_delay += numbers[-2]
    if not stages:
        raise CannotRun(f"{name}: no cell on the path to {head['Endpoint']}")
    data_arrival = launch[-1][0][-1]

    # CAPTURE CLOCK
    capture_clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$|^(max_delay|min_delay)$",
                             capture[0][1]) if capture else None
    if not capture_clock:
        raise CannotRun(f"{name}: no capture clock on the path to {head['Endpoint']}")
    capture_edge = capture[0][0][-1]
    figures = {"clock uncertainty": 0.0, "clock reconvergence pessimism": 0.0}
    check = None
    capture_arrival = None
    for index, (numbers, text) in enumerate(capture[1:], 1):
        if text in figures:
            figures[text] = numbers[-2]
        elif text in CHECK_ROWS:
            check = (text, numbers[-2])
        if (text in figures or text in CHECK_ROWS) and capture_arrival is None:
            capture_arrival = capture[index - 1][0][-1] - capture_edge
    if capture_arrival is None or check is None:
        raise CannotRun(f"{name}: cannot read the capture side of the path to {head['Endpoint']}")

    return {
        "start": head["Startpoint"], "end": head["Endpoint"], "group": head["Path Group"],
        "launch_clock": launch_clock, "capture_clock": capture_clock.group(1) or capture_clock.group(3),
        "slack": float(slack.group(1)), "arrival": data_arrival, "external": external,
        "launch_latency": launch_arrival, "capture_latency": capture_arrival,
        "crpr": figures["clock reconvergence pessimism"], "uncertainty": figures["clock uncertainty"],
        "check": check, "stages": stages, "depth": len(stages) - 1,
        "cell_delay": cell_delay, "wire_delay": wire_delay,
    }


def read_paths(session, name):
    report = Path(session["environment"]["PATHS_REPORT"])
    listing = Path(session["environment"]["PATHS_JSON"])
    if not report.is_file() or not listing.is_file():
        raise CannotRun(f"{name}: no path report")
    blocks = re.split(r"^(?=Startpoint: )", report.read_text(), flags=re.M)
    paths = [parse_path(block, name) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise CannotRun(f"{name}: no path read")
    try:
        checks = json.loads(listing.read_text())["checks"]
    except (ValueError, KeyError) as problem:
        raise CannotRun(f"{name}: cannot read {listing}: {problem}")
    if len(checks) != len(paths):
        raise CannotRun(f"{name}: {len(paths)} paths in the report and {len(checks)} in the listing")

    # Wire lengths come from the pin locations of the listing, driver to load.
    for path, listed in zip(paths, checks):
        if not listed["endpoint"].startswith(path["end"]):
            raise CannotRun(f"{name}: report and listing disagree at {path['end']}")
        path["start"] = listed["startpoint"]
        path["end"] = listed["endpoint"]
        hops = []
        driver = None
        for node in listed["source_path"]:
            if "x" not in node:
                continue
            if "capacitance" in node:
                driver = node
            elif driver is not None:
                hops.append((abs(node["x"] - driver["x"]) + abs(node["y"] - driver["y"])) * 1e6)
        path["longest_hop"] = max(hops, default=0.0)
        path["wire_length"] = sum(hops)

    # Recovery and removal checks have their own group and are not setup or hold.
    paths = [path for path in paths if path["group"] != "asynchronous"]
    if not paths:
        raise CannotRun(f"{name}: no path read")
    paths.sort(key=lambda path: path["slack"])
    return paths


# CAUSES
def is_macro(cell):
    return cell.startswith("RM_IHPSG13_") or cell == "ddc_channel"


def is_buffer(stage):
    return re.match(r"sg13g2_(buf|inv|dlygate)", stage["cell"]) is not None


def causes(path, side):
    """Names what the path spends its time on, the largest part first."""
    found = []
    first = path["stages"][0]
    inner = path["stages"][1:]
    buffers = sum(1 for stage in inner if is_buffer(stage))
    slowest = max(path["stages"], key=lambda stage: stage["slew"])
    skew = path["capture_latency"] - path["launch_latency"] + path["crpr"]
    levels = f"{path['depth']} levels ({buffers} buffer{'' if buffers == 1 else 's'} or inverter{'' if buffers == 1 else 's'})"
    if side == "max":
        if is_macro(first["cell"]) and first["delay"] > 0.35 * (path["cell_delay"] + path["wire_delay"]):
            found.append(f"macro clock-to-output {first['delay']:.2f} ns plus {levels}")
        elif path["external"] > 0.0:
            found.append(f"input budget {path['external']:.2f} ns plus {levels}")
        else:
            found.append(levels)
        if path["check"][0] == "output external delay":
            found.append(f"output budget {-path['check'][1]:.2f} ns")
        if path["longest_hop"] > 300.0:
            found.append(f"long nets (hop {path['longest_hop']:.0f} um, {path['wire_length']:.0f} um in all)")
        if slowest["slew"] > 0.4:
            found.append(f"slow edge {slowest['slew']:.2f} ns at {slowest['cell']} driving {1000 * slowest['load']:.0f} fF")
        if skew < -0.05:
            found.append(f"skew {skew:.2f} ns")
    else:
        holds = sum(1 for stage in inner if re.match(r"hold", stage["pin"]) or "dlygate" in stage["cell"])
        if holds:
            found.append(f"padded by {holds} hold cell{'' if holds == 1 else 's'}")
        if skew > 0.05:
            found.append(f"skew +{skew:.2f} ns")
        if path["external"] > 0.0:
            found.append(f"input minimum {path['external']:.2f} ns")
        if path["check"][0] == "output external delay":
            found.append(f"output minimum {-path['check'][1]:.2f} ns")
        found.append(f"short path, {levels}")
    return found


# REPORTS
def write_report(session, paths, count):
    side = session["side"]
    check = "setup" if side == "max" else "hold"
    lines = [f"Worst {check} paths of {session['level']}, {session['mode']} mode, {session['corner']} corner (ns, um)", ""]
    lines.append(f"{'#':>2} {'slack':>7} {'depth':>5} {'data':>6} {'cell':>5} {'wire':>5} {'launch':>6} "
                 f"{'capture':>7} {'crpr':>6} {'skew':>6} {'hop':>5}  clocks / startpoint -> endpoint / limit")
    for number, path in enumerate(paths[:count], 1):
        delay = path["cell_delay"] + path["wire_delay"]
        skew = path["capture_latency"] - path["launch_latency"]
        clocks = path["launch_clock"] if path["launch_clock"] == path["capture_clock"] else \
            f"{path['launch_clock']}>{path['capture_clock']}"
        lines.append(f"{number:2d} {path['slack']:7.3f} {path['depth']:5d} {delay:6.3f} "
                     f"{100 * path['cell_delay'] / delay:4.0f}% {100 * path['wire_delay'] / delay:4.0f}% "
                     f"{path['launch_latency']:6.3f} {path['capture_latency']:7.3f} {path['crpr']:6.3f} "
                     f"{skew + path['crpr']:6.3f} {path['longest_hop']:5.0f}  {clocks}")
        lines.append(f"{'':>72}{path['start']} -> {path['end']}")
        lines.append(f"{'':>72}{'; '.join(causes(path, side))}")
    lines += ["",
              "Data is the delay from the launch clock pin (or the port) to the endpoint. The wire share is the RC",
              "delay of the nets alone, while the load that a net puts on its driver counts with the cells. Skew is",
              "the capture minus the launch clock arrival plus the reconvergence credit, and hop the longest",
              "driver-to-load distance.", ""]

    # The worst path in full
    worst = paths[0]
    lines.append(f"Worst path, stage by stage: {worst['start']} -> {worst['end']}")
    lines.append(f"  {'delay':>7} {'fanout':>6} {'load':>6} {'slew':>6}  pin")
    for stage in worst["stages"]:
        lines.append(f"  {stage['delay']:7.3f} {stage['fanout']:6.0f} {1000 * stage['load']:6.1f} {stage['slew']:6.3f}"
                     f"  {stage['pin']} ({stage['cell']})")
    lines.append(f"  wire delay {worst['wire_delay']:.3f} ns, wire length {worst['wire_length']:.0f} um,"
                 f" launch clock {worst['launch_latency']:.3f} ns, capture clock {worst['capture_latency']:.3f} ns,"
                 f" reconvergence {worst['crpr']:.3f} ns, {worst['check'][0]} {worst['check'][1]:.3f} ns")
    text = "\n".join(lines) + "\n"
    target = session["folder"].parent.parent.parent / f"{session['level']}_{session['mode']}_{session['corner']}.txt"
    target.write_text(text)
    return target


def limit_line(paths, side, count):
    worst = paths[0]
    tally = {}
    for path in paths[:count]:
        for cause in causes(path, side):
            kind = re.sub(r" [-+]?[\d.]+.*| \(.*|^\d+ ", "", cause)
            tally[kind] = tally.get(kind, 0) + 1
    shares = ", ".join(f"{kind} {number}" for kind, number in sorted(tally.items(), key=lambda item: -item[1]))
    return f"{'; '.join(causes(worst, side))} (of the worst {min(count, len(paths))}: {shares})"


def body():
    parse = argparse.ArgumentParser(description="Worst setup and hold paths of each level, with what limits them.")
    parse.add_argument("--level", action="append", help="LEVEL=FOLDER holding 6_final.odb and 6_final_CORNER.spef")
    parse.add_argument("--sdc", action="append", help="LEVEL:MODE=FILE[,FILE]")
    parse.add_argument("--lib", action="append", help="LEVEL=FILE of a hardened block's view, CORNER in its name")
    parse.add_argument("--setup-corner", default="slow")
    parse.add_argument("--hold-corner", default="fast")
    parse.add_argument("--count", type=int, default=20)
    parse.add_argument("--jobs", type=int, default=2)
    parse.add_argument("--threads", type=int, default=2)
    parse.add_argument("--timeout", type=int, default=3600)
    parse.add_argument("--out", required=True)
    args = parse.parse_args()

    found = sessions(args)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run(session, args.threads, args.timeout), found))

    # SUMMARY
    lines = [f"{'level':12} {'mode':6} {'corner':6} {'check':5} {'worst':>7}  worst path and what limits it", ""]
    for session, paths in zip(found, results):
        target = write_report(session, paths, args.count)
        check = "setup" if session["side"] == "max" else "hold"
        lines.append(f"{session['level']:12} {session['mode']:6} {session['corner']:6} {check:5} "
                     f"{paths[0]['slack']:7.3f}  {paths[0]['start']} -> {paths[0]['end']}")
        lines.append(f"{'':41}{limit_line(paths, session['side'], args.count)}")
        lines.append(f"{'':41}report: {target}")
    summary = Path(args.out) / "summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS worst_paths: {len(found)} sessions, summary in {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(body())
    except CannotRun as problem:
        print(f"FAIL worst_paths: cannot run: {problem}")
        sys.exit(1)
