#!/usr/bin/env python3
import re
import subprocess
from pathlib import Path

import sta_levels


def hold_buffer_table(databases, patterns, out):
    """The hold-buffer area table of hold_buffer_area.tcl, whatever its verdict."""
    environment = dict(sta_levels.os.environ, HOLD_LEVELS=" ".join(databases), HOLD_PATTERN=" ".join(patterns))
    command = ["openroad", "-exit", "-no_init", "-no_splash", str(sta_levels.HERE / "hold_buffer_area.tcl")]
    try:
        done = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=1800)
    except (FileNotFoundError, subprocess.TimeoutExpired) as problem:
        raise sta_levels.CannotRun(f"hold-buffer area: {problem}")
    (Path(out) / "hold_buffer_area.log").write_text(done.stdout)
    lines = done.stdout.splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("level ")), None)
    if start is None or not any(re.match(r"^(PASS|FAIL) hold_buffer_area", line) for line in lines):
        raise sta_levels.CannotRun(f"hold-buffer area gave no table (log: {out}/hold_buffer_area.log)")
    return [line for line in lines[start:] if not line.startswith("FAIL ")]


def body():
    parse = sta_levels.parser("Hold reports per mode and corner for the hand-off, with each level's hold-buffer area.")
    parse.add_argument("--odb", action="append", default=[], help="LEVEL=DATABASE for the hold-buffer area")
    parse.add_argument("--pattern", action="append", default=[],
                       help="glob for hold cells that the flow names otherwise than hold<N>")
    args = parse.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    rows = []
    for mode, corner, environment in sta_levels.sessions(args):
        results = sta_levels.run("hold_report.tcl", mode, corner, environment, args.out, args.timeout)
        hold = [words for words in results if words[0] == "hold"]
        if len(hold) != 1 or not Path(hold[0][3]).is_file():
            raise sta_levels.CannotRun(f"{mode} {corner}: no hold report")
        rows.append((mode, corner, float(hold[0][1]), float(hold[0][2]), hold[0][3]))

    # SUMMARY
    lines = [f"Hold of {args.top} per mode and corner (ns)", ""]
    lines.append(f"{'mode':8} {'corner':6} {'wns':>9} {'tns':>11}  report")
    for mode, corner, wns, tns, report in rows:
        lines.append(f"{mode:8} {corner:6} {wns:9.3f} {tns:11.3f}  {report}")
    if args.odb:
        lines += ["", "Hold buffers against standard-cell area", ""]
        lines += hold_buffer_table(args.odb, args.pattern, args.out)
    summary = Path(args.out) / "hold_summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS hold_report: {len(rows)} reports written, summary in {summary}")
    return 0


if __name__ == "__main__":
    sta_levels.main("hold_report", body)
