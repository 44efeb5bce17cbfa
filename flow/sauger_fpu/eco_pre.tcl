# Timing ECO at the top
# The routing that the ECO starts from may still hold violations (route_pre.tcl), and the ECO's
# router works on all of them again, as the route stage's did in R08 (clean after eight iterations)
# and R09 (eight).

# Pins without access (DRT-1231)
# R22's ECO stopped four times on DRT-1231, each time on a scan pin that its log had not named
# (operand[358]_reg/SE, u_ldb.gen_entry[5].valid[0]_reg/SE, operand[1497]_reg/SI,
# operand[1106]_reg/SI): removing the named pin's net and routing again found the next one, about
# 10 to 30 minutes apart, and the stage failed after its three retries (130 minutes). Here the first
# DRT-1231 removes every signal wire and the top is routed again along its global routes, which is
# about one detailed route of the top (R22's route stage: 61 minutes for its first five iterations).
set eco_access_fallback all
# A full routing of the top has not come out clean since resistance-aware global routing: R22's
# route stage left 28 violations after 20 iterations (17 to 36 from its 9th on), all on 15 north
# and south port nets against the supply straps and the tiles' M6 pins. A full routing in the ECO
# stops after 30 iterations and goes on with what is left, as the route stage does; the count
# stands in reports/6_eco_drc.rpt and sign-off's DRC shows each one.
set eco_end_iter 30
set eco_violations_fatal 0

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
# R14 placed its hold chains for a 3 ps margin and sign-off read +0.6 ps at FF after the finish's
# threshold swap, while flat timing, which sees the tiles' registers, read -3.4 ps on an rf_ input
# (rf_add0_a[116] to operand[1652]_reg); the chains go before the rf_ input buffers, which keep
# over 200 ps of setup, so the margin is now 8 ps.
set eco_hold_margin 8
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
# In R14 that repair (-69.7 -> -11.1 ps on its estimate: 878 cells resized, 45 cloned, 120 pin
# swaps) read -89.2 ps once routed and extracted: its clones and the nets that they took over had
# no parasitics in the session (EST-0027, wire-load models), and a cloned BUFx4 took 135.9 ps to
# its far loads. The finish's threshold swap then took -90.4 to -45.4 ps. So the ECO repairs by
# sizing and threshold swaps alone, whose nets keep their extracted parasitics: on R14's routing a
# probe of the ECO up to routing read -69.7 -> -43.5 ps (906 cells resized, 643 of them threshold
# swaps), against the -11.1 ps that the clones had promised.
set eco_repair_timing_options {-repair_tns 30 -skip_gate_cloning -skip_buffering -skip_pin_swap -skip_buffer_removal}

# Nets on the memories' pins
# R16's ECO routing stopped twice in its third iteration with DRT-1231, on
# u_ldb.u_ram_3.u_macro/rdata_out[11] and then rdata_out[12], whose nets the ECO had not touched,
# while the memory's read-data nets that the ECO rerouted as neighbours' nets raised none. The router
# takes a pin into a window where the net's kept wires end on it and needs one of its access
# points of this run in that window; the kept wires of a memory pin can end where this run has
# none (as the router's source reads; the access points of R16's two runs were not compared). The
# memories' 593 nets (832 pins) are routed again with the ECO's nets.
set eco_reroute_masters {fakeregfile_64x64}
