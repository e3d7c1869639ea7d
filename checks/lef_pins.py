#!/usr/bin/env python3
"""Compares the pins of two abstract LEFs of one macro, shape by shape, and
lists every other difference between them."""
import argparse
import re
import sys


class CannotRun(Exception):
    pass


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CannotRun(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    pins = {}
    for pin, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if pin in pins:
            raise CannotRun(f"{path}: pin {pin} twice")
        pins[pin] = block
    if not pins:
        raise CannotRun(f"{path}: no pins")
    rest = re.sub(r"^\s*PIN (\S+)\s*$.*?^\s*END \1\s*$", "", body, flags=re.M | re.S)
    return name, pins, rest


def shapes(block):
    """Direction, use and every port shape of a pin, in order."""
    kept = []
    for line in block.splitlines():
        line = line.strip().rstrip(";").strip()
        if re.match(r"^(DIRECTION|USE|SHAPE|PORT|END|LAYER|RECT|POLYGON|CLASS)\b", line):
            kept.append(" ".join(line.split()))
    return kept


def antenna(block):
    return [" ".join(line.split()) for line in block.splitlines() if line.strip().startswith("ANTENNA")]


def main():
    parse = argparse.ArgumentParser(description=__doc__)
    parse.add_argument("reference")
    parse.add_argument("lef")
    args = parse.parse_args()
    first_name, first_pins, first_rest = read_lef(args.reference)
    name, pins, rest = read_lef(args.lef)
    failures = []
    notes = []
    if name != first_name:
        failures.append(f"macro {name} against {first_name}")
    for pin in sorted(set(first_pins) - set(pins)):
        failures.append(f"pin {pin} missing")
    for pin in sorted(set(pins) - set(first_pins)):
        failures.append(f"pin {pin} added")
    order = [pin for pin in first_pins if pin in pins]
    if order != [pin for pin in pins if pin in first_pins]:
        failures.append("pin order differs")
    same = 0
    for pin in order:
        if shapes(first_pins[pin]) != shapes(pins[pin]):
            failures.append(f"pin {pin}: direction, use or shapes differ")
            continue
        same += 1
        if antenna(first_pins[pin]) != antenna(pins[pin]):
            notes.append(f"pin {pin}: antenna areas {antenna(first_pins[pin])} -> {antenna(pins[pin])}")
    first_lines = [" ".join(line.split()) for line in first_rest.splitlines() if line.strip()]
    lines = [" ".join(line.split()) for line in rest.splitlines() if line.strip()]
    if first_lines != lines:
        removed = [line for line in first_lines if line not in lines]
        added = [line for line in lines if line not in first_lines]
        notes.append(f"outside the pins: {len(removed)} lines only in the reference, {len(added)} only in the new LEF")
        notes += [f"  - {line}" for line in removed[:20]]
        notes += [f"  + {line}" for line in added[:20]]
    print(f"LEF_PINS {len(order)} pins compared, {same} with equal direction, use and shapes")
    for note in notes:
        print(f"LEF_PINS other difference: {note}")
    for failure in failures:
        print(f"FAIL lef_pins: {failure}")
    if failures:
        return 1
    print("PASS lef_pins: every pin equal in name, order, direction, use and shapes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL lef_pins: {error}")
        sys.exit(1)
