set build $::env(HANDOFF_BUILD)
set level $::env(LEVEL)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memories [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
if {$level eq "ddc_channel"} {
    read_liberty $sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$memories.lib
} else {
    read_liberty $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$memories.lib

    # The partition's view of the mode, or else the one that the top was
    # built with
    set partition $build/ddc_channel/views/ddc_channel_$corner.lib
    if {[info exists ::env(PARTITION_LIB)]} {
        set partition $::env(PARTITION_LIB)
    }
    if {$partition ne ""} {
        read_liberty $partition
    }
}

# DESIGN
# OpenROAD reads the routed database, and plain OpenSTA the netlist.
if {[info commands ::ord::get_db] ne ""} {
    read_db $build/$level/6_final.odb
} else {
    read_verilog $build/$level/6_final.v
    link_design $level
}
read_spef $build/$level/6_final_$corner.spef
