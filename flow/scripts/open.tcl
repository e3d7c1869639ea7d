set level $::env(LEVEL)
set build build/flow/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $build

set_thread_count 4

# LIBRARIES
# Placement is judged at the slow corner, which sets the setup figures.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

if {$level eq "ddc_channel"} {
    set macros {RM_IHPSG13_1P_1024x32_c2_bm_bist}
} else {
    set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist}
}
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# The top reads the partition through the abstract that its own flow writes.
if {$level eq "weever_ddc"} {
    read_liberty build/flow/ddc_channel/abstract/ddc_channel_slow.lib
}
