source flow/scripts/open.tcl
read_db $build/3_place.odb
read_sdc flow/sdc/ddc_channel_func.sdc
source flow/scripts/parasitics.tcl
estimate_parasitics -placement

# TRIAL TREE
# The model counts the clock pin's tree into every arc, and the placed
# partition's clock is still one net of every flop. A trial tree, kept out of
# the saved database, gives the arcs a latency near the real one. It takes
# the buffers of the tree stage.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 \
    -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150
set ::clock_tree_built 1
read_sdc flow/sdc/ddc_channel_func.sdc
estimate_parasitics -placement

# PLACED VIEWS
# These views carry estimated wires and the trial tree until the routed views
# replace them. The port driver is taken off, because the model would count
# it into every arc.
set_input_transition 0.0 [all_inputs]
file mkdir $build/abstract
write_timing_model -library_name ddc_channel_$corner $build/abstract/ddc_channel_$corner.lib
write_abstract_lef -bloat_occupied_layers $build/abstract/ddc_channel.lef
source flow/scripts/pin_antenna.tcl
pin_antenna_lef $build/abstract/ddc_channel.lef
