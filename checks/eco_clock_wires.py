#!/usr/bin/env python3
"""Release 1.1's clock nets after the ECO: every clock net of the start DEF
whose pins the ECO left as they were must keep its wires exactly. A clock
net that gained or lost a sink, or whose driver or sink changed its cell,
place or orientation (a sink resized in place moves its pin), is listed as
changed and not judged here, since the ECO routes it again; the clock
check judges its edges."""
import argparse
import re
import sys


class CannotRun(Exception):
    pass


def statements(text, path, section):
    """The statements of a DEF section, each stripped and starting with a
    dash, or CannotRun where the section is missing or holds other text."""
    match = re.search(rf"^{section} (\d+) ;\s*$(.*?)^END {section}\s*$", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path}: no {section} section")
    found = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- ") or len(statement.split()) < 2:
            raise CannotRun(f"{path}: unexpected text in {section}: {statement[:80]}")
        found.append(statement)
    return found


def components(text, path):
    """Instance name -> its statement's words after the name (cell, status,
    place and orientation), from the COMPONENTS section."""
    cells = {}
    for statement in statements(text, path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            raise CannotRun(f"{path}: unexpected text in COMPONENTS: {statement[:80]}")
        cells[words[1]] = tuple(words[2:])
    return cells


def clock_nets(path):
    """Net name -> (connections with each instance's cell and place, routing)
    for every net with USE CLOCK."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    cells = components(text, path)
    nets = {}
    for statement in statements(text, path, "NETS"):
        words = statement.split()
        name = words[1]
        if "+ USE CLOCK" not in " ".join(words):
            continue
        head, _, routing = statement.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        for instance, _ in pins:
            if instance != "PIN" and instance not in cells:
                raise CannotRun(f"{path}: net {name} names {instance}, which COMPONENTS lacks")
        connections = tuple(sorted((instance, pin, cells.get(instance, ())) for instance, pin in pins))
        routing = " ".join(routing.split())
        nets[name] = (connections, routing)
    if not nets:
        raise CannotRun(f"{path}: no clock nets")
    return nets


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release 1.1's final DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    args = parser.parse_args()
    start = clock_nets(args.start)
    final = clock_nets(args.final)
    kept = changed = 0
    rerouted = []
    for name, (connections, routing) in sorted(start.items()):
        if name not in final or final[name][0] != connections:
            changed += 1
            continue
        if not routing:
            raise CannotRun(f"{args.start}: clock net {name} has no wires")
        if final[name][1] != routing:
            rerouted.append(name)
        else:
            kept += 1
    figure = f"{len(start)} clock nets of the start, {kept} kept with their wires, {changed} with changed sinks"
    if rerouted:
        print(f"FAIL eco_clock_wires: {figure}, {len(rerouted)} rerouted: {' '.join(rerouted[:20])}")
        return 1
    print(f"PASS eco_clock_wires: {figure}, none rerouted")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(body())
    except CannotRun as error:
        print(f"FAIL eco_clock_wires: cannot run: {error}")
        sys.exit(1)
