# The top's timing passes on the routed database (flow/scripts/eco.tcl).
#
# INCREMENTAL GLOBAL ROUTES
# The global-route stage gives a few clock nets the route that they take on
# the empty grid (grt.tcl), which leaves some edges of the strips over
# their global-routing capacity; the detailed route clears them. Each pass
# here ends its incremental global route on that grid, and without
# -allow_congestion the router goes on ripping up and routing again the
# nets across the edges over capacity, clock nets among them, and stops
# with GRT-0116 if the overflow stays. In the development build of
# run record 47 the first pass was still doing so after 80 minutes. So
# the top's passes allow the congestion, as release 1.2's ECO does since
# commit abd19cb (design review, row E16), and route only the nets that the
# pass changed. The partition's passes leave no overflow and keep the
# shared script as it is.
rename global_route global_route_shared
proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    global_route_shared {*}$args
}
# BUFFERS THAT DRIVE ONLY DIODES
# repair_design counts the antenna diodes on a net as its fanout. In the
# shift pass of the development build of run record 47 it split two nets
# that carried diodes, and two of its new buffers (fanout10679 and
# fanout10681) drove nothing but 7 and 4 diodes; the ECO's edit stage then
# stopped on them (a cell that drives nothing). In the same build the
# first pass's clock_adopt_stragglers took a diode on a clock net between
# tree levels for a register three times, and gave each its own leaf
# buffer (clkbuf_straggler_17 to 19). After each repair_design of the
# top's passes, which follows the clock steps, every buffer that drives
# only diodes is taken out, in rounds while one is found: its diodes go
# back to the net that feeds it, where they were before, and the buffer
# and its own net are removed. The diodes
# themselves stay, since the antenna repair names its diodes by counting
# those of the database (the ECO's edit stage gives the same reason).
proc diode_only_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set input ""
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL"} continue
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                } elseif {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$input eq "" || $output eq "" || [llength [$output getBTerms]]} continue
            set only_diodes 1
            foreach load [$output getITerms] {
                if {[$load getInst] eq $inst} continue
                if {![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
                    set only_diodes 0
                    break
                }
            }
            if {$only_diodes} {
                dict set dead [$inst getName] [list $inst $input $output]
            }
        }
        if {![dict size $dead]} break
        foreach name [lsort [dict keys $dead]] {
            lassign [dict get $dead $name] inst input output
            set diodes {}
            foreach load [$output getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend diodes $load
                }
            }
            foreach load $diodes {
                $load disconnect
                $load connect $input
            }
            puts "ECO buffer $name drove only [llength $diodes] diodes: removed, its diodes moved to [$input getName]"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}
rename repair_design repair_design_shared
proc repair_design {args} {
    repair_design_shared {*}$args
    puts "ECO [diode_only_buffers] buffers that drove only diodes removed"
}
source flow/scripts/eco.tcl
