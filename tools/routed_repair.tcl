# Hook of the eco stage: the layout tool's own repair loop on routed wires. Each round routes and
# extracts again and takes back a round that loses. Its margins cover the spread between the one
# extraction of the stage and sign-off's corner extractions.
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -design_args [list -slew_margin $slew_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
