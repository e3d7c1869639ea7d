# Both levels' netlists, flat, with each level's parasitics, one corner and one mode.
# The driver (sta_levels.py) passes everything through LEVELS_* variables.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(LEVELS_CORNER)

# LIBERTY
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set cell_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}

# NETLISTS
foreach netlist $::env(LEVELS_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(LEVELS_TOP)

# PARASITICS
# A hardened block's SPEF is read once for each of its instances.
read_spef $::env(LEVELS_SPEF)
foreach {module spef} $::env(LEVELS_BLOCK_SPEF) {
    set instances [get_cells -hierarchical -filter "ref_name == $module"]
    if {[llength $instances] == 0} {
        error "no instance of $module in $::env(LEVELS_TOP)"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $spef
    }
    puts "RESULT instances $module [llength $instances]"
}

# CONSTRAINTS
# The SDC sees a built tree, so every clock is propagated.
set ::clock_tree_built 1
foreach sdc $::env(LEVELS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A driver without parasitics means a missing or mismatched SPEF, so the
# figures would be optimistic. Input ports, tie cells and drivers with no
# load (the tree's dummy loads) are exempt.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
        set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
        set name [string trim $line]
        if {[llength [get_ports -quiet $name]] > 0} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} continue
        set cell [get_cells -quiet [file dirname $name]]
        if {[llength $cell] > 0 && [string match *_tie* [get_property $cell ref_name]]} continue
        lappend unannotated $name
    }
}
puts "RESULT unannotated [llength $unannotated] [lrange $unannotated 0 9]"
