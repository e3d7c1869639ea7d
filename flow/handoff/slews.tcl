source [file join [file dirname [info script]] level.tcl]

# PARTITION PIN SLEWS
# Each pin of the partition gets the slowest edge that the top delivers to
# any of its copies on the late side, and the fastest on the early side.
# The views are characterized at these slews, since at an ideal edge the
# partition's own clock tree and first gates come out too fast.
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
set partition $::env(PARTITION)
set instances [get_cells -filter "ref_name == $partition" *]
if {[llength $instances] == 0} {
    error "no instance of $partition in $level"
}
set slews {}
foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] ne "input"} continue
        set port [get_property $pin lib_pin_name]
        foreach side {max min} {
            foreach edge {rise fall} {
                set slew [get_property $pin slew_${side}_$edge]
                set key [list $port $side $edge]
                if {![dict exists $slews $key]} {
                    dict set slews $key $slew
                } else {
                    dict set slews $key [tcl::mathfunc::$side [dict get $slews $key] $slew]
                }
            }
        }
    }
}

set file $::env(HANDOFF_OUT)/work/${partition}_slews_$corner.sdc
file mkdir [file dirname $file]
set target [open $file w]
dict for {key slew} $slews {
    lassign $key port side edge
    puts $target [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew $port]
}
close $target
puts "RESULT slews [dict size $slews] $file"

# PORT SLEWS
# The level's own inputs take the slews of the constraints' driving cell.
set file $::env(HANDOFF_OUT)/work/${level}_slews_$corner.sdc
set target [open $file w]
foreach port [all_inputs] {
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $target [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side \
                [get_property $port slew_${side}_$edge] [get_full_name $port]]
        }
    }
}
close $target
puts "RESULT slews [llength [all_inputs]] $file"
puts "RESULT done"
