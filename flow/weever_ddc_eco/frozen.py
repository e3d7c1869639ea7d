#!/usr/bin/env python3
"""Writes the exceptions of the ECO's [frozen] table into its sign-off
configuration: the cells that the edit stage removed and the new flops, by the names
that sign-off prints."""
import argparse
import re
import sys

BEGIN = "# BEGIN EXCEPTIONS written by python3 flow/weever_ddc_eco/frozen.py, do not edit"
END = "# END EXCEPTIONS"


def main():
    parse = argparse.ArgumentParser(description=__doc__)
    parse.add_argument("--removed", required=True, help="removed_cells.txt of the edit stage")
    parse.add_argument("--cones", required=True, help="cones.tcl, the edit script whose new flops are listed")
    parse.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    parse.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parse.parse_args()

    removed = []
    for line in open(args.removed):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"FAIL frozen_except: {args.removed}: unparsed line: {line.strip()}")
        # Sign-off's frozen check leaves diodes out, like fill.
        if words[1].startswith("sg13g2_antenna"):
            continue
        removed.append(words[0].replace("\\", ""))
    flops = []
    for line in open(args.cones):
        if line.startswith("eco_flop "):
            match = re.match(r"eco_flop \{[^}]*\} \{([^}]*)\} ", line)
            if not match:
                sys.exit(f"FAIL frozen_except: {args.cones}: unparsed line: {line.strip()}")
            flops.append(match.group(1).replace("\\", ""))
    if not removed or not flops:
        sys.exit("FAIL frozen_except: no removed cells or no new flops")

    names = sorted(flops) + sorted(removed)
    block = [BEGIN, "except = ["]
    block += [f'    "{name}",' for name in names]
    block += ["]", END]
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"FAIL frozen_except: {args.config} has no exception block")
    new_text = pattern.sub(lambda match: "\n".join(block), text)
    if args.check:
        if new_text != text:
            sys.exit(f"FAIL frozen_except: {args.config} does not list the cells of this edit; run flow/weever_ddc_eco/frozen.py")
        print(f"PASS frozen_except: {len(flops)} new flops and {len(removed)} removed cells listed")
        return
    open(args.config, "w").write(new_text)
    print(f"frozen_except: {len(flops)} new flops and {len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    main()
