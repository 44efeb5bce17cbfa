# Repair effort, as at the clock tree stage
set setup_repair_tns 30

# Timing-driven global routing
# The router asks the timer for every net's slack in each maze pass, and at the top's size its
# first pass had not ended after 20 minutes. Timing is repaired on the global routes instead.
set global_route_options {-critical_nets_percentage 0}
