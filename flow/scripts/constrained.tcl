# Fails on an endpoint that no clock or bound reaches. check_setup also
# lists endpoints that only asynchronous inputs reach, whose delay a
# set_max_delay bounds; those are accepted when every startpoint behind them
# is one of the named ports. Endpoints in allowed are listed and accepted.
proc check_constrained {asynchronous {allowed {}}} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
    }
    set failures {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} continue
        if {$name in $allowed} {
            puts "accepted until the partition chains are stitched: $name"
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 0} {
            set pins [get_ports -quiet $name]
        }
        set starts {}
        if {[llength $pins]} {
            set starts [lsort -unique [lmap start [get_fanin -to $pins -startpoints_only -flat] {get_full_name $start}]]
        }
        if {[llength $starts] == 0 || [llength [lmap start $starts {expr {$start in $asynchronous ? [continue] : $start}}]]} {
            lappend failures $name
        }
    }
    if {[llength $failures]} {
        puts $report
        error "unconstrained endpoints: [join $failures {, }]"
    }
}
