#!/usr/bin/env python3
import sys

import sta_levels


def body():
    args = sta_levels.parser("Setup and hold across both levels, flat, per mode and corner.").parse_args()
    rows = []
    problems = []
    for mode, corner, environment in sta_levels.sessions(args):
        results = sta_levels.run("flat_timing.tcl", mode, corner, environment, args.out, args.timeout)
        slack = {}
        for words in results:
            if words[0] == "slack":
                slack[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "unannotated" and int(words[1]) > 0:
                problems.append(f"{mode} {corner}: {words[1]} drivers without parasitics ({' '.join(words[2:])})")
            elif words[0] == "instances":
                print(f"{mode} {corner}: {words[2]} instances of {words[1]}")
        if set(slack) != {"max", "min"}:
            raise sta_levels.CannotRun(f"{mode} {corner}: no slack figures")
        rows.append((mode, corner, *slack["max"], *slack["min"]))

    # TABLE
    print(f"{'mode':8} {'corner':6} {'setup_wns':>10} {'setup_tns':>11} {'hold_wns':>10} {'hold_tns':>11}")
    for mode, corner, setup, setup_total, hold, hold_total in rows:
        print(f"{mode:8} {corner:6} {setup:10.3f} {setup_total:11.3f} {hold:10.3f} {hold_total:11.3f}")
        if setup < 0.0:
            problems.append(f"setup {mode} {corner} {setup:.3f} ns")
        if hold < 0.0:
            problems.append(f"hold {mode} {corner} {hold:.3f} ns")

    setup_worst = min(row[2] for row in rows)
    hold_worst = min(row[4] for row in rows)
    figure = f"worst setup {setup_worst:.3f} ns, worst hold {hold_worst:.3f} ns over {len(rows)} sessions"
    if problems:
        print(f"FAIL flat_timing: {figure}: " + "; ".join(problems))
        return 1
    print(f"PASS flat_timing: {figure}")
    return 0


if __name__ == "__main__":
    sta_levels.main("flat_timing", body)
