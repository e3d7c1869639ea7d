set level $::env(LEVEL)
set build build/flow/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $build

set_thread_count 4

# LIBRARIES
# Placement is judged at the slow corner, which sets the setup figures. The
# partition's views are written once for each corner, one corner a session.
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib

if {$level eq "ddc_channel"} {
    set macros {RM_IHPSG13_1P_1024x32_c2_bm_bist}
} else {
    set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
}
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$memories.lib
}

# The top reads the partition through the abstract that its own flow writes.
if {$level eq "weever_ddc"} {
    read_liberty build/flow/ddc_channel/abstract/ddc_channel_$corner.lib
}
