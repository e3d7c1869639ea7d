# WIRE PARASITICS
# The platform's per-layer figures, resistance and capacitance taken 11% up
# at slow and down at fast. These are estimates, not extraction: sign-off's
# extraction, which the final stage and the hold ECO use, scales
# capacitance alone by 12% and leaves resistance as extracted, so the
# estimates carry 11% more resistance at slow and 11% less at fast. The
# platform's Metal5 capacitance (0.086 fF/um) is half of what extraction
# gives: fitted over the routed nets of run 14 it came out at 0.178 fF/um in the
# partition and 0.194 fF/um at the top, nominal. The top runs a third of
# its long nets on Metal5, so estimates put their edges at a third of the
# extracted figure (0.28 against 0.89 ns at slow) and the ECO met 41 slow
# nets. Metal5 is therefore estimated at 0.185 fF/um.
set rc_factors {slow 1.11 typ 1.0 fast 0.89}
set rc_file [open $platform/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
lappend rc_lines "set_layer_rc -layer Metal5 -capacitance 1.85E-04"
foreach view $corners {
    set factor [dict get $rc_factors $view]
    foreach line $rc_lines {
        if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
        set words {}
        set scale 0
        foreach word [lrange $line 1 end] {
            if {$scale} {
                set word [expr {$word * $factor}]
            }
            set scale [expr {$word in {-resistance -capacitance}}]
            lappend words $word
        }
        if {[llength $corners] > 1} {
            lappend words -corner $view
        }
        [lindex $line 0] {*}$words
    }
}

if {$level eq "ddc_channel"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
} else {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}
