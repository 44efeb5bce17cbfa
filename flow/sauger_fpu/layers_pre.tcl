# Wire ECO at the top (flow/layers.tcl)
# R17's ECO ended at -53.8 ps at SS on its extraction, and the finish's threshold swap took it to
# -27.3 ps, where the worst paths were SLVT throughout. Their largest stage was a wire: the select
# net net4784 (a BUFx6f to three buffers 99 um apart) ran 79 um on M2 and took 71.8 ps, and 284
# nets on the paths under 10 ps at the ECO's end had wires of 6 ps or more. Those nets are routed
# again on M4 to M7.
set layers_slack 10.0
set layers_wire 6.0
