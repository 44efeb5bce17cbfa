# Wire ECO at the top (flow/layers.tcl): off
# R17's ECO ended at -53.8 ps at SS on its extraction, and the finish's threshold swap took it to
# -27.3 ps, where the worst paths were SLVT throughout. Their largest stage was a wire: the select
# net net4784 (a BUFx6f to three buffers 99 um apart) ran 79 um on M2 and took 71.8 ps, and 284
# nets on the paths under 10 ps at the ECO's end had wires of 6 ps or more. Two runs routed those
# nets again (layers_slack 10, layers_wire 6):
# - R19 (incremental global route): the nets kept their old guides; -60.1 ps after the stage,
#   -34.6 ps after the finish (runs/r19_wire_eco.rst).
# - R20 (plain global route): the nets moved to M4-M6 (net4784: 1 um of M2, 55 um of M6), but
#   the detailed router's eight iterations also routed again the nets around them, and one that
#   had run 171 um on M6, net4097, came back with 29 um of M2 and 57 of M4; -78.9 ps after the
#   stage (TNS -9,586 ps), -67.0 ps after the finish (runs/r20_wire_eco.rst).
# Both ended worse than R17, so the stage passes the ECO's database through at the top until its
# routing keeps the other nets' wires.
set layers_slack ""
set layers_wire 6.0

# Routing violations of the timing ECO
# R23's ECO routed the whole top again (eco_pre.tcl) and left 31 violations after 30 iterations,
# all on 11 north and south port nets (rf_*, res_fma0_data[113], ld_data[105], ld_data[136]) whose
# M7 wires run over a tile row on the track next to a supply strap: rf_add0_b[112] on the track at
# x = 205.072 um, whose wire overlaps the VDD strap's edge at 205.058 um by 2 nm, over 48 um. The
# tech LEF's M7 spacing table asks 0.072 um from a shape wider than 0.032 um, so the tracks
# beside each 0.544 um strap whose wire comes closer are unusable (two on each side of that
# strap: 204.432, 204.496, 205.072 and 205.136 um). The router kept these long wires on such tracks
# through its iterations, with shorts on M6 and V6 where they leave M7. Here those nets are routed
# again with every such M7 track blocked while they are routed (345 blockages beside 109 straps on
# R23's ECO database). The route stage's own routing is unchanged; its violations went to the ECO.
# R24 (cffa924) ran this on R23's ECO database: the session counted 3,478 violations after its
# first iteration (2,761 metal spacing on M1 and 703 on M2 besides the rerouted nets; the ECO's
# own session had ended at 31) and stayed at 3,469 through 20 iterations, in 3.5 hours, so the
# stage is off again until that count is understood.
set layers_violations 0
set layers_keepout {M7 0.072}
set layers_end_iter 20
# As at the route stage and the ECO, what the router leaves goes on to sign-off's DRC.
set layers_violations_fatal 0
