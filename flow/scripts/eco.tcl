set corners {slow fast}
source flow/scripts/open.tcl

# MODE
# OpenSTA holds one mode a session, so each run repairs the mode named by
# ECO_MODE and reads the database of the run before.
set mode func
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
}
set input $build/5_2_route.odb
if {[info exists ::env(ECO_IN)]} {
    set input $::env(ECO_IN)
}
set output $build/5_3_eco.odb
if {[info exists ::env(ECO_OUT)]} {
    set output $::env(ECO_OUT)
}
read_db $input
source flow/scripts/parasitics.tcl
source flow/scripts/clock_macros.tcl

# Parasitics and reports go beside the output database.
set build [file dirname $output]
set stage [file rootname [file tail $output]]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# EXTRACTED PARASITICS
# As sign-off extracts them, as in the final stage: the kit's rules at
# nominal, every capacitance 12% up at slow and down at fast, and the
# resistances as extracted. Extraction rewrites the wires it reads, which
# drops the router's patches and leaves bent segments that the detailed router
# refuses (DRT-1010), so every wire is copied before and put back after.
define_process_corner -ext_model_index 0 nominal
proc extract_corners {name} {
    global platform build block
    set saved {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend saved $net $copy
    }
    foreach {view factor} {slow 1.12 fast 0.88} {
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        adjust_rc -res_factor 1 -cc_factor $factor -gndc_factor $factor
        write_spef $build/${name}_$view.spef

        # adjust_rc applies its factor over the previous one, even after a
        # fresh extraction, so the factor goes back to 1 for the next corner.
        adjust_rc -res_factor 1 -cc_factor 1 -gndc_factor 1
    }
    foreach {net copy} $saved {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
    foreach view {slow fast} {
        read_spef -corner $view $build/${name}_$view.spef
    }
}

set ::clock_tree_built 1
read_sdc flow/sdc/${level}_$mode.sdc
extract_corners ${stage}_before
source flow/scripts/reports.tcl
timing_reports ${stage}_before

# CHANGE TRACKING
# Every cell's master, and every signal net's pins with their cells' places,
# so that the cells to legalise and the nets to route again are found by
# comparison after an edit.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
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

# LEGALISE AND ROUTE
# Cells that the edit left as they were are locked, so only new and resized
# cells move. Nets whose pins changed or moved lose their wires and are
# routed again within the incremental global route that the edit opened.
proc legalise_and_route {cells nets} {
    global block fill_cells
    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            incr added
            continue
        }
        if {[dict get $cells $name] ne [[$inst getMaster] getName]} {
            incr resized
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect
    check_placement

    set changed {}
    dict for {name pins} [net_state] {
        if {[dict exists $nets $name] && [dict get $nets $name] eq $pins} continue
        set net [$block findNet $name]
        lappend changed $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "ECO $added cells added, $resized resized, [llength $changed] nets to route again"
    if {[llength $changed]} {
        route_detailed
    }
}

# An ECO's detailed route can stop with DRT-1231 on nets that were not
# touched. Their wires are destroyed as well and the route is run again.
proc route_detailed {} {
    global block build stage
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} message]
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
        puts "ECO routing again after destroying the wires of [llength [lsort -unique $nets]] nets"
        foreach net [lsort -unique $nets] {
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "detailed_route failed three times with DRT-1231"
}

# REPAIR
remove_fillers
set cells [cell_state]
set nets [net_state]
global_route -start_incremental

# CLOCKS
# The top's trees were balanced on estimated wires, and routed they
# differ, rd_clk most (0.44 ns of skew estimated, 0.90 ns at global route).
# With the extracted wires, every leaf more than 0.3 ns before the latest
# leaf of its clock is padded. Registers that the tree builder hung on a
# net between tree levels sit a level early (0.7 ns before the latest top
# sink in run 10, against a domain window of 0.8 ns), so each first gets
# a leaf of its own. This runs only where ECO_CLOCKS is set, in the first
# pass, because pads added after the shift pass undid its hold repair
# (-0.11 ns in shift at fast, run 09). rd_clk's leaves are padded to
# within 0.2 ns: with 0.3 ns and a step of 0.15 ns, leaves may end 0.45 ns
# apart against a skew limit of 0.5 ns, and in run 13 the ECO's rerouting
# then moved one leaf 0.08 ns earlier, to 0.503 ns of skew.
if {[info exists ::env(ECO_CLOCKS)] && $::env(ECO_CLOCKS)} {
    source flow/scripts/clock_balance.tcl

    clock_adopt_stragglers 0 sg13g2_buf_4
    set figures [clock_arrivals ${stage}_clocks]
    clock_balance_leaves $figures slow {smp_clk hclk} 0.3 0.15 sg13g2_buf_2
    clock_balance_leaves $figures slow {rd_clk} 0.2 0.15 sg13g2_buf_2
}

# Routing leaves slow edges on long nets, worst at the packet buffer pins.
# The top's scan_clk pin net is no clock in func, and repair would buffer
# it for the antenna diodes on it, so it is held out of repair until the
# antenna rounds. The scan-only delays are dont_touch from the tree stage,
# and the nets on them are held too, since repair stops on a net that
# reaches a dont_touch cell (RSZ-3006).
set scan_clock [get_nets -quiet scan_clk]
lappend scan_clock {*}[scan_delay_nets]
if {[llength $scan_clock]} {
    set_dont_touch $scan_clock
}
repair_design -slew_margin 20 -cap_margin 30

# SLOW EDGES ON EXTRACTED WIRES
# repair_design finds a net that is slow on its extracted wire but sizes
# its buffering on estimated wires, and so can leave the net as it is: in
# run 12 an sg13g2_nand2_2 drove 0.21 pF of routed wire to three pins at
# up to 1.110 ns at slow, against the SDC's 1 ns, through every pass.
# Each signal net with a pin within the margin of that pin's own limit,
# the SDC's or the Liberty's (0.595 ns at the SRAM inputs at slow, 0.38
# ns at fast), gets a strong driver: a buffer of drive 1 to 4 becomes an
# sg13g2_buf_8, and any other driver gets an sg13g2_buf_8 beside it that
# takes over the net's loads. The limits are read from the slew check
# itself, net by net, for every net with a pin over 0.3 ns.
proc slow_net_pins {sta_net margin} {
    sta::redirect_string_begin
    report_check_types -max_slew -net $sta_net -verbose -digits 4 -max_count 1000
    set text [sta::redirect_string_end]
    set slow {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^Pin (\S+) } $line -> pin]} continue
        if {[regexp {^max slew\s+([0-9.]+)$} $line -> limit]} continue
        if {[regexp {^slew\s+([0-9.]+)$} $line -> slew]} {
            if {$slew > (1.0 - $margin) * $limit} {
                lappend slow [format "%s %.3f/%.3f" $pin $slew $limit]
            }
            continue
        }
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Slack\s} $line]} continue
        error "slow_net_pins: unexpected line in the slew report of [get_full_name $sta_net]: $line"
    }
    return $slow
}

