source [file join [file dirname [info script]] level.tcl]
set mode $::env(MODE)
set out $::env(HANDOFF_OUT)/$level
set library ${level}_${mode}_$corner
set views $out
if {[info exists ::env(VIEW_OUT)]} {
    set views $::env(VIEW_OUT)
}
file mkdir $views

# CONSTRAINTS
# The mode's resolved constraints at this corner, without port delays,
# driving cells and input loads. The model would count the driving cell
# into every arc and the load into the pin capacitance, though the user's
# own wire and driver stand there. The pins take the slews that they are
# driven with instead.
set ::clock_tree_built 1
set source [open $out/${level}_${mode}_$corner.sdc]
foreach line [split [read $source] "\n"] {
    regexp {^(\S*)} $line -> command
    if {$command in {set_input_delay set_output_delay set_driving_cell}} continue
    if {$command eq "set_load" && [string match {*\[all_inputs\]} $line]} continue
    eval $line
}
close $source
if {[info exists ::env(SLEWS)]} {
    read_sdc $::env(SLEWS)
}

# TIMING VIEW
write_timing_model -library_name $library $views/$library.lib

# OCV ON CHECK ARCS
source [file join [file dirname [info script]] .. scripts view_checks.tcl]
view_derate_checks $views/$library.lib

# ABSTRACT
# The blockages of write_abstract_lef cover the bounding box, which would
# take the notch of an L outline away from the chip. Each becomes the die's
# polygon.
if {$level eq "weever_ddc" && $corner eq "slow"} {
    set file $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $file
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    set outline {}
    for {set i 0} {$i < [$points size] - 1} {incr i} {
        set point [$points get $i]
        lappend outline [expr {[$point getX] / double($micron)}] [expr {[$point getY] / double($micron)}]
    }
    set box [$block getDieArea]
    set whole [format "RECT  %g %g %g %g ;" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    set source [open $file]
    set text [read $source]
    close $source
    set count [regsub -all [string map {. \\.} $whole] $text "POLYGON $outline ;" text]
    if {$count == 0} {
        error "no blockage over the die box ($whole) in $file"
    }
    set target [open $file w]
    puts -nonewline $target $text
    close $target
    puts "RESULT abstract $file [expr {[llength $outline] / 2}] corners on $count layers"
    source [file join [file dirname [info script]] .. scripts pin_antenna.tcl]
    pin_antenna_lef $file
}
puts "RESULT done"
