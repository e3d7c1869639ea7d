#!/usr/bin/env python3
import re
from pathlib import Path

import sta_levels

# Limits of the specification (ns), by mode and clock: the latest sink at the
# top and in a partition, the spread within a partition and within the clock,
# and for shift the distance of every sink from the mean.
LIMITS = {
    ("func", "smp_clk"): {"top": 3.0, "partition": 5.0, "partition_skew": 0.6, "skew": 0.8},
    ("func", "hclk"): {"top": 2.7, "skew": 0.5},
    ("func", "rd_clk"): {"top": 2.7, "skew": 0.5},
    ("shift", "scan_clk"): {"window": 0.8},
}


def judge(mode, corner, clock, groups, alone, problems):
    limits = LIMITS.get((mode, clock))
    if limits is None:
        return
    every = groups["all"]
    where = f"{mode} {corner} {clock}"

    def over(what, value, limit, pin):
        if value > limit:
            problems.append(f"{where} {what} {value:.3f} ns > {limit} ({pin})")

    if "window" in limits:
        over("late of mean", every["max"] - every["mean"], limits["window"], every["last"])
        over("early of mean", every["mean"] - every["min"], limits["window"], every["first"])
        return
    over("skew", every["max"] - every["min"], limits["skew"], every["last"])
    for group, figures in groups.items():
        if group == "all":
            continue
        if group == "top" and not alone:
            over("top insertion", figures["max"], limits["top"], figures["last"])
        elif "partition" in limits:
            over(f"{group} insertion", figures["max"], limits["partition"], figures["last"])
            over(f"{group} skew", figures["max"] - figures["min"], limits["partition_skew"], figures["last"])
        else:
            over(f"{group} insertion", figures["max"], limits["top"], figures["last"])


def slew_limit(files):
    """The tightest max transition that the SDC files set on the design or on clock paths, or None."""
    limits = []
    for path in files:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+(.+)", line)
            if found and (found.group(1) or "current_design" in found.group(3)):
                limits.append(float(found.group(2)))
    return min(limits) if limits else None


def body():
    parse = sta_levels.parser("Clock insertion and skew per clock, mode and corner, flat across both levels.")
    parse.add_argument("--partition", default="ddc_channel",
                       help="module of the partition; run on it alone, every sink is a partition sink")
    args = parse.parse_args()
    alone = args.top == args.partition

    problems = []
    print(f"{'mode':6} {'corner':6} {'clock':9} {'group':12} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}")
    modes = sta_levels.pairs(args.sdc, "--sdc")
    slews = []
    clock_slews = []
    for mode, corner, environment in sta_levels.sessions(args):
        limit = slew_limit(modes[mode].split(","))
        if limit is not None:
            environment["CLOCK_SLEW_LIMIT"] = str(limit)
        results = sta_levels.run("clock_tree.tcl", mode, corner, environment, args.out, args.timeout)
        clocks = {}
        slew = None
        for words in results:
            if words[0] == "sinks":
                clock, group = words[1], words[2]
                if alone and group == "top":
                    group = args.partition
                low, high, mean = (float(value) for value in words[4:7])
                clocks.setdefault(clock, {})[group] = {"count": int(words[3]), "min": low, "max": high,
                                                       "mean": mean, "first": words[7], "last": words[8]}
            elif words[0] == "unannotated" and int(words[1]) > 0:
                problems.append(f"{mode} {corner}: {words[1]} drivers without parasitics ({' '.join(words[2:])})")
            elif words[0] == "unclocked" and int(words[1]) > 0:
                print(f"{mode} {corner}: {words[1]} of {words[2]} clock pins see no clock")
            elif words[0] == "slew":
                slew = words
            elif words[0] == "clock_slew":
                clock_slews.append(f"{mode:6} {corner:6} {words[1]:9} {float(words[2]):7.3f}  {words[3]}")
        if not clocks:
            raise sta_levels.CannotRun(f"{mode} {corner}: no clock reaches a sink")
        if slew is None:
            raise sta_levels.CannotRun(f"{mode} {corner}: no clock-path slew reported")
        worst, pin, count, over = float(slew[1]), slew[2], int(slew[3]), int(slew[4])
        slews.append(f"{mode:6} {corner:6} {count:7d} {worst:7.3f} {'none' if limit is None else limit:>6} {over:5d}  {pin}")
        if limit is not None and over:
            problems.append(f"{mode} {corner} clock-path slew {worst:.3f} ns > {limit} at {over} pins ({pin})")
        for clock in sorted(clocks):
            for group in sorted(clocks[clock], key=lambda name: (name != "all", name)):
                figures = clocks[clock][group]
                print(f"{mode:6} {corner:6} {clock:9} {group:12} {figures['count']:6d} {figures['min']:7.3f} "
                      f"{figures['max']:7.3f} {figures['mean']:7.3f} {figures['max'] - figures['min']:7.3f}")
            judge(mode, corner, clock, clocks[clock], alone, problems)

    print(f"\n{'mode':6} {'corner':6} {'pins':>7} {'slew':>7} {'limit':>6} {'over':>5}  worst clock pin")
    for line in slews:
        print(line)
    print(f"\n{'mode':6} {'corner':6} {'clock':9} {'slew':>7}  worst pin of the clock")
    for line in clock_slews:
        print(line)
    if problems:
        print(f"FAIL clock_tree: {len(problems)} limits missed: " + "; ".join(problems[:12]))
        return 1
    print("PASS clock_tree: insertion, skew, the shift window and clock-path slew within their limits")
    return 0


if __name__ == "__main__":
    sta_levels.main("clock_tree", body)
