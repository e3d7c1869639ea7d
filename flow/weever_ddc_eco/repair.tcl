set corners {slow typ fast}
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
set checkpoint_stage $stage

set ::clock_tree_built 1
read_sdc flow/sdc/weever_ddc_$mode.sdc
set file [open $build/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
set pass_nets [net_state]

# ROUNDS
# Each round times every endpoint of the top in this mode at the slow,
# typical and fast corners on parasitics extracted as sign-off extracts
# them, mends what misses with new cells in free sites beside the endpoint,
# and routes the changed nets again. The pass ends when the extraction
# after a round finds every endpoint meeting setup and hold, and stops with
# an error when the third round still leaves one short.
set hold_margin 0.05
extract_corners ${stage}_before
timing_reports ${stage}_before
set endpoints [all_endpoints]
puts "ECO [llength $endpoints] register, macro and partition inputs judged in $mode"
for {set round 0} {1} {incr round} {
    set name [expr {$round ? "${stage}_round$round" : $stage}]
    remove_fillers
    set cells [cell_state]
    set nets [net_state]
    global_route -start_incremental

    # SLOW EDGES
    # A touched net within 15% of a pin's own slew limit gets a strong
    # driver.
    if {$round == 0} {
        strengthen_slow_nets $touched 0.15
        checkpoint strengthened
    }

    # HOLD
    # Each endpoint within 0.05 ns of a hold miss, with setup to spare,
    # gets a delay cell at its pin, in up to three steps. The same margin as
    # release 1.1's hold ECO left its endpoints at +0.06 ns or more at
    # sign-off. An endpoint that misses hold without the setup to take a
    # delay cell stops the pass.
    set mended 0
    for {set step 0} {$step < 3} {incr step} {
        set short {}
        set stuck {}
        foreach pin $endpoints {
            set hold [get_property $pin slack_min]
            if {$hold >= $hold_margin} continue
            if {[get_property $pin slack_max] > 1.5} {
                lappend short $pin
            } elseif {$hold < 0} {
                lappend stuck [format "%s hold %.3f setup %.3f" [get_full_name $pin] $hold [get_property $pin slack_max]]
            }
        }
        if {[llength $stuck]} {
            error "endpoints miss hold in $mode with no setup to spare for a delay cell: [join $stuck {, }]"
        }
        if {![llength $short]} break
        foreach pin $short {
            puts "ECO hold mend at [get_full_name $pin]: [format %.3f [get_property $pin slack_min]] ns"
            set location [lmap value [pin_center [sta::sta_to_db_pin $pin]] {expr {$value / double($micron)}}]
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
                -buffer_name hold_mend -net_name hold_mend_net
            incr mended
        }
        set endpoints [all_endpoints]
    }
    puts "ECO round $round: $mended delay cells put at endpoints"
    checkpoint hold

    # SETUP
    # The edit stage repairs setup with 1.5 ns in hand, so every endpoint
    # should meet setup here. Where one misses, the touched nets alone are
    # repaired, and one that still misses stops the pass.
    set late [short_endpoints $endpoints slack_max 0]
    if {[llength $late]} {
        set touched_names [dict create]
        foreach net_name $touched {
            dict set touched_names $net_name 1
        }
        set held [hold_untouched $touched_names]
        repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal
        release_held $held
        set undone [undo_wide_resizes $cells]
        puts "ECO [llength $late] endpoints short of setup repaired on the touched nets; [llength $undone] release 1.1 resizes undone"
        set endpoints [all_endpoints]
    }
    set late [short_endpoints $endpoints slack_max 0]
    if {[llength $late]} {
        error "endpoints miss setup in $mode: [join $late {, }]"
    }
    checkpoint setup

    legalise_and_route $cells $nets $name
    set violations [repair_antenna_rounds $name]
    puts "FIGURE $name antenna_nets $violations"

    # JUDGEMENT ON THE NEW WIRES
    extract_corners $stage
    set endpoints [all_endpoints]
    set misses [concat [lmap item [short_endpoints $endpoints slack_min 0] {string cat "hold " $item}] \
        [lmap item [short_endpoints $endpoints slack_max 0] {string cat "setup " $item}]]
    dict for {scene slacks} [worst_slacks] {
        lassign $slacks setup hold
        puts [format "ECO round %d %s %s worst setup %.3f hold %.3f" $round $mode $scene $setup $hold]
        if {$setup < 0 || $hold < 0} {
            lappend misses [format "%s worst setup %.3f hold %.3f" $scene $setup $hold]
        }
    }
    if {![llength $misses]} break
    if {$round == 2} {
        error "after three rounds endpoints still miss in $mode: [join $misses {, }]"
    }
    puts "ECO round $round left [llength $misses] misses: [join [lrange $misses 0 19] {, }]"
}

# The nets of this pass join the touched list for the next one.
set file [open $build/touched_nets.txt a]
foreach net [changed_nets $pass_nets] {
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
drop_held_wires
write_db $output
timing_reports $stage
