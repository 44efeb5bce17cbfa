# Timing ECO at the top
# The routing that the ECO starts from may still hold violations (route_pre.tcl), and the ECO's
# router would work on all of them again. It stops after 8 iterations and goes on with what is
# left, as the route stage does.
set eco_end_iter 8
set eco_violations_fatal 0

# The signal nets that the routing's last violations name are routed again here. In R08 the
# router's iterations 5 and 6 held 42 violations (lane clocks against registers' pins, and six
# nets at one spot) and its 7th cleared them, so this acts only on a run that ends unclean.
set eco_reroute_violations 1
