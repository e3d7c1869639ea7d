source flow/scripts/open.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set ring_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_1024x32_c2_bm_bist] getWidth] / double($micron)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]

# CLOCK
# The top's trunk reaches the clock pin at the middle of the bottom edge.
set middle [expr {round($die_width / 2 / 0.48) * 0.48}]
place_pin -pin_name smp_clk -layer Metal2 -location [list $middle 0] -pin_size {0.30 1.00} -force_to_die_boundary

# BOTTOM EDGE
# The ADC pairs enter to the left of the clock, under the filter, and the
# reset, trigger and scan pins to its right.
set_io_pin_constraint -region bottom:[expr {$middle - 300}]-[expr {$middle - 20}] -pin_names [get_ports adc_data*] -group -order
set_io_pin_constraint -region bottom:[expr {$middle + 20}]-[expr {$middle + 200}] \
    -pin_names [get_ports {smp_rst_n trig_hit trig_blank scan_en scan_in* scan_out*}]

# TOP EDGE
# Configuration and ring pins stand in the channel between the ring macros.
set channel_left [expr {$core_left + $ring_width}]
set channel_right [expr {$die_width - $core_left - $ring_width}]
set_io_pin_constraint -region top:$channel_left-$channel_right \
    -pin_names [get_ports {cfg_* ring_*}]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96 \
    -exclude left:* -exclude right:*

write_db $build/2_2_pins.odb
