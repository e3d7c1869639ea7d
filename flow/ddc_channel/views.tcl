source flow/scripts/open.tcl
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# CONSTRAINTS
# The model would count the ports' driving cell into every arc, so the
# views are written from the functional constraints without it.
set views $build/views
file mkdir $views
set source [open flow/sdc/ddc_channel_func.sdc]
set target [open $views/ddc_channel_views.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views/ddc_channel_views.sdc

# TIMING VIEW
write_timing_model -library_name ddc_channel_$corner $views/ddc_channel_$corner.lib

# ABSTRACT
# Written once, with the slow corner's session.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ddc_channel.lef
}
