set limit_pct 8.0

# Hold buffers are the instances that repair_timing -hold creates, which it
# names hold<N>. HOLD_PATTERN adds globs for buffers that a flow's own ECO
# inserts under another name.
set patterns {hold[0-9]*}
if {[info exists ::env(HOLD_PATTERN)]} {
    lappend patterns {*}$::env(HOLD_PATTERN)
}

proc fail {message} {
    puts "FAIL hold_buffer_area: $message"
    exit 1
}

proc hold_buffer {name} {
    foreach pattern $::patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

if {![info exists ::env(HOLD_LEVELS)] || [llength $::env(HOLD_LEVELS)] == 0} {
    fail "set HOLD_LEVELS to level=database pairs, such as \"ddc_channel=6_final.odb weever_ddc=6_final.odb\""
}

# LEVELS
set rows {}
set worst_pct 0.0
foreach pair $::env(HOLD_LEVELS) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> level path]} {
        fail "cannot read '$pair' as level=database"
    }
    if {![file readable $path]} {
        fail "$level: no database at $path"
    }

    # Each level in a database of its own
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "$level: cannot read $path: $message"
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set um2 [expr {double($dbu) * $dbu}]

    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set name [$master getName]

        # Standard cells without fill, decap and taps
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
        if {[string match *fill* $name] || [string match *decap* $name]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
        set cell_area [expr {$cell_area + $area}]

        if {[hold_buffer [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
            dict incr masters $name
        }
    }
    if {$cell_area <= 0.0} {
        fail "$level: no standard cells in $path"
    }

    set share [expr {100.0 * $hold_area / $cell_area}]
    set worst_pct [expr {max($worst_pct, $share)}]
    lappend rows [list $level $cell_area $hold_count $hold_area $share $path $masters]
}

# TABLE
puts [format "%-12s %14s %8s %12s %8s %8s" level cells_um2 hold hold_um2 share_% limit_%]
set over {}
foreach row $rows {
    lassign $row level cell_area hold_count hold_area share path
    puts [format "%-12s %14.1f %8d %12.1f %8.2f %8.1f  %s" $level $cell_area $hold_count $hold_area $share $limit_pct $path]
    if {$share >= $limit_pct} {
        lappend over $level
    }
}
foreach row $rows {
    dict for {name count} [lindex $row 6] {
        puts [format "  %-12s %-24s %6d" [lindex $row 0] $name $count]
    }
}
puts "hold buffers by name: $patterns"

if {[llength $over] > 0} {
    fail [format "hold buffers at or over %.1f%% of standard-cell area in %s (worst %.2f%%)" $limit_pct [join $over ", "] $worst_pct]
}
puts [format "PASS hold_buffer_area: worst level %.2f%% of standard-cell area, limit %.1f%%" $worst_pct $limit_pct]
