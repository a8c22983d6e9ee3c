# Global routing capacity

# Give each layer a little more of its tracks than the placer assumed. At the
# placer's reserve, the edges at the elbow of the L and below lane A's pin edge
# overflowed by one to five tracks.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Hold the spare tie nets to the lowest layers, where the router can
if { [info exists ::env(TIE_ROUTING_TCL)] } {
  source $::env(TIE_ROUTING_TCL)
}
