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
    set blockages [clock_wire_blockages]
    detailed_placement -max_displacement {200 40}
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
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
    release_changed_clock_nets $changed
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
        restore_held_wires $stage
        set held [held_clock_nets]
        set_clock_wire_type $stage $held ROUTED FIXED
        route_detailed $stage
        set_clock_wire_type $stage $held FIXED ROUTED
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

# RELEASE 1.1'S CLOCK WIRES HELD
# The detailed router rips up and lays again every net in a window that
# holds a violation, clock nets included, whatever their dont-touch flag
# says: in runs 42 and 44, 30 of release 1.1's clock nets whose pins the
# ECO left as they were moved so in the edit stage (run record 42). It does
# not rip up a wire whose paths are of type FIXED, and it keeps a net that
# it read as FIXED so for the rest of the session. The held clock nets are
# the clock nets whose wires read in the block's DEF word for word as in
# release 1.1's (the edit stage writes that DEF as 7_0_start.def before it
# changes anything), named once a session; a held net whose pins change
# is no longer held. Before each detailed route every held net's wire gets
# FIXED paths, and after the route ROUTED paths again, code for code, so
# that the database and its DEF read as before; a held wire of another
# type at either point stops the stage. Clock nets whose sinks the ECO
# changed are routed again as any other net, and the clock check judges
# their edges.
proc start_clock_routing {} {
    if {![info exists ::start_clock_routing]} {
        set ::start_clock_routing [def_routing build/flow/weever_ddc_eco/7_0_start.def]
    }
    return $::start_clock_routing
}

proc block_routing {} {
    set path build/flow/weever_ddc_eco/block_routing.def
    write_def $path
    set routing [def_routing $path]
    file delete $path
    return $routing
}

proc held_clock_nets {} {
    global block
    if {[info exists ::held_wires]} {
        return [lsort [dict keys $::held_wires]]
    }
    set start [start_clock_routing]
    set routing [block_routing]
    set ::held_wires [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $start $name] || ![dict exists $routing $name]} continue
        lassign [dict get $start $name] start_type start_words
        if {$start_type ne "ROUTED" || ![llength $start_words]} {
            error "clock net $name has no ROUTED wires in the start's DEF"
        }
        if {[dict get $routing $name] ne [list ROUTED $start_words]} {
            puts "ECO clock net $name no longer has release 1.1's wires"
            continue
        }
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set ::held_wires $name $copy
    }
    puts "ECO [dict size $::held_wires] clock nets hold release 1.1's wires"
    return [lsort [dict keys $::held_wires]]
}

# A held net whose pins change is routed again and no longer held.
proc release_changed_clock_nets {changed} {
    if {![info exists ::held_wires]} return
    foreach net $changed {
        set name [$net getName]
        if {[dict exists $::held_wires $name]} {
            suppress_message ODB 62
            odb::dbWire_destroy [dict get $::held_wires $name]
            unsuppress_message ODB 62
            dict unset ::held_wires $name
            puts "ECO clock net $name has pins that changed and is routed again"
        }
    }
}

# The global router's antenna repair and its incremental route can take
# the wires off a net that the ECO does not change: three held clock nets
# lost them so in the edit stage's first antenna round of run 45, and once
# the detailed router has read a net as FIXED it does not lay it again in
# that session. Each held net without wires gets a copy of the wire that
# it held when the session first named it, which is release 1.1's.
proc restore_held_wires {stage} {
    global block
    set restored {}
    dict for {name copy} $::held_wires {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} continue
        set wire [odb::dbWire_create $block]
        $wire append $copy
        $wire attach $net
        lappend restored $name
    }
    puts "ECO [llength $restored] held clock nets given back release 1.1's wires before the detailed route of $stage: [join $restored {, }]"
}

# The copies go before the database is written.
proc drop_held_wires {} {
    if {![info exists ::held_wires]} return
    # A copy has no net, of which the database warns on each destroy.
    suppress_message ODB 62
    dict for {name copy} $::held_wires {
        odb::dbWire_destroy $copy
    }
    unsuppress_message ODB 62
    unset ::held_wires
}

# Each named net, whose wire must have paths of type $from only, gets
# paths of type $to.
proc set_clock_wire_type {stage names from to} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "held clock net $name has no wires in $stage"
        }
        set types [wire_types [$net getWire]]
        if {$types ne [list $from]} {
            error "held clock net $name has wires of type $types, not $from, in $stage"
        }
        retype_wire $net $to
    }
    puts "ECO [llength $names] held clock nets given $to wires"
}

# The path types of a wire.
proc wire_types {wire} {
    set types {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        if {$op in {0 1 2}} {
            lappend types [$decoder getWireType]
        }
    }
    return [lsort -unique $types]
}

