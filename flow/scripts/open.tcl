set level $::env(LEVEL)
set build build/flow/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $build
set channel_views build/flow/ddc_channel/views
if {[info exists ::env(CHANNEL_VIEWS)]} {
    set channel_views $::env(CHANNEL_VIEWS)
}

set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# LIBRARIES
# Placement is judged at the slow corner, which sets the setup figures. The
# partition's views are written once for each corner, one corner a session.
# From the clock tree on, slow and fast are loaded together for repair.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {![info exists corners]} {
    set corners [list $corner]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

if {$level eq "ddc_channel"} {
    set macros {RM_IHPSG13_1P_1024x32_c2_bm_bist}
} else {
    set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
}

foreach view $corners {
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
    set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view]
    set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach macro $macros {
        lappend libraries $sram/lib/${macro}_$memories.lib
    }

    # The top reads the partition through the views that its own flow writes.
    if {$level eq "weever_ddc"} {
        lappend libraries $channel_views/ddc_channel_$view.lib
    }

    foreach library $libraries {
        if {[llength $corners] > 1} {
            read_liberty -corner $view $library
        } else {
            read_liberty $library
        }
    }
}

# SCAN-ONLY DELAY LINES
# The top's hclk and rd_clk lines of delay cells, which only scan shift
# uses. Each stage that repairs holds the cells, or the nets on them.
proc scan_delay_cells {} {
    set cells [get_cells -quiet {u_hclk_scan_delay.* u_rd_clk_scan_delay.*}]
    if {$::level eq "weever_ddc" && [llength $cells] == 0} {
        error "no cells of the scan-only delay lines"
    }
    return $cells
}

proc scan_delay_nets {{filter "direction != internal"}} {
    set cells [scan_delay_cells]
    if {[llength $cells] == 0} {
        return {}
    }
    return [get_nets -of_objects [get_pins -of_objects $cells -filter $filter]]
}
