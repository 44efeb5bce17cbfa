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
