# The top's abstract as the hand-off writes it, from any final database,
# so that two releases' pins can be compared.
read_db $::env(ABSTRACT_DB)
set file $::env(ABSTRACT_LEF)
file mkdir [file dirname $file]
write_abstract_lef -bloat_occupied_layers $file

# The die box blockages become the die's polygon, as in the hand-off.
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
if {[regsub -all [string map {. \\.} $whole] $text "POLYGON $outline ;" text] == 0} {
    error "no blockage over the die box in $file"
}
set target [open $file w]
puts -nonewline $target $text
close $target
source flow/scripts/pin_antenna.tcl
pin_antenna_lef $file
