set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# CHECKPOINTS
# With ECO_CHECKPOINTS set to a folder, each step of a stage writes the
# database, DEF and netlist there, numbered in order, with their MD5 sums
# in checksums.txt, so that two builds from the same start can be compared
# step by step, as in run record 37. Without it nothing is written.
set checkpoint_count 0
proc checkpoint {step} {
    if {![info exists ::env(ECO_CHECKPOINTS)] || $::env(ECO_CHECKPOINTS) eq ""} return
    set folder $::env(ECO_CHECKPOINTS)
    file mkdir $folder
    incr ::checkpoint_count
    set base [format "%s/%s_%02d_%s" $folder $::checkpoint_stage $::checkpoint_count $step]
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
    set file [open $folder/checksums.txt a]
    foreach suffix {odb def v} {
        puts $file "[lindex [exec md5sum $base.$suffix] 0] [file tail $base.$suffix]"
    }
    close $file
    puts "CHECKPOINT [file tail $base]"
}

# RELEASE 1.1 CELLS
# The cells of release 1.1's final database keep their places. The ECO may
# size one only where the new size fits in its place, and names every cell
# it adds with a prefix of its own or the resizer's.
proc is_release_cell {inst} {
    return [dict exists $::release_cells [$inst getName]]
}

proc read_release_cells {} {
    set ::release_cells [dict create]
    set file [open build/flow/weever_ddc_eco/release_cells.txt]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set ::release_cells $name 1
    }
    close $file
}

# Whether a cell overlaps a placed neighbour, fill aside.
proc overlaps {inst} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![$other isPlaced] || [string match sg13g2_fill* [[$other getMaster] getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            return 1
        }
    }
    return 0
}

# A release 1.1 cell that a repair resized goes back to its own size where
# the new one would overlap a neighbour. Returns the cells put back.
proc undo_wide_resizes {cells} {
    set undone {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_release_cell $inst] || ![dict exists $cells [$inst getName]]} continue
        set master [lindex [dict get $cells [$inst getName]] 0]
        if {$master eq [[$inst getMaster] getName]} continue
        if {[overlaps $inst]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            lappend undone [$inst getName]
        }
    }
    return $undone
}

# REPAIR OF TOUCHED NETS
# Every signal net that the ECO did not touch is held while a repair runs,
# so only the patch's nets are buffered or have their drivers sized.
proc hold_untouched {touched_names} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[dict exists $touched_names [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc release_held {held} {
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# SLOW EDGES
# A touched net with a pin within the margin of its own slew limit, read
# from the slew check itself, gets a stronger driver, as in release 1.1's
# hold ECO: a buffer of drive 1 to 4 becomes an sg13g2_buf_8 where that
# fits in its place, and any other driver gets an sg13g2_buf_8 at its pin
# that takes over the net's loads.
proc slow_pins {sta_net margin} {
    sta::redirect_string_begin
    report_check_types -max_slew -net $sta_net -verbose -digits 4 -max_count 1000
    set text [sta::redirect_string_end]
    set slow {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin (\S+) } $line]} continue
        if {[regexp {^max slew\s+([0-9.]+)$} $line -> limit]} continue
        if {[regexp {^slew\s+([0-9.]+)$} $line -> slew]} {
            if {$slew > (1.0 - $margin) * $limit} {
                lappend slow [format "%.3f/%.3f" $slew $limit]
            }
            continue
        }
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Slack\s} $line]} continue
        error "slow_pins: unexpected line in the slew report of [get_full_name $sta_net]: $line"
    }
    return $slow
}

proc strengthen_slow_nets {names margin} {
    global block micron
    set upsized 0
    set added 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set sta_net [get_nets -quiet $name]
        if {![llength $sta_net]} continue
        set slow [slow_pins $sta_net $margin]
        if {![llength $slow]} continue
        puts "ECO slow net $name: [join $slow {, }]"
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
            puts "ECO slow net $name left as it is: no driver that may change"
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            if {![is_release_cell $inst] || ![overlaps $inst]} {
                incr upsized
                continue
            }
            $inst swapMaster $master
        }
        set loads [get_pins -of_objects $sta_net -filter "direction == input"]
        set location [lmap value [pin_center $driver] {expr {$value / double($micron)}}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
            -buffer_name eco_slew_drive -net_name eco_slew_drive_net
        incr added
    }
    puts "ECO slow touched nets: $upsized buffers upsized, $added drivers given a buffer"
}

# CHANGE TRACKING
# Every cell's master and place, and every signal net's pins with their
# cells' places, so that the cells to legalise and the nets to route again
# are found by comparison after an edit.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# Nets whose pins changed or moved since the state was taken.
proc changed_nets {nets} {
    set changed {}
    dict for {name pins} [net_state] {
        if {[dict exists $nets $name] && [dict get $nets $name] eq $pins} continue
        lappend changed [[ord::get_db_block] findNet $name]
    }
    return $changed
}

