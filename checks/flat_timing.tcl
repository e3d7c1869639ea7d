source [file join [file dirname [info script]] sta_levels.tcl]

# SLACK
foreach side {max min} {
    with_output_to_variable text "report_worst_slack -$side -digits 3"
    if {![regexp {worst slack \S+ (\S+)} $text -> worst]} {
        error "cannot read worst slack: $text"
    }
    with_output_to_variable text "report_tns -$side -digits 3"
    if {![regexp {tns \S+ (\S+)} $text -> total]} {
        error "cannot read tns: $text"
    }
    puts "RESULT slack $side $worst $total"
}

# WORST PATHS
file mkdir $::env(LEVELS_OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(LEVELS_OUT)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(LEVELS_OUT)/hold_paths.rpt

puts "RESULT done"
