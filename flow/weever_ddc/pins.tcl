source flow/scripts/open.tcl
read_db $build/2_2_macros.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $micron}]
set height [expr {[$die yMax] / $micron}]

# The polygon's edges are not the placer's, so every pin is placed by
# coordinates: a row of pins starts at x, y and steps by dx, dy.
proc pin_row {names layer x y dx dy size} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}
proc bus {name high} {
    set bits {}
    for {set i $high} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# ADC
# Each pin stands on the notch's upper edge right under its partition pin,
# so the 40 um strip carries only the input buffers. The edge is read from
# the outline, the lowest corner on the right side.
set notch {}
set outline [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$outline size]} {incr i} {
    set corner [$outline get $i]
    if {[$corner getX] == [$die xMax] && ($notch eq "" || [$corner getY] / $micron < $notch)} {
        set notch [expr {[$corner getY] / $micron}]
    }
}
foreach k {0 1 2 3} {
    set inst [$block findInst u_chan$k]
    for {set i 0} {$i < 24} {incr i} {
        set box [[$inst findITerm "adc_data\[$i\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
        place_pin -pin_name "adc${k}_data\[$i\]" -layer Metal2 -location [list $x [expr {$notch + 0.5}]] -pin_size {0.30 1.00}
    }
}

# SAMPLE CLOCK
# smp_clk enters at the middle of the notch's upper edge, where the trunk
# in the strip below the partitions starts.
set middle [expr {round((850.0 + $width) / 2 / 0.48) * 0.48}]
place_pin -pin_name smp_clk -layer Metal2 -location [list $middle [expr {$notch + 0.5}]] -pin_size {0.30 1.00}

# AHB-LITE
# Left edge, beside the AHB slave, from the bottom of the leg upward.
set ahb [concat hclk hresetn hsel [bus haddr 11] [bus htrans 1] hwrite [bus hsize 2] hready \
    [bus hwdata 31] hreadyout hresp [bus hrdata 31]]
pin_row $ahb Metal3 0.5 150.0 0 4.2 {1.00 0.30}

# READOUT
# Top edge, over the packet buffer.
set readout [concat rd_clk rd_rst_n rd_ready rd_valid rd_last [bus rd_data 63]]
pin_row $readout Metal2 [expr {round(350.0 / 0.48) * 0.48}] [expr {$height - 0.5}] 3.84 0 {0.30 1.00}

# TRIGGER, TIME AND TEST
# Bottom edge of the left leg, near the station trigger and time stamp.
set bottom [concat trig_out pps smp_rst_n scan_clk scan_mode scan_en [bus scan_in 11] [bus scan_out 11]]
pin_row $bottom Metal2 [expr {round(300.0 / 0.48) * 0.48}] 0.5 3.84 0 {0.30 1.00}

write_db $build/2_3_pins.odb
