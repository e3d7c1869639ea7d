source [file join [file dirname [info script]] level.tcl]
source [file join [file dirname [info script]] slack.tcl]
set mode $::env(MODE)

# RESOLVED CONSTRAINTS
# Read alone, so the log between the two marks must be empty.
puts "RESULT sdc begin"
read_sdc $::env(HANDOFF_OUT)/$level/${level}_${mode}_$corner.sdc
puts "RESULT sdc end"

slack_figures
puts "RESULT done"
