#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

HERE = Path(__file__).resolve().parent

# The kit's recommended rule TM2.bR, measured as its deck does: lines wider
# than 5 um keep 5 um from any TopMetal2 where they run side by side for
# over 50 um. The kit's DRC run leaves recommended rules out.
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def fail(message, status=1):
    print(f"FAIL topmetal2_spacing: {message}")
    sys.exit(status)


# The regions read the layout lazily, so it must outlive them.
layouts = []


def from_gds(path):
    layout = kdb.Layout()
    layouts.append(layout)
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells", 2)
    top = layout.top_cell()
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    inductor = kdb.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    return metal, inductor, layout.dbu


def from_odb(path):
    environment = dict(os.environ, TM2_DB=str(path))
    command = ["openroad", "-exit", "-no_init", "-no_splash", str(HERE / "topmetal2_shapes.tcl")]
    try:
        done = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=1800)
    except (FileNotFoundError, subprocess.TimeoutExpired) as problem:
        fail(f"openroad: {problem}", 2)
    lines = done.stdout.splitlines()
    if done.returncode != 0 or "END" not in lines:
        fail(f"openroad could not list the shapes of {path}: {' '.join(lines[-1:])}", 2)
    units = next((int(line.split()[1]) for line in lines if line.startswith("UNITS ")), None)
    if units is None:
        fail("no database units in the shape listing", 2)
    metal = kdb.Region()
    for line in lines:
        if line.startswith("SHAPE "):
            left, bottom, right, top = (int(value) for value in line.split()[1:])
            metal.insert(kdb.Box(left, bottom, right, top))
    return metal, kdb.Region(), 1.0 / units


def main():
    if len(sys.argv) != 2:
        fail("give one GDS or OpenROAD database", 2)
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"no file {path}", 2)
    metal, inductor, dbu = from_odb(path) if path.suffix == ".odb" else from_gds(path)
    metal.merge()

    def units(microns):
        return int(round(microns / dbu))

    # WIDE LINES
    half = units(WIDTH_UM / 2)
    wide = (metal - inductor).sized(-half).sized(half)

    # SPACING
    # Without shielding: a wide part shares its edges with its own line, and
    # with shielding those edges hide every neighbour.
    pairs = metal.separation_check(wide, units(SPACE_UM), False, kdb.Metrics.Euclidian, None,
                                   units(RUN_UM) + 1, None, False)
    print(f"{path}: {metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDTH_UM} um")
    for pair in list(pairs.each())[:20]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um apart near ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})"
              f" to ({box.right * dbu:.1f}, {box.top * dbu:.1f})")
    if metal.is_empty():
        fail(f"no TopMetal2 in {path}", 2)
    if pairs.count() > 0:
        fail(f"{pairs.count()} places under {SPACE_UM} um beside a line wider than {WIDTH_UM} um over {RUN_UM} um")
    print(f"PASS topmetal2_spacing: no wide TopMetal2 line closer than {SPACE_UM} um over {RUN_UM} um "
          f"({wide.count()} wide parts)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
