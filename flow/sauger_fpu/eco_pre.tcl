# Timing ECO at the top
# The routing that the ECO starts from may still hold violations (route_pre.tcl), and the ECO's
# router works on all of them again; it runs until the routing is clean, as the route stage's did
# in R08 (eight iterations) and R09 (eight).
set eco_end_iter 64
set eco_violations_fatal 1

# The signal nets that the routing's last violations name are routed again here. In R08 the
# router's iterations 5 and 6 held 42 violations (lane clocks against registers' pins, and six
# nets at one spot) and its 7th cleared them, so this acts only on a run that ends unclean.
set eco_reroute_violations 1

# Hold and slew on the routed parasitics
# Sign-off of R09 read hold at -8.0 ps at FF (input-port paths from iss_ldb_entry into the buffer's
# request registers), which the route stage had aimed at a reference register 17 ps off the mean;
# with the parasitics read first, the finish of R10b read -7.9 ps, within 2 ps of sign-off. So
# endpoints under 3 ps at FF get delay cells, and a clean routing passes through untouched, since
# the ECO's router revisits the whole top (71 minutes on 8 threads in R10a). R09 also left seven
# pins over the 320 ps slew limit at SS, which repair_design fixes here on the routed parasitics,
# keeping slews and loads 5% inside their limits.
set eco_hold_margin 3
set eco_repair_design_options {-slew_margin 5 -cap_margin 5}
# repair_design times its nets with its own wire estimate: in R13 it left place4479/Y at 338.8 ps
# and place4483/Y at 330.6 ps, which the ECO's session read on the extracted routes as sign-off
# did. Output pins over the limit less 5% on the routes' parasitics are sized up (flow/eco.tcl).
set eco_slew_limit 304

# Setup on the routed parasitics
# R11's routing read -130 ps at the ECO's start, on input paths from ld_entry whose decode net
# (one BUFx24, 127 loads) took about 200 ps of wire to its far loads once routed; repair_design
# here took it to -59 ps with one buffer. repair_timing then reached -24 ps by resizing 416 cells
# and cloning 9, but the detailed router stopped 45 minutes later with DRT-1231 (no access point)
# on a scan pin, operand[2045]_reg/SI, and R12 and R13 left setup to the finish's threshold swap,
# which took R13 from -74.3 to -48.6 ps and no further, since the worst paths were then SLVT
# throughout. On R13's routed database repair_timing took -75.1 to -25.7 ps (688 threshold swaps,
# 230 cells sized up, 46 cloned, 84 pin swaps; TNS -21,759 to -1,051 ps) in 5 minutes. The ECO now
# routes again every net that changed pins, leaves threshold twins in place, and meets DRT-1231 by
# removing the named pins' wires and routing again (flow/eco.tcl).
set eco_repair_timing_options {-repair_tns 30}
