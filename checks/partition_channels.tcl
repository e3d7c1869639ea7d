set limit_um 40.0

proc fail {message} {
    puts "FAIL partition_channels: $message"
    exit 1
}

if {![info exists ::env(CHANNELS_DB)] || ![file readable $::env(CHANNELS_DB)]} {
    fail "set CHANNELS_DB to the top's placed or final database"
}
set partition ddc_channel
if {[info exists ::env(CHANNELS_PARTITION)]} {
    set partition $::env(CHANNELS_PARTITION)
}
read_db $::env(CHANNELS_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# PARTITIONS
# Left to right along the row
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $boxes] < 2} {
    fail "[llength $boxes] instances of $partition in $::env(CHANNELS_DB)"
}
set boxes [lsort -integer -index 0 $boxes]

# CHANNELS
# Neighbours must face each other across the channel, not merely lie in order.
set widest 0.0
set problems {}
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lassign $left - left_bottom left_right left_top left_name
    lassign $right right_left right_bottom - right_top right_name
    set width [expr {($right_left - $left_right) / $micron}]
    set facing [expr {(min($left_top, $right_top) - max($left_bottom, $right_bottom)) / $micron}]
    puts [format "%-10s %-10s channel %8.2f um, facing over %8.2f um" $left_name $right_name $width $facing]
    set widest [expr {max($widest, $width)}]
    if {$facing <= 0.0} {
        lappend problems "$left_name and $right_name do not face each other"
    } elseif {$width > $limit_um} {
        lappend problems [format "%s to %s is %.2f um" $left_name $right_name $width]
    } elseif {$width < 0.0} {
        lappend problems "$left_name and $right_name overlap"
    }
}

if {[llength $problems] > 0} {
    fail [format "limit %.1f um: %s" $limit_um [join $problems "; "]]
}
puts [format "PASS partition_channels: widest channel %.2f um of %.1f um between %d partitions" $widest $limit_um [llength $boxes]]
