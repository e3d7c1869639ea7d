set corners {slow fast}
source flow/scripts/open.tcl
read_db $build/3_place.odb
read_sdc flow/sdc/weever_ddc_func.sdc
source flow/scripts/parasitics.tcl
source flow/scripts/clock_macros.tcl
set block [ord::get_db_block]

# CLOCK TREES
# The smp_clk mux stands at the pin on the notch, 2 mm from the left leg
# where most of the top's registers are, and a stock tree over the whole L
# comes out 1.4 ns wide and past 3 ns deep. The top's registers are
# therefore split into three taps, the left leg and the strips below and
# above the partitions, each reached by a trunk of its own and given its
# own tree. One tap for both strips put a tree buffer above the partitions
# that drove leaves below them across the channel, 0.3 ns edges and 0.5 ns
# of skew in the routed run. The partitions and the packet buffer macros
# come off the trees first: the partitions get a trunk of their own below,
# and the macros join the register trees afterwards, like the rings inside
# the partition. The leg is split at the middle of its lower packet buffer
# macro. As one tap it gave a tree whose upper levels the macros pushed
# into the strip between them, so the leaves below the lower macro were
# fed across it and back (the top's latest register, 3.01 ns at slow in
# run 23, had 0.9 mm of tree wire over that macro).
clock_split_inverters 8
set buffers [clock_macros_detach RM_IHPSG13_2P_* {A_CLK B_CLK}]
set partitions [clock_macros_detach ddc_channel {smp_clk}]

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set leg [expr {round(870.0 * $micron)}]
set channels [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "ddc_channel" ? [list [[$inst getBBox] xMin] $inst] : [continue]}}]]
set sorted [lmap pair $channels {lindex $pair 1}]
set middle [expr {([[[lindex $sorted 0] getBBox] yMin] + [[[lindex $sorted 0] getBBox] yMax]) / 2}]
set lower_macro [[$block findInst u_packet_buffer.u_sram_low.u_macro] getBBox]
set leg_split [expr {([$lower_macro yMin] + [$lower_macro yMax]) / 2}]
set root [[[$block findInst u_smp_clk_mux.u_mux] findITerm X] getNet]
set taps {}
foreach {name box} [list \
        clktap_leg [list [$die xMin] [$die yMin] $leg $leg_split] \
        clktap_leg_upper [list [$die xMin] $leg_split $leg [$die yMax]] \
        clktap_below [list $leg [$die yMin] [$die xMax] $middle] \
        clktap_above [list $leg $middle [$die xMax] [$die yMax]]] {
    set tap [clock_tap $root $name $box]
    if {[llength $tap]} {
        lappend taps $tap
    }
}

# The leg's trunk runs along the strip below the partitions and into the
# leg, and the trunk below stays in that strip. The leg's taps are the
# latest, and every other trunk is padded to them, so the leg's trunk sets
# the insertion. At a buffer every 300 um it took 1.17 ns at slow in run
# 08, nearly all of it in the buffers, so it has one about every 700 um.
# Its last buffer stands just inside the leg, past the notch's corner, and
# the upper tap branches off there with one more buffer. With a trunk of
# its own from the mux, the second clock wire through the corner's strip
# overflowed global routing by one track (run 24). The leg's lower tap is
# padded at the tap, after the branch. The trunk above crosses through the
# channel between the two partitions nearest to its tap, as one wire on
# the channel's free tracks.
lassign [pin_center [$root getFirstOutput]] root_x root_y
set tap_starts [dict create]
foreach tap $taps {
    lassign $tap input output
    set name [[$input getInst] getName]
    if {$name eq "clktap_leg"} {
        clock_trunk $root [list $input] sg13g2_buf_16 600 [list [list [expr {$leg - 90 * $micron}] $root_y]]
        dict set tap_starts $name [$input getInst]
        set branch [$input getNet]
        continue
    }
    if {$name eq "clktap_leg_upper"} {
        dict set tap_starts $name [clock_trunk $branch [list $input] sg13g2_buf_16 1200]
        continue
    }
    if {$name eq "clktap_below"} {
        dict set tap_starts $name [clock_trunk $root [list $input] sg13g2_buf_16 300]
        continue
    }
    lassign [pin_center $input] tap_x tap_y
    set best ""
    foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
        set gap_x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
        if {$best eq "" || abs($gap_x - $tap_x) < abs($best - $tap_x)} {
            set best $gap_x
            set above [expr {[[$left getBBox] yMax] + 20 * $micron}]
        }
    }
    dict set tap_starts $name [clock_trunk $root [list $input] sg13g2_buf_16 300 [list [list $best $root_y] [list $best $above]]]
}

