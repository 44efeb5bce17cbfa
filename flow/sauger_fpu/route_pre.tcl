# Repair effort, as at the clock tree stage
set setup_repair_tns 30

# Global routing
# The router asks the timer for every net's slack in each maze pass when it weights critical nets,
# and at the top's size its first pass had not ended after 20 minutes, so timing is repaired on the
# global routes instead. Without weighting it left an overflow of one track in ten cells: eight on
# the west edge of u_tile_1, where operand wires from the pins over the channel jog onto the tile,
# and two in the north margin. The detailed router is left to clear them.
set global_route_options {-critical_nets_percentage 0 -allow_congestion}
set incremental_route_options {-allow_congestion}
