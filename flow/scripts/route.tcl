source flow/scripts/open.tcl
read_db $build/5_1_grt.odb
read_guides $build/5_1_grt.guide

# FILL
# Plain fill only: the kit's decap cells break M1.b beside some neighbours.
# Placed ahead of detailed routing, the fill is routed around and clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
detailed_route \
    -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# One more round where the routed wires still break the ratio. The fill
# makes way for the diodes and comes back after them.
if {[check_antennas -report_file $build/5_2_antenna.rpt] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route \
        -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $build/5_2_antenna.rpt
}

write_db $build/5_2_route.odb
