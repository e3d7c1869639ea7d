source flow/scripts/open.tcl
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# CONSTRAINTS
# The model would count the ports' driving cell into every arc, the input
# loads into the pin capacitance and the port budgets into the output
# arcs, though the top's own drivers, wires and registers stand there. The
# views are therefore written from the functional constraints without
# them. In run 14, with all three in, the views were optimistic against
# flat timing by up to 0.16 ns of hold at the boundary.
set views $build/views
file mkdir $views
set source [open flow/sdc/ddc_channel_func.sdc]
set target [open $views/ddc_channel_views.sdc w]
foreach line [split [read $source] "\n"] {
    regexp {^(\S*)} $line -> command
    if {$command in {set_driving_cell set_input_delay set_output_delay}} continue
    if {$command eq "set_load" && [string match {*\[all_inputs\]} $line]} continue
    puts $target $line
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views/ddc_channel_views.sdc

# TIMING VIEW
write_timing_model -library_name ddc_channel_$corner $views/ddc_channel_$corner.lib
source flow/scripts/view_checks.tcl
view_derate_checks $views/ddc_channel_$corner.lib

# ABSTRACT
# Written once, with the slow corner's session.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ddc_channel.lef
    source flow/scripts/pin_antenna.tcl
    pin_antenna_lef $views/ddc_channel.lef
}
