proc fail {message} {
    puts "FAIL cell_kinds: $message"
    exit 1
}

# RULES
# The first rule that matches an instance decides its kind. Names are those
# that the flow's scripts and OpenROAD's repairs give, masters those of the
# kit. Each rule is: group, kind, instance-name globs, master globs.
set rules {
    excluded  fill              {}                                {sg13g2_fill_* sg13g2_decap_* *tap*}
    antenna   "antenna repair"  {ANTENNA*}                        {sg13g2_antenna*}
    antenna   "partition edge"  {partition_antenna_*}             {sg13g2_antenna*}
    tie       "tie cells"       {*}                               {sg13g2_tiehi* sg13g2_tielo*}
    clock     "repeaters"       {clk*_repeat[0-9]*}               {sg13g2_buf_*}
    clock     "tree buffers"    {clkbuf_* delaybuf_*}             {*}
    clock     "dummy loads"     {clkload*}                        {*}
    clock     "trunks and pads" {clktrunk_*}                      {*}
    clock     "taps"            {clktap_*}                        {*}
    clock     "split copies"    {*_split[0-9]*}                   {*}
    clock     "gates"           {*}                               {sg13g2_slgcp* sg13g2_lgcp*}
    clock     "muxes"           {*clk_mux.u_mux}                  {sg13g2_mux2*}
    clock     "scan delays"     {*scan_delay.*}                   {sg13g2_dlygate*}
    hold      "repair cells"    {hold[0-9]*}                      {*}
    hold      "ECO mends"       {hold_mend*}                      {*}
    repair    "placement"       {place[0-9]*}                     {sg13g2_buf_* sg13g2_inv_*}
    repair    "fanout"          {fanout[0-9]*}                    {sg13g2_buf_* sg13g2_inv_*}
    repair    "long wires"      {wire[0-9]*}                      {sg13g2_buf_* sg13g2_inv_*}
    repair    "slew"            {load_slew[0-9]* slew_drive* eco_slew_drive* max_cap[0-9]*} {sg13g2_buf_* sg13g2_inv_*}
    repair    "timing"          {rebuffer[0-9]* split[0-9]* gate_clone[0-9]*} {*}
    repair    "ports"           {input[0-9]* output[0-9]*}        {sg13g2_buf_*}
    repair    "macro inputs"    {macro_input_*}                   {sg13g2_buf_*}
    logic     "ECO copies"      {eco_cell_*}                      {sg13g2_*}
    flops     "scan"            {_* u_*}                          {sg13g2_sdf*}
    flops     "plain"           {_* u_*}                          {sg13g2_df* sg13g2_dl*}
    logic     "synthesis"       {_* u_*}                          {sg13g2_*}
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Synthesis names a clock inverter or mux like any other gate, so a gate that
# drives a clock net counts with the tree.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        return [list excluded fill]
    }
    foreach {group kind names masters} $::rules {
        if {[matches $name $names] && [matches $master $masters]} {
            if {$group eq "logic" && [drives_clock $inst]} {
                return [list clock "inverters and gates on clock nets"]
            }
            return [list $group $kind]
        }
    }
    return [list unclassified unclassified]
}

# LEVELS
if {![info exists ::env(CELLS_LEVELS)] || [llength $::env(CELLS_LEVELS)] == 0} {
    fail "set CELLS_LEVELS to level=database pairs"
}
set partition ""
if {[info exists ::env(CELLS_PARTITION)]} {
    set partition $::env(CELLS_PARTITION)
}
set out ""
if {[info exists ::env(CELLS_OUT)]} {
    set out $::env(CELLS_OUT)
    file mkdir $out
}