proc strengthen_slow_nets {margin} {
    global block micron
    set candidates [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin slew_max] <= 0.3} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {[llength $sta_net] == 0} continue
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        dict set candidates [$net getName] [list $net $sta_net]
    }
    set nets {}
    dict for {name pair} $candidates {
        set slow [slow_net_pins [lindex $pair 1] $margin]
        if {[llength $slow]} {
            dict set nets $name $pair
            puts "ECO slow net $name: [join $slow {, }]"
        }
    }
    set upsized 0
    set added 0
    dict for {name pair} $nets {
        lassign $pair net sta_net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "ECO slow net $name has no cell driver, left as it is"
            continue
        }
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} {
            puts "ECO slow net $name has a dont_touch driver, left as it is"
            continue
        }
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            incr upsized
            continue
        }
        # The buffer goes at the driver's pin, not at the cell's origin,
        # which for a partition is its far corner: run 16 put such buffers
        # 900 um from the partitions' ring_rd_data pins, with 2.1 ns edges.
        set loads [get_pins -of_objects $sta_net -filter "direction == input"]
        set location [lmap value [pin_center $driver] {expr {$value / double($micron)}}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
            -buffer_name slew_drive -net_name slew_drive_net
        incr added
    }
    puts "ECO [dict size $nets] slow nets: $upsized buffers upsized, $added drivers given a buffer"
}
strengthen_slow_nets 0.15

