import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ["slow", "typ", "fast"]


class CannotRun(Exception):
    pass


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def pairs(values, what):
    found = {}
    for value in values or []:
        key, sep, path = value.partition("=")
        if not sep or not key or not path:
            raise CannotRun(f"cannot read {what} '{value}' as KEY=PATH")
        found[key] = path
    return found


def parser(description):
    result = argparse.ArgumentParser(description=description)
    result.add_argument("--top", required=True, help="top module of the level")
    result.add_argument("--netlist", required=True, help="the level's final netlist")
    result.add_argument("--spef", action="append", help="CORNER=FILE, the level's own parasitics")
    result.add_argument("--block", action="append", help="MODULE=NETLIST of a hardened block inside the level")
    result.add_argument("--block-spef", action="append", help="MODULE:CORNER=FILE, read at every instance of MODULE")
    result.add_argument("--sdc", action="append", required=True, help="MODE=FILE[,FILE]")
    result.add_argument("--corners", default=",".join(CORNERS))
    result.add_argument("--out", required=True, help="folder for reports and logs")
    result.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    return result


def sessions(args):
    """One (mode, corner, environment) for each session, with every file checked."""
    spef = pairs(args.spef, "--spef")
    blocks = pairs(args.block, "--block")
    block_spef = pairs(args.block_spef, "--block-spef")
    modes = pairs(args.sdc, "--sdc")
    corners = [corner for corner in args.corners.split(",") if corner]
    for corner in corners:
        if corner not in CORNERS:
            raise CannotRun(f"unknown corner {corner}")

    netlists = [args.netlist] + list(blocks.values())
    for path in netlists:
        if not Path(path).is_file():
            raise CannotRun(f"no netlist {path}")

    found = []
    for mode, files in modes.items():
        sdc = files.split(",")
        for path in sdc:
            if not Path(path).is_file():
                raise CannotRun(f"no SDC {path}")
        for corner in corners:
            if corner not in spef or not Path(spef[corner]).is_file():
                raise CannotRun(f"no SPEF of {args.top} at {corner}")
            block_files = []
            for module in blocks:
                key = f"{module}:{corner}"
                if key not in block_spef or not Path(block_spef[key]).is_file():
                    raise CannotRun(f"no SPEF of {module} at {corner}")
                block_files += [module, block_spef[key]]
            environment = dict(os.environ)
            environment.update({
                "LEVELS_TOP": args.top,
                "LEVELS_NETLISTS": tcl_list(netlists),
                "LEVELS_SPEF": spef[corner],
                "LEVELS_BLOCK_SPEF": tcl_list(block_files),
                "LEVELS_CORNER": corner,
                "LEVELS_MODE": mode,
                "LEVELS_SDC": tcl_list(sdc),
                "LEVELS_OUT": str(Path(args.out) / mode / corner),
            })
            found.append((mode, corner, environment))
    return found


def run(script, mode, corner, environment, out, timeout):
    """Runs one sta session and returns its RESULT lines as lists of words."""
    folder = Path(out) / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / (Path(script).stem + ".log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(HERE / script)]
    try:
        done = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("sta not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{mode} {corner}: sta ran over {timeout} s")
    log.write_text(done.stdout)

    # OpenSTA reports a Tcl error and still exits cleanly, so the script's own
    # last line is required.
    lines = done.stdout.splitlines()
    errors = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)]
    if done.returncode != 0 or errors or "RESULT done" not in lines:
        detail = errors[0] if errors else f"status {done.returncode}, no RESULT done"
        raise CannotRun(f"{mode} {corner}: {detail} (log: {log})")
    return [line.split()[1:] for line in lines if line.startswith("RESULT ")]


def main(name, body):
    """Runs body(args) and turns any CannotRun into a FAIL line."""
    try:
        sys.exit(body())
    except CannotRun as problem:
        print(f"FAIL {name}: cannot run: {problem}")
        sys.exit(2)
