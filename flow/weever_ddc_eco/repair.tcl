set corners {slow fast}
source flow/scripts/open.tcl
set build build/flow/weever_ddc_eco
set mode $::env(ECO_MODE)
set input $::env(ECO_IN)
set output $::env(ECO_OUT)
set stage [file rootname [file tail $output]]
read_db $input
source flow/scripts/parasitics.tcl
source flow/scripts/clock_macros.tcl
source flow/scripts/reports.tcl
source flow/weever_ddc_eco/common.tcl
read_release_cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc flow/sdc/weever_ddc_$mode.sdc
extract_corners ${stage}_before
timing_reports ${stage}_before

remove_fillers
set cells [cell_state]
set nets [net_state]
global_route -start_incremental
set endpoints [touched_endpoints]
puts "ECO [llength $endpoints] register and macro inputs on touched nets in $mode"

# SLOW EDGES
# A touched net within 15% of a pin's own slew limit gets a strong driver.
set file [open $build/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
strengthen_slow_nets $touched 0.15

# HOLD
# Each touched endpoint within 0.05 ns of a hold miss, with setup to spare,
# gets a delay cell at its pin, in up to three rounds. The same margin as
# release 1.1's hold ECO left its endpoints at +0.06 ns or more at sign-off.
set mended 0
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach pin $endpoints {
        if {[get_property $pin slack_min] < 0.05 && [get_property $pin slack_max] > 1.5} {
            lappend short $pin
        }
    }
    if {![llength $short]} break
    foreach pin $short {
        puts "ECO hold mend at [get_full_name $pin]: [format %.3f [get_property $pin slack_min]] ns"
        set location [lmap value [pin_center [sta::sta_to_db_pin $pin]] {expr {$value / double($micron)}}]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
            -buffer_name hold_mend -net_name hold_mend_net
        incr mended
    }
    set endpoints [touched_endpoints]
}
puts "ECO $mended delay cells put at touched endpoints"

# SETUP
# The edit stage repairs setup with 1.5 ns in hand, so a touched endpoint
# should meet setup here. One that misses is repaired on the touched nets
# alone, and one that still misses stops the pass.
set late 0
foreach pin $endpoints {
    if {[get_property $pin slack_max] < 0} {
        incr late
    }
}
if {$late} {
    set touched_names [dict create]
    foreach name $touched {
        dict set touched_names $name 1
    }
    set held [hold_untouched $touched_names]
    repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal
    release_held $held
    set undone [undo_wide_resizes $cells]
    puts "ECO $late touched endpoints short of setup repaired; [llength $undone] release 1.1 resizes undone"
}
set late {}
foreach pin $endpoints {
    if {[get_property $pin slack_max] < 0} {
        lappend late "[get_full_name $pin] [format %.3f [get_property $pin slack_max]]"
    }
}
if {[llength $late]} {
    error "touched endpoints miss setup in $mode: [join $late {, }]"
}

legalise_and_route $cells $nets $stage
set violations [repair_antenna_rounds $stage]
puts "FIGURE $stage antenna_nets $violations"

# The nets of this pass join the touched list for the next one.
set file [open $build/touched_nets.txt a]
foreach net [changed_nets $nets] {
    puts $file [$net getName]
}
close $file

# SWEPT DIODES
# After the last antenna repair, the diodes that the edit stage took off
# the removed nets give their places to fill.
if {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)} {
    set file [open $build/swept_diodes.txt]
    set names [split [string trim [read $file]] "\n"]
    close $file
    set filled 0
    foreach name $names {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "swept diode $name is not in the database"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                error "swept diode $name is connected again"
            }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set width [[$inst getMaster] getWidth]
        odb::dbInst_destroy $inst
        set part 0
        foreach master {sg13g2_fill_2 sg13g2_fill_1} {
            set fill_master [[ord::get_db] findMaster $master]
            while {$width >= [$fill_master getWidth]} {
                set fill [odb::dbInst_create $block $fill_master "eco_fill_${name}_$part"]
                $fill setOrient $orient
                $fill setLocation $x $y
                $fill setPlacementStatus PLACED
                set x [expr {$x + [$fill_master getWidth]}]
                set width [expr {$width - [$fill_master getWidth]}]
                incr part
            }
        }
        incr filled
    }
    puts "ECO $filled swept diodes replaced by fill"
}

global_connect
write_db $output
extract_corners $stage
timing_reports $stage
