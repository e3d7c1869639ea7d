# Global route of the top's clock nets alone, on the empty grid, from the
# global-route stage's database after its partition antennas. The stage
# (grt.tcl) runs it in a session of its own, because the list of nets that
# set_nets_to_route gives the router stays for the rest of a session, and
# takes from it the route of each clock net whose route among the signals
# came out much longer.
source flow/scripts/open.tcl
read_db $build/5_1_clock_input.odb
source flow/weever_ddc/grt_layers.tcl
# The nets go to the router as database objects: set_nets_to_route takes
# names and looks them up in the timing graph, which does not find the
# database's escaped names (the gated HUFF clocks, u_register_bank.g_huff\[0\]
# and the like), and leaves those nets out with an STA-0361 warning.
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        grt::add_net_to_route $net
        incr count
    }
}
puts "CLOCK ROUTE $count clock nets"
global_route -verbose
write_global_route_segments $build/5_1_clock.seg
