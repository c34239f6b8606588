# =====================================================================
# net_layers.tcl   routing layer range of chosen nets
# =====================================================================

# The router keeps each net of the list to the layer range as far as it
# can; pin access may leave it.
proc route_nets_on_layers {nets layers} {
    if {[llength $nets] == 0} {
        error "route_nets_on_layers: no nets given"
    }
    set_net_routing -layers $layers {*}$nets
}
