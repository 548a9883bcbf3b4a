source flow/partition/settings.tcl

# Routing up to M7 would take the top's layer, so the floorplan check must reject it.
set max_routing_layer M7
