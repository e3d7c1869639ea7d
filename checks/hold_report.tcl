source [file join [file dirname [info script]] sta_levels.tcl]

set report $::env(LEVELS_OUT)/hold.rpt
file mkdir $::env(LEVELS_OUT)

# SUMMARY
with_output_to_variable worst { report_worst_slack -min -digits 3 }
with_output_to_variable total { report_tns -min -digits 3 }
if {![regexp {worst slack \S+ (\S+)} $worst -> wns] || ![regexp {tns \S+ (\S+)} $total -> tns]} {
    error "cannot read hold slack: $worst $total"
}
set channel [open $report w]
puts $channel "Hold report of $::env(LEVELS_TOP), mode $::env(LEVELS_MODE), corner $::env(LEVELS_CORNER)"
puts $channel "Netlists: $::env(LEVELS_NETLISTS)"
puts $channel "Parasitics: $::env(LEVELS_SPEF) $::env(LEVELS_BLOCK_SPEF)"
puts $channel "Constraints: $::env(LEVELS_SDC)"
puts $channel ""
puts $channel "WNS hold (ns): $wns"
puts $channel "TNS hold (ns): $tns"
puts $channel ""
close $channel

# WORST PATHS
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $report

puts "RESULT hold $wns $tns $report"
puts "RESULT done"