set levels {}
foreach pair $::env(CELLS_LEVELS) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> level path]} {
        fail "cannot read '$pair' as level=database"
    }
    if {![file readable $path]} {
        fail "$level: no database at $path"
    }

    # Each level in a database of its own
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} problem]} {
        fail "$level: cannot read $path: $problem"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$level: no design in $path"
    }
    set block [$chip getBlock]

    set counts [dict create]
    set unclassified {}
    set unplaced {}
    set copies [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr copies [$master getName]
            dict incr counts [list excluded "macros and partitions"]
            continue
        }
        set key [kind_of $inst]
        dict incr counts $key
        if {[lindex $key 0] eq "unclassified"} {
            lappend unclassified "[$inst getName] ([$master getName])"
        }
        if {[lindex $key 0] ne "excluded" && ![$inst isPlaced]} {
            lappend unplaced [$inst getName]
        }
    }
    if {[dict size $counts] == 0} {
        fail "$level: no instance in $path"
    }
    lappend levels $level $counts $copies
    dict set unplaced_of $level $unplaced
    dict set unclassified_of $level $unclassified
}

# TABLE
set groups {logic flops clock repair hold tie antenna unclassified}
set names [lmap {level counts copies} $levels {set level}]
set lines {}
lappend lines [format "%-12s %-34s %s" group kind [join [lmap name $names {format %12s $name}] ""]]
set kinds {}
foreach {group kind names_unused masters_unused} $rules {
    if {[lsearch -exact $kinds [list $group $kind]] < 0} {
        lappend kinds [list $group $kind]
    }
}
lappend kinds [list clock "inverters and gates on clock nets"] [list unclassified unclassified] [list excluded "macros and partitions"]

set totals [dict create]
foreach group [concat $groups excluded] {
    foreach key $kinds {
        if {[lindex $key 0] ne $group} continue
        set row [format "%-12s %-34s" $group [lindex $key 1]]
        set any 0
        foreach {level counts copies} $levels {
            set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
            append row [format %12d $count]
            incr any $count
            if {$group ne "excluded"} {
                dict incr totals "$level $group" $count
                dict incr totals "$level all" $count
            }
        }
        if {$any > 0 || $group eq "flops"} {
            lappend lines $row
        }
    }
    if {$group ne "excluded"} {
        set row [format "%-12s %-34s" $group "(all)"]
        foreach {level counts copies} $levels {
            append row [format %12d [dict get $totals "$level $group"]]
        }
        lappend lines $row ""
    }
}
set row [format "%-47s" "placed cells other than fill and macros"]
foreach {level counts copies} $levels {
    append row [format %12d [dict get $totals "$level all"]]
}
lappend lines $row

# WHOLE DESIGN
# The top holds the partitions as blocks, so the partition level counts once
# for every copy that the other levels place.
if {$partition ne ""} {
    set times [dict create]
    foreach {level counts copies} $levels {
        dict set times $level 1
    }
    if {![dict exists $times $partition]} {
        fail "no level named $partition"
    }
    set placed 0
    foreach {level counts copies} $levels {
        if {[dict exists $copies $partition]} {
            incr placed [dict get $copies $partition]
        }
    }
    if {$placed == 0} {
        fail "no level places $partition"
    }
    dict set times $partition $placed

    set parts [lmap level $names {format "%d x %s %d" [dict get $times $level] $level [dict get $totals "$level all"]}]
    lappend lines "" "Whole design ([join $parts { + }]):"
    foreach group [concat $groups all] {
        set sum 0
        foreach level $names {
            incr sum [expr {[dict get $times $level] * [dict get $totals "$level $group"]}]
        }
        lappend lines [format "%-47s%12d" [expr {$group eq "all" ? "placed cells other than fill and macros" : $group}] $sum]
    }
}

set text [join $lines \n]
puts $text
if {$out ne ""} {
    set channel [open $out/cell_kinds.txt w]
    puts $channel $text
    close $channel
}

# VERDICT
set problems {}
foreach level $names {
    set list [dict get $unclassified_of $level]
    if {[llength $list]} {
        puts "$level unclassified:"
        foreach item $list {
            puts "  $item"
        }
        lappend problems "$level has [llength $list] unclassified instances"
    }
    set list [dict get $unplaced_of $level]
    if {[llength $list]} {
        lappend problems "$level has [llength $list] unplaced instances ([lrange $list 0 4])"
    }
}
if {[llength $problems]} {
    fail [join $problems "; "]
}
puts "PASS cell_kinds: [join [lmap level $names {format "%s %d" $level [dict get $totals "$level all"]}] {, }]"
