source flow/scripts/open.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $channel_views/ddc_channel.lef

read_verilog build/flow/orfs/results/ihp-sg13g2/weever_ddc/base/1_2_yosys.v
link_design weever_ddc
read_sdc flow/sdc/weever_ddc_func.sdc

# SYNTHESIS BUFFERS
# The scan-only clock delay is a line of delay cells, which are buffers by
# function, so they are kept out of the removal. The mark goes again after
# it, because global_connect passes over a cell so marked.
set scan_delay [scan_delay_cells]
set_dont_touch $scan_delay
remove_buffers
unset_dont_touch $scan_delay

# SCAN FLOPS
source flow/scripts/scan_swap.tcl
scan_swap scan_en

# OUTLINE
# An L around the ADC, which fills the notch at the lower right. The four
# partitions stand in a row above the notch, 40 um apart and 40 um from the
# leg, with a 40 um strip of top rows below them and a 60 um strip above.
# The left leg is 850 um wide and as tall as the partitions and strips,
# which leaves it room for the two packet buffer macros stacked under the
# readout pins and for the top's own logic at about 40% utilization.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set channel [[ord::get_db] findMaster ddc_channel]
set channel_width [expr {[$channel getWidth] / double($micron)}]
set channel_height [expr {[$channel getHeight] / double($micron)}]

set leg 850.0
set gap 40.0
set strip_below 40.0
set strip_above 60.0
set margin_x 4.8
set margin_y 7.56

set width [expr {$leg + $gap + 4 * $channel_width + 3 * $gap + 20.0 + $margin_x}]
set notch [expr {ceil((1400.0 - $strip_below - $channel_height - $strip_above) / 3.78) * 3.78}]
set height [expr {$notch + $strip_below + $channel_height + $strip_above}]
puts [format "OUTLINE %.2f x %.2f um, notch %.2f x %.2f um" $width $height [expr {$width - $leg}] $notch]

set die [list 0 0  $leg 0  $leg $notch  $width $notch  $width $height  0 $height]
set core [list $margin_x $margin_y \
    [expr {$leg - $margin_x}] $margin_y \
    [expr {$leg - $margin_x}] [expr {$notch + $margin_y}] \
    [expr {$width - $margin_x}] [expr {$notch + $margin_y}] \
    [expr {$width - $margin_x}] [expr {$height - $margin_y}] \
    $margin_x [expr {$height - $margin_y}]]
initialize_floorplan -site CoreSite -die_area $die -core_area $core

# TRACKS
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build/2_1_floorplan.odb
