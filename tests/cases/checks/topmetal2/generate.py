import sys

import klayout.db as kdb

# Two TopMetal2 straps 10 um wide run side by side for 100 um, 4 um apart.
# A third, 5 um wide, stands 3 um from a 5 um line, which the rule allows.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
metal = layout.layer(134, 0)
for left, bottom, right, height in [(0, 0, 10, 100), (14, 0, 24, 100), (100, 0, 105, 100), (108, 0, 113, 100)]:
    top.shapes(metal).insert(kdb.DBox(left, bottom, right, bottom + height))
layout.write(sys.argv[1])
