# ROUTING RESOURCES
# Left to itself the global router keeps the tile's wiring on M2 and M3 (47%
# and 41% of their tracks on the placed tile of r08, against 6% and 4% on M5
# and M6), and detailed routing then spends its time on M2 beside the cells'
# M1 pins. Derating the lower layers more than the upper ones moves wiring up:
# with the values below, M2 holds 61% of a track supply cut by 65%, M5 and M6
# 15% and 12%, and the placed tile still routes with no overflow (r08).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