# The clock gates of a tap move to a buffer of their own beside it, so
# that their gated trees start one tree depth earlier than the registers
# and end with them.
set gate_nets {}
foreach tap $taps {
    lassign $tap input output
    set gates [lmap iterm [$output getITerms] {expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" ? $iterm : [continue]}}]
    if {[llength $gates] == 0} continue
    set name "[[$input getInst] getName]_gates"
    set buffer [clock_buffer [[ord::get_db] findMaster sg13g2_buf_16] $name {*}[[$input getInst] getLocation] [$input getNet]]
    set net [[$buffer findITerm X] getNet]
    foreach iterm $gates {
        $iterm disconnect
        $iterm connect $net
    }
    lappend gate_nets [$net getName]
    puts "CLOCK [llength $gates] clock gates on $name"
}

# Only the tap nets, the nets behind clock gates and the hclk and rd_clk
# roots are given trees, so the trunks stay as they are built.
set tree_nets [concat [lmap tap $taps {[lindex $tap 1] getName}] $gate_nets]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach mux {u_hclk_mux.u_mux u_rd_clk_mux.u_mux} {
    lappend tree_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}
# The trees' leaves are sg13g2_buf_4 and their levels below the root
# sg13g2_buf_8, without dummy loads. Release 1.0's trees, sg13g2_buf_16
# from root to leaf, took 10.06 of the top's own 22.62 mW at the workload
# (5.5 against 9.7 mW estimated on run 31's placement, with the same
# insertion and skew). The upper levels keep the root's sg13g2_buf_16,
# because smaller ones put the latest register 0.25 ns later.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -apply_ndr none
clock_macros_attach $buffers
source flow/scripts/clock_balance.tcl
# A register over 300 um from the others of its leaf moves to a leaf near
# it with room under the fanout limit of 8; run 49 had four, 360 to 1,220
# um from their leaf's median, which a leaf cluster of 60 um never needs.
clock_adopt_outliers 300 8
clock_place_leaves 100
clock_gate_roots
clock_adopt_stragglers 150 sg13g2_buf_4
clock_split_wide 8

# Estimates run about a quarter above the routed figure on clock nets, so
# 0.4 ns here leaves room under the 0.5 ns clock-path limit. Loads within
# 700 um of each other share a repeater or a moved driver. Registers left
# on tree nets between levels then get leaves of their own, so that
# balancing can pad them with the rest, and their nets are checked again
# (four such leaves in run 23 hung 500 um from their driver and saw 0.52
# ns routed).
estimate_parasitics -placement
clock_repeat_far 0.4 700 sg13g2_buf_16
if {[clock_adopt_stragglers 0 sg13g2_buf_4] > 0} {
    clock_repeat_far 0.4 700 sg13g2_buf_16
}

# SCAN CLOCK TRUNK
# In shift, scan_clk reaches the smp_clk mux at the notch from its pin in
# the left leg, 2.5 mm away. Buffered as data, that run took 3.5 ns at the
# slow corner, so it gets a trunk like the clock's own.
set scan_buffer [[lindex [lmap iterm [[[$block findBTerm scan_clk] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set scan_root [[$scan_buffer getFirstOutput] getNet]
set scan_pin [[$block findInst u_smp_clk_mux.u_mux] findITerm A1]
set old_net [$scan_pin getNet]
$scan_pin disconnect
clock_trunk $scan_root [list $scan_pin] sg13g2_buf_16 300

# The buffers that placement's repair put on the old path now drive
# nothing (three sg13g2_buf_4 over 1.3 mm in run 19), so they go, from the
# mux end back to the first net with another load.
set removed 0
while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} break
    set next_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
    incr removed
}
puts "CLOCK $removed buffers without a load removed from the old scan clock path"

# PARTITION TRUNK
# A buffer every 300 um from the smp_clk mux to each partition's clock pin,
# along the strip below the partitions. The partitions' own trees add the
# insertion that their timing views give, so each pin is driven that much
# before the mean of the top's registers.
set starts [clock_trunk $root [lmap pair $partitions {lindex $pair 0}] sg13g2_buf_16 300]

set ::clock_tree_built 1
read_sdc flow/sdc/weever_ddc_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source flow/scripts/reports.tcl

set view [open $channel_views/ddc_channel_slow.lib]
set text [read $view]
close $view
regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> earliest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latest
set inside [expr {($earliest + $latest) / 2}]

# BALANCING
# First the taps, each padded at its trunk's start to the latest tap's
# mean, then every leaf to within 0.3 ns of the latest leaf of its clock,
# then the partitions' trunks, each to the top's mean less the
# partition's own insertion.
set clock_pads 0
for {set round 0} {$round < 10} {incr round} {
    set figures [clock_arrivals 4_cts_round$round]

    set groups [dict create]
    foreach item [dict get $figures "slow smp_clk"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $item 1]]]]
        lassign [$inst getLocation] x y
        set group [expr {$x < $leg ? ($y < $leg_split ? "clktap_leg" : "clktap_leg_upper") : ($y < $middle ? "clktap_below" : "clktap_above")}]
        dict lappend groups $group [lindex $item 0]
    }
    set means [dict create]
    dict for {group values} $groups {
        dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "CLOCK round $round $group mean %.3f ns" [dict get $means $group]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {group mean} $means {
        for {set i 0} {$i < int(($latest - $mean) / 0.12)} {incr i} {
            clock_trunk_pad [dict get $tap_starts $group] sg13g2_buf_4 [incr clock_pads]
            set changed 1
        }
    }
    if {$changed} {
        estimate_parasitics -placement
        continue
    }

    if {[clock_balance_leaves $figures slow {smp_clk hclk rd_clk} 0.3 0.15 sg13g2_buf_2] > 0} {
        estimate_parasitics -placement
        continue
    }

    # Routed, run 07 put the partitions' registers 0.24 ns after the top's
    # mean where placement estimates had them level, since the estimate
    # overstates the top's trees more than the partitions' trunk. The
    # target is therefore 0.2 ns earlier.
    set times [lmap item [dict get $figures "slow smp_clk"] {lindex $item 0}]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $inside - 0.2}]
    foreach start $starts pair $partitions {
        set pin [lindex $pair 0]
        set name "[[$pin getInst] getName]/smp_clk"
        set arrival 0.0
        set vertex [lindex [[get_pins $name] vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow } [$path tag]]} {
                set arrival [expr {1e9 * [$path arrival]}]
            }
        }
        $paths finish
        set missing [expr {int(floor(($target - $arrival) / 0.12))}]
        puts [format "CLOCK round $round $name at %.3f ns, target %.3f ns, %d buffers to add" $arrival $target [expr {max(0, $missing)}]]
        for {set i 0} {$i < $missing} {incr i} {
            clock_trunk_pad $start sg13g2_buf_4 [incr clock_pads]
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
clock_arrivals 4_cts_tree

# SCAN CLOCK DELAYS
# Each line moves beside its clock mux, where legalisation spreads it,
# because a delay cell is a weak driver: the last rd_clk stage, 650 um
# from its mux, gave 0.80 ns at the mux's scan input at slow in run 26.
# In shift, with every stage at the longest delay cell, the hclk
# registers came out 0.88 ns after the mean of all registers at slow and
# 0.36 ns at fast, against a window of 0.8 ns. Two of the six hclk stages
# are therefore trimmed to the shortest delay cell (0.38 ns less each at
# slow, 0.17 ns at fast) and a third to the middle one (0.3 and 0.13 ns
# less). The rd_clk line keeps the longest cell in all three stages,
# because beside its mux it loses the delay of its long wire: with its
# first stage at the middle cell, the rd_clk registers reached scan_clk
# 0.869 ns before the mean of the scan_clk registers at slow in run 28.
set muxes {u_hclk_scan_delay u_hclk_mux.u_mux u_rd_clk_scan_delay u_rd_clk_mux.u_mux}
foreach cell [scan_delay_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set mux [$block findInst [dict get $muxes [lindex [split [$inst getName] .] 0]]]
    $inst setLocation {*}[$mux getLocation]
}
foreach {stage master} {
        u_hclk_scan_delay.g_stage[0].u_delay sg13g2_dlygate4sd1_1
        u_hclk_scan_delay.g_stage[1].u_delay sg13g2_dlygate4sd1_1
        u_hclk_scan_delay.g_stage[2].u_delay sg13g2_dlygate4sd2_1} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $stage]]
    if {$inst eq "NULL"} {
        error "no scan clock delay stage $stage"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "CLOCK [llength [scan_delay_cells]] scan-only delay cells beside their clock muxes"

# Each line's first stage can stand across a packet buffer macro from the
# buffer that placement's repair put on the scan clock for it (an
# sg13g2_buf_1 440 um away gave 1.35 ns at slow in run 22). The nets on
# the lines are held from repair from here on, so that buffer becomes an
# sg13g2_buf_8 now.
foreach stage {u_hclk_scan_delay.g_stage[0].u_delay u_rd_clk_scan_delay.g_stage[0].u_delay} {
    set net [[[$block findInst [string map {[ \\[ ] \\]} $stage]] findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        puts "CLOCK scan clock buffer [$driver getName] ahead of $stage upsized"
    }
}
estimate_parasitics -placement

# REPAIR
# The scan-only delays are sized above for the shift window alone, so they
# and the nets on them are held from this stage's repair (setup repair
# made rd_clk's third stage an sg13g2_buf_2 in run 23, and the rd_clk
# registers then reached scan_clk 0.84 ns before the mean). Repair stops
# on a net that reaches a dont_touch cell (RSZ-3006), hence the nets.
set scan_delays [scan_delay_cells]
set scan_nets [scan_delay_nets]
set_dont_touch $scan_delays
set_dont_touch $scan_nets
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10

# PACKET BUFFER PINS
# Routed, the packet buffer's address and data inputs saw edges of up to
# 2.4 ns against their 0.595 ns limit, where hold delay cells and long
# runs drove them. Every macro input that a cell drives, the clocks aside,
# gets a buffer of its own just outside the macro's 20 um halo, under the
# pin, as in the partition.
macro_input_buffers RM_IHPSG13_* {A_CLK B_CLK} 26 1

# Hold delay cells and the new buffers change the loads, so slew is
# repaired again with a margin. scan_mode is released for it, because
# repair leaves a constant net alone, and this one runs to the three clock
# muxes, 2 mm apart.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 30
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
global_connect
check_placement -verbose

# The delay cells stay dont_touch in the database, so that no later repair
# changes them (in run 11 the ECO swapped an rd_clk stage for an
# sg13g2_buf_8 and broke the window). The nets are released.
unset_dont_touch $scan_nets

timing_reports 4_cts
write_db $build/4_cts.odb
