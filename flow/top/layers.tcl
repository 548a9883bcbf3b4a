# Routing layers and global-route capacity of the top, shared by every stage from placement on (the placement's
# congestion estimate and the global route read the capacity).
#
# Every layer keeps 0.25. Larger reductions on M2 and M3, to move long segments up and leave those layers to the
# cells' pin access, kept overflow in global routing: 0.5 and 0.4 after 6 extra iterations and 0.35 and 0.3 after
# 9 on the spread placement (density 0.35), and 0.5 and 0.4 after 19 on the packed one (runs/top_route_3.rst),
# where 0.25 on every layer needed 4.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
