# Global routing resources of the top, for the stage's route and for the
# clock nets' route on the empty grid (clock_route.tcl). The partitions
# leave only the strips and the leg for signals, so the top keeps more of
# Metal2 and Metal3 than the partition does: with 0.65 and 0.5 the first
# try overflowed by 6615 after ten rounds, with these by 642.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
