# Modulator routing layers

# Route signals and clocks on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Cut the capacity that global routing sees, hardest on Metal2 and Metal3,
# which carry most pin access. This spreads the routes and keeps detailed
# routing short. A cut of 0.65 on Metal2 leaves five of its tracks in a
# routing cell, one short of what pin access needs in the densest cells.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
