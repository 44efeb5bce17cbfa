# Timing ECO at the top
# The routing that the ECO starts from may still hold violations (route_pre.tcl), and the ECO's
# router would work on all of them again. It stops after 8 iterations and goes on with what is
# left, as the route stage does.
set eco_end_iter 8
set eco_violations_fatal 0

# The signal nets that the routing's last violations name are routed again here: in R08 the
# router's last iterations held 42 violations, most of them between a lane clock and a register's
# pin, or among six nets at one spot, which its own repair did not clear.
set eco_reroute_violations 1