# LONG NETS
# At the top, repair's long-wire buffers cannot stand in the channels
# between the partitions, which hold no rows, so legalisation leaves some
# at one end of a 900 um run (a buf_1 driving 445 fF in run 10). Every
# data buffer of drive 1 or 2 whose net spans more than 600 um becomes an
# sg13g2_buf_8, ahead of hold repair. With drive 4 and 400 um, 817
# buffers qualified.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
if {$level eq "weever_ddc"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        if {[string match "clk*" [$inst getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > 600 * $micron} {
            $inst swapMaster $strong
            incr upsized
        }
    }
}
puts "ECO $upsized buffers on nets over 600 um upsized"

# The margin covers the change from extracted to rerouted wires, which
# 0.03 ns did not.
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# repair_timing can leave a few endpoints short (RSZ-0064). Each one under
# half the margin gets a delay cell right at the pin, where setup has room
# for it. find_timing_paths crashes on its path ends here, so the endpoints
# are read pin by pin.
set macros [concat [get_cells -filter "ref_name =~ RM_IHPSG13_*"] [get_cells -filter "ref_name == ddc_channel"]]
set endpoints [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input"]]
set mended 0
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach pin $endpoints {
        if {[get_property $pin slack_min] < $hold_margin / 2 && [get_property $pin slack_max] > 1.5} {
            lappend short $pin
        }
    }
    if {![llength $short]} break
    foreach pin $short {
        set location [lmap value [pin_center [sta::sta_to_db_pin $pin]] {expr {$value / double($micron)}}]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
            -buffer_name hold_mend -net_name hold_mend_net
        incr mended
    }
}
puts "ECO $mended delay cells put at endpoints that repair_timing left"
if {[llength $scan_clock]} {
    unset_dont_touch $scan_clock
}

legalise_and_route $cells $nets

# ANTENNAS
# Rerouted nets can break the ratio again, so diodes are added and routed
# in up to three rounds.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $build/${stage}_antenna.rpt]
    if {$violations == 0} break
    remove_fillers
    set cells [cell_state]
    set nets [net_state]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    legalise_and_route $cells $nets
}
set violations [check_antennas -report_file $build/${stage}_antenna.rpt]

# A gate that no diode reaches on the violating layer gets a larger gate
# instead. In run 23 a long-wire buffer's input took ten diodes over the
# rounds, all joined to it above Metal2, and kept its Metal2 ratio of 255
# against 200. A buffer on such a pin becomes an sg13g2_buf_16, whose gate
# area is twice that of an sg13g2_buf_8.
if {$violations > 0} {
    set file [open $build/${stage}_antenna.rpt]
    set report [read $file]
    close $file
    remove_fillers
    set cells [cell_state]
    set nets [net_state]
    global_route -start_incremental
    set upsized 0
    foreach {line name master} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/\S+\s+\((sg13g2_buf_[0-9]+)\)} $report] {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL" || $master eq "sg13g2_buf_16"} continue
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr upsized
    }
    puts "ECO $upsized buffers on antenna pins upsized"
    legalise_and_route $cells $nets
    set violations [check_antennas -report_file $build/${stage}_antenna.rpt]
}
puts "FIGURE $stage antenna_nets $violations"

global_connect
write_db $output

# TIMING AFTER
extract_corners $stage
timing_reports $stage
