# Routing layers and global-route capacity of the top, shared by the placement's congestion estimate and the
# global route.
#
# The detailed router's first iteration on the first placement left most of its markers on M2 and M3 among the
# cells at the spine's west end (runs/top_signoff_1.rst). A larger reduction on M2 and M3, to move long segments
# up, did not converge: with 0.5 and 0.4 global routing still had overflow after six extra iterations, with 0.35
# and 0.3 after nine (about 1.3 minutes each), where 0.25 on every layer needed three. The cure is in the
# placement instead (flow/top/place.tcl), and every layer keeps 0.25.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
