# WIRE PARASITICS
# The platform's per-layer figures, with signals estimated on the layers
# that each level routes.
source $platform/setRC.tcl
if {$level eq "ddc_channel"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
} else {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}
