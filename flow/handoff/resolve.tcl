namespace eval ::resolve {
    variable query_commands {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
        all_inputs all_outputs all_clocks all_registers current_design
    }
    variable constraint_commands {
        create_clock create_generated_clock group_path
        set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
        set_clock_groups set_clock_gating_check set_sense set_ideal_network
        set_timing_derate set_case_analysis set_logic_zero set_logic_one set_disable_timing
        set_max_fanout set_max_transition set_max_capacitance
        set_driving_cell set_drive set_input_transition set_load
        set_input_delay set_output_delay
        set_false_path set_max_delay set_min_delay set_multicycle_path
    }

    # Control flow, arithmetic and lists are resolved by evaluation, and
    # nothing else of Tcl is left to an SDC.
    variable tcl_commands {
        set if for foreach while expr incr list lappend lindex llength lrange
        concat join split string format info
    }

    # The helper that gives port budgets against the mean clock arrival
    variable helper /opt/signoff/sdc.tcl

    variable queries {}
    variable references {}
    variable written {}
}

proc ::resolve::fail {message} {
    error "cannot resolve: $message"
}

proc ::resolve::query {command args} {
    variable queries
    set result [uplevel #0 [list $command {*}$args]]
    if {[llength $result] == 0} {
        fail "$command $args matches nothing"
    }
    dict set queries $result "\[[list $command {*}$args]\]"
    return $result
}

proc ::resolve::source_helper {args} {
    variable helper
    variable child
    if {$args ne [list $helper]} {
        fail "source $args"
    }
    uplevel #0 [list source $helper]
    interp alias $child at_mean_arrival {} ::resolve::at_mean_arrival
    interp alias $child mean_clock_arrival {} ::resolve::mean_clock_arrival
    return
}

proc ::resolve::at_mean_arrival {clock} {
    variable references
    set words [::at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0} {
        dict set references [lindex $words $index+1] 1
    }
    return $words
}

proc ::resolve::mean_clock_arrival {args} {
    return [::mean_clock_arrival {*}$args]
}

# Latency of a clock's edge at a pin, early (min) or late (max), over both
# transitions at the pin, as OpenSTA takes it for a reference pin.
proc ::resolve::pin_latency {pin clock clock_edge side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach transition {rise fall} {
        dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
            lassign $key name corner edge
            if {$name eq $clock && $edge eq $clock_edge} {
                lappend found $time
            }
        }
    }
    if {![llength $found]} {
        fail "no $side arrival of $clock at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# A port delay against a reference pin becomes a delay against the ideal
# clock edge at the same corner. OpenSTA counts the pin's late latency
# into a -max delay and its early latency into a -min delay, for inputs
# and outputs alike, and the number does the same.
proc ::resolve::fold_reference {command arguments} {
    set index [lsearch -exact $arguments -reference_pin]
    set pin [lindex $arguments $index+1]
    set arguments [lreplace $arguments $index $index+1]
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    set clock_edge [expr {"-clock_fall" in $arguments ? "fall" : "rise"}]
    set sides {}
    foreach side {max min} {
        if {"-$side" in $arguments} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }

    # The delay is the word before the object list.
    set position [expr {[llength $arguments] - 2}]
    set delay [lindex $arguments $position]
    if {![string is double -strict $delay]} {
        fail "$command without a delay before its objects"
    }
    set results {}
    foreach side $sides {
        set latency [pin_latency $pin $clock $clock_edge $side]
        if {$command eq "set_input_delay"} {
            set folded [expr {$delay + $latency}]
        } else {
            set folded [expr {$delay - $latency}]
        }
        set words [lreplace $arguments $position $position [format %.4f $folded]]
        set words [lsearch -all -inline -not -exact $words -max]
        set words [lsearch -all -inline -not -exact $words -min]
        lappend results [linsert $words end-2 -$side]
    }
    return $results
}

proc ::resolve::word {argument} {
    variable queries
    if {[dict exists $queries $argument]} {
        return [dict get $queries $argument]
    }
    if {[string match *_p_* $argument]} {
        fail "objects '$argument' that no single query returned"
    }
    if {[string is double -strict $argument] || [regexp {^-[A-Za-z_]+$} $argument]} {
        return $argument
    }
    if {[regexp {^[A-Za-z0-9_.*/\[\]]+$} $argument]} {
        return [list $argument]
    }
    fail "argument '$argument'"
}

proc ::resolve::constraint {command args} {
    variable references
    variable written

    # Applied as written, so that later budgets see the same design state
    uplevel #0 [list $command {*}$args]

    set forms [list $args]
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
        if {![dict exists $references [lindex $args $index+1]]} {
            fail "$command with a reference pin that at_mean_arrival did not give"
        }
        set forms [fold_reference $command $args]
    }
    foreach form $forms {
        set line [list $command]
        foreach argument $form {
            lappend line [word $argument]
        }
        lappend written [join $line " "]
    }
    return
}

# The files' constraints, in order, each as one plain command of queries as
# written, names and numbers. The SDC runs in a bare interpreter, and the
# originals are applied to the design as they come. Whatever cannot be
# written back that way stops the run, so that no constraint is dropped.
proc ::resolve::sdc {files} {
    variable child
    variable query_commands
    variable constraint_commands
    variable tcl_commands
    variable queries {}
    variable references {}
    variable written {}

    set child [interp create]
    foreach command [$child eval {info commands}] {
        if {$command ni $tcl_commands} {
            $child hide $command
        }
    }
    foreach command $query_commands {
        interp alias $child $command {} ::resolve::query $command
    }
    foreach command $constraint_commands {
        interp alias $child $command {} ::resolve::constraint $command
    }
    interp alias $child source {} ::resolve::source_helper
    $child eval [list set ::clock_tree_built $::clock_tree_built]

    foreach file $files {
        if {[catch {$child invokehidden source $file} message options]} {
            interp delete $child
            set line ?
            regexp {\(file "[^"]*" line (\d+)\)} [dict get $options -errorinfo] -> line
            error "$file line $line: $message"
        }
    }
    interp delete $child
    return $written
}
