# The top's timing passes on the routed database (flow/scripts/eco.tcl).
#
# INCREMENTAL GLOBAL ROUTES
# The global-route stage gives a few clock nets the route that they take on
# the empty grid (grt.tcl), which leaves some edges of the strips over
# their global-routing capacity; the detailed route clears them. Each pass
# here ends its incremental global route on that grid, and without
# -allow_congestion the router goes on ripping up and routing again the
# nets across the edges over capacity, clock nets among them, and stops
# with GRT-0116 if the overflow stays. In the development build of
# run record 47 the first pass was still doing so after 80 minutes. So
# the top's passes allow the congestion, as release 1.2's ECO does since
# commit abd19cb (design review, row E16), and route only the nets that the
# pass changed. The partition's passes leave no overflow and keep the
# shared script as it is.
rename global_route global_route_shared
proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    global_route_shared {*}$args
}
source flow/scripts/eco.tcl
