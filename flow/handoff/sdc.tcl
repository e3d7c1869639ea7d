source [file join [file dirname [info script]] level.tcl]
source [file join [file dirname [info script]] resolve.tcl]
source [file join [file dirname [info script]] slack.tcl]
set mode $::env(MODE)
set out $::env(HANDOFF_OUT)/$level
file mkdir $out

# RESOLVED CONSTRAINTS
set ::clock_tree_built 1
set original flow/sdc/${level}_$mode.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
    set original $::env(HANDOFF_SDC)
}
if {[catch {::resolve::sdc [list $original]} lines]} {
    puts "FAIL resolve_sdc: $lines"
    exit 1
}
set target [open $out/${level}_${mode}_$corner.sdc w]
puts $target "# Written by flow/handoff/sdc.tcl from $original for the $corner corner."
puts $target "# Port delays count from the ideal clock edge and include this corner's clock"
puts $target "# latency at the register nearest the mean arrival."
puts $target ""
puts $target [join $lines "\n"]
close $target
puts "RESULT written [llength $lines] $out/${level}_${mode}_$corner.sdc"

# ORIGINAL TIMING
slack_figures
puts "RESULT done"
