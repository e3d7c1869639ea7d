source flow/scripts/open.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

read_verilog build/flow/orfs/results/ihp-sg13g2/ddc_channel/base/1_2_yosys.v
link_design ddc_channel

# SYNTHESIS BUFFERS
# ABC sizes its buffers for loads that it guesses, so they are removed and
# placement repairs the nets against the wires that it sees.
remove_buffers

# SCAN FLOPS
# The outline is sized with the scan flops in place.
source flow/scripts/scan_swap.tcl
scan_swap scan_en
read_sdc flow/sdc/ddc_channel_func.sdc

# OUTLINE
# The two ring macros stand side by side along the top edge with a channel
# of 100 um between them for the cfg_* and ring_* pins, which sets the core
# width. The height gave 52% standard-cell utilization at the RTL freeze
# (cell area over the core less the macros and their 20 um halo below and
# toward the channel), 226 rows, and stays there since the outline is
# frozen. The clock gates of release 1.1 would have added a row.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ring [[ord::get_db] findMaster RM_IHPSG13_1P_1024x32_c2_bm_bist]
set ring_width [expr {[$ring getWidth] / double($micron)}]
set ring_height [expr {[$ring getHeight] / double($micron)}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

set halo 20.0
set channel 100.0
set site_width 0.48
set row_height 3.78

set core_width [expr {ceil((2 * $ring_width + $channel) / $site_width) * $site_width}]
set keepout [expr {2 * ($ring_width + $halo) * ($ring_height + $halo)}]
set rows 226
set core_height [expr {$rows * $row_height}]
set fill [expr {$cell_area / ($core_width * $core_height - $keepout)}]
puts [format "OUTLINE cell area %.0f um2, keep-out %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $keepout $core_width $core_height [expr {100 * $fill}]]
if {$fill > 0.55} {
    error "the frozen outline leaves [format %.1f [expr {100 * $fill}]]% utilization, over 55%"
}

# The margin keeps the pins clear of the outer rows.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 along the rows).
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build/2_1_floorplan.odb