# LEGALISE AND ROUTE
# Cells that were there before the edit keep their places: they are locked
# while the new and resized cells are legalised into the free sites. Nets
# whose pins changed or moved lose their wires and are routed again within
# the incremental global route that the edit opened.
proc legalise_and_route {cells nets stage} {
    global block fill_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells [$inst getName]] || ![is_release_cell $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {200 40}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    checkpoint ${stage}_legalised
    set moved 0
    foreach inst $locked {
        if {[lrange [dict get $cells [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    if {$moved} {
        error "$moved locked cells moved in legalisation"
    }
    filler_placement $fill_cells
    global_connect
    check_placement

    set changed [changed_nets $nets]
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    checkpoint ${stage}_filled
    # Without -allow_congestion the incremental global route clears any
    # overflow that the changed nets make by routing again nets that pass
    # through the crowded cells, and it takes their wires off: on the edit
    # stage's result of run 38 the func pass's first global route so took
    # the wires off 108 nets that the ECO does not change, three of release
    # 1.1's clock nets among them with the upper leg's trunk, which the
    # detailed route then laid on lower layers (0.518 ns of clock-path slew
    # against 0.5). With the flag it took the wires off none of them, and
    # the detailed route resolves the overflow that is left.
    global_route -end_incremental -allow_congestion
    checkpoint ${stage}_global_route
    puts "ECO [llength $changed] nets to route again"
    set file [open build/flow/weever_ddc_eco/${stage}_routed_nets.txt w]
    puts $file [join [lsort [lmap net $changed {$net getName}]] "\n"]
    close $file
    if {[llength $changed]} {
        route_detailed $stage
    }
    checkpoint ${stage}_detailed_route

    # Every signal net with two pins or more must have come out routed.
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    if {[llength $open]} {
        error "[llength $open] nets left without wires: [lrange $open 0 9]"
    }
}

# A detailed route on a routed block can stop with DRT-1231 on nets that
# were not touched. Their wires are destroyed as well and the route is run
# again.
proc route_detailed {stage} {
    global block
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc build/flow/weever_ddc_eco/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match "*DRT-1231*" $message$log]} {
            error $message
        }
        set nets {}
        foreach line [split $log "\n"] {
            if {![string match "*DRT-1231*" $line]} continue
            foreach word [split $line] {
                set word [string trim $word {.,:;'"()}]
                set net [$block findNet $word]
                if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term]} {
                    set inst [$block findInst $inst_name]
                    if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
                        set net [[$inst findITerm $term] getNet]
                    }
                }
                if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
                    lappend nets $net
                }
            }
        }
        if {![llength $nets]} {
            error "DRT-1231 named no net with wires: $message"
        }
        set nets [lmap name [lsort -unique [lmap net $nets {$net getName}]] {$block findNet $name}]
        puts "ECO routing again after destroying the wires of [llength $nets] nets"
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "detailed_route failed three times with DRT-1231"
}

# ANTENNAS
# Rerouted nets can break the ratio again, so diodes are added and routed
# in up to three rounds.
proc repair_antenna_rounds {stage} {
    global block
    set report build/flow/weever_ddc_eco/${stage}_antenna.rpt
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas -report_file $report] == 0} {
            return 0
        }
        remove_fillers
        set cells [cell_state]
        set nets [net_state]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        checkpoint ${stage}_antenna$round
        legalise_and_route $cells $nets ${stage}_antenna$round
    }
    return [check_antennas -report_file $report]
}

# EXTRACTED PARASITICS
# As sign-off extracts them (its timing help, corners and parasitics, and
# the headers of run 36's sign-off parasitics, C_UNIT 1.12 at slow and 0.88
# at fast with R_UNIT 1): the kit's rules at nominal with the kit's via
# resistances, then every capacitance 12% up at slow and down at fast and
# the resistances as extracted. The typical view is the nominal extraction,
# which came out byte for byte as sign-off's in run 36. Release 1.2 took
# resistance and capacitance 11% up and down, as release 1.1's hold ECO
# does; at fast that read hold up to 0.016 ns better than sign-off, and a
# rebuild of release 1.2 missed hold by 0.020 ns where the stage read
# -0.004 ns. Every wire is copied before extraction and put back after it,
# since extraction drops the router's patches.
set corner_cap_factors {slow 1.12 typ 1.0 fast 0.88}
proc extract_corners {name} {
    global platform block corner_cap_factors
    define_process_corner -ext_model_index 0 nominal
    set saved {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend saved $net $copy
    }
    foreach view $::corners {
        set factor [dict get $corner_cap_factors $view]
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        adjust_rc -res_factor 1 -cc_factor $factor -gndc_factor $factor
        write_spef build/flow/weever_ddc_eco/${name}_$view.spef
        adjust_rc -res_factor 1 -cc_factor 1 -gndc_factor 1
    }
    foreach {net copy} $saved {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
    foreach view $::corners {
        read_spef -corner $view build/flow/weever_ddc_eco/${name}_$view.spef
    }
}

# EVERY ENDPOINT
# The data, scan and enable pins of every register and the inputs of every
# macro and partition: the pins that sign-off's setup and hold checks end
# on, bar the output ports, which the stage's check covers through the
# worst slack of each mode and corner. Clock pins carry no check, so their
# slack is infinite and no repair picks them.
proc all_endpoints {} {
    set macros [concat [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] [get_cells -quiet -filter "ref_name == ddc_channel"]]
    if {![llength $macros]} {
        error "no macros or partitions found for the endpoint list"
    }
    return [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input"]]
}

# Endpoints short of a slack, as "pin slack" strings, for the given check
# (slack_min for hold, slack_max for setup).
proc short_endpoints {endpoints property limit} {
    set short {}
    foreach pin $endpoints {
        set slack [get_property $pin $property]
        if {$slack < $limit} {
            lappend short [format "%s %.3f" [get_full_name $pin] $slack]
        }
    }
    return $short
}

# Worst setup and hold of each mode's corner over every path end, output
# ports included, in ns.
proc worst_slacks {} {
    set result {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        dict set result $name [list [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    return $result
}