# A net's wire coded again with paths of the given type, code for code:
# the decoder's paths, junctions, points, vias, patches and terminals go
# to the encoder in order, each junction to the copy of the point or via
# that it names (decoder codes: PATH 0, JUNCTION 1, SHORT 2, POINT 4,
# POINT_EXT 5, VIA 6, TECH_VIA 7, RECT 8, ITERM 9, BTERM 10, END 12; a
# patch's four offsets are read from the wire's data after its code 14).
# The copy must hold the same codes and data as the wire, bar the path
# types, or the stage stops; it then takes the wire's place.
proc retype_wire {net type} {
    set name [$net getName]
    set old [$net getWire]
    set copy [odb::dbWire_create [$net getBlock]]
    set length [$old length]
    set rects {}
    for {set i 0} {$i < $length} {incr i} {
        if {([$old getOpcode $i] & 0x1F) == 14} {
            lappend rects $i
        }
    }
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $old
    $encoder begin $copy
    set ids [dict create]
    set k 0
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 {
                $encoder newPath [$decoder getLayer] $type
            }
            1 - 2 {
                set junction [$decoder getJunctionValue]
                if {![dict exists $ids $junction]} {
                    error "wire of $name: junction $junction names no point or via before it"
                }
                if {$op == 1} {
                    $encoder newPath [dict get $ids $junction] $type
                } else {
                    $encoder newPathShort [dict get $ids $junction] [$decoder getLayer] $type
                }
            }
            4 {
                dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            }
            5 {
                dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            }
            6 {
                dict set ids [$decoder getJunctionId] [$encoder addVia [$decoder getVia]]
            }
            7 {
                dict set ids [$decoder getJunctionId] [$encoder addTechVia [$decoder getTechVia]]
            }
            8 {
                set i [lindex $rects $k]
                incr k
                $encoder addRect [$old getData $i] [$old getData [expr {$i + 1}]] \
                    [$old getData [expr {$i + 2}]] [$old getData [expr {$i + 3}]]
            }
            9 {
                $encoder addITerm [$decoder getITerm]
            }
            10 {
                $encoder addBTerm [$decoder getBTerm]
            }
            default {
                error "wire of $name: decoder code $op is not handled"
            }
        }
    }
    $encoder end
    if {[$copy length] != $length} {
        error "wire of $name: the copy has [$copy length] codes, not $length"
    }
    for {set i 0} {$i < $length} {incr i} {
        set a [$old getOpcode $i]
        set b [$copy getOpcode $i]
        if {($a & 0x1F) != ($b & 0x1F) || [$old getData $i] != [$copy getData $i]} {
            error "wire of $name: code $i differs in the copy"
        }
    }
    odb::dbWire_destroy $old
    $copy attach $net
}

# NEW CELLS CLEAR OF THE HELD CLOCK WIRES
# The kit's pins are on Metal1, so a new cell with a pin under a held
# Metal2 clock wire, or within a via landing and a spacing of it, cannot be
# reached: a route of run 44's edit stage with release 1.1's clock wires
# restored and held left 81 shorts and 21 spacing violations on Metal2
# after four iterations, nearly all of them via landings of new cells' pins
# on held clock wires. While cells are legalised, each Metal2 shape of a
# held clock wire, via landings included, is a placement blockage grown by
# 0.4 um on each side: the Metal2 spacing of 0.21 um plus half the 0.29 um
# via landing, rounded up. The blockages go again after the legalisation.
proc clock_wire_blockages {} {
    global block
    set micron [$block getDbUnitsPerMicron]
    set margin [expr {round(0.4 * $micron)}]
    set metal2 [[[ord::get_db] getTech] findLayer Metal2]
    set blockages {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    held_clock_nets
    dict for {name copy} $::held_wires {
        $itr begin $copy
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {[$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2} continue
                } elseif {[$shape getTechLayer] ne $metal2} {
                    continue
                }
                lappend blockages [odb::dbBlockage_create $block \
                    [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            }
        }
    }
    puts "ECO [llength $blockages] placement blockages over Metal2 clock wires"
    return $blockages
}

# The routing of each regular net in a DEF's NETS section, as net name ->
# {type words}: ROUTED or FIXED, and the words after it
# (empty for a net without wires).
proc def_routing {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices -line {^NETS [0-9]+ ;$} $text start] ||
        ![regexp -indices -line {^END NETS$} $text end]} {
        error "$path: no NETS section"
    }
    set section [string range $text [lindex $start 1]+1 [lindex $end 0]-1]
    set routing [dict create]
    foreach statement [split $section ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {[string range $statement 0 1] ne "- "} {
            error "$path: unexpected text in NETS: [string range $statement 0 79]"
        }
        set name [lindex [split $statement] 1]
        if {![regexp -indices {\+ (ROUTED|FIXED) } $statement at]} {
            dict set routing $name [list {} {}]
            continue
        }
        set type [string range $statement [lindex $at 0]+2 [lindex $at 1]-1]
        set words [regexp -all -inline {\S+} [string range $statement [lindex $at 1]+1 end]]
        if {[lsearch -exact $words +] >= 0} {
            error "$path: net $name has words after its routing"
        }
        dict set routing $name [list $type $words]
    }
    return $routing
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
