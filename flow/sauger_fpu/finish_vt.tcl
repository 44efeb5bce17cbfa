# Threshold swap before fill (flow/vt_swap.tcl), on the routed parasitics that flow/finish.tcl reads
# The route stage's extraction had read the worst setup about 25 ps below sign-off's (R08: -83.1
# against -58.2 ps), with the port budgets' reference register picked before the parasitics, so
# paths are taken to +25 ps. A swap may not take a hold path at the fast corner below zero. The
# swaps stop at an SLVT share of 30%, inside the specification's 35%.
source flow/vt_swap.tcl
set vt_swap_target 25
set vt_swap_rounds 20
set vt_swap_paths 500
set vt_swap_hold 0
set vt_swap_share 0.30
set vt_swap_tolerance 0.5
vt_swap
report_flavours

# Hold on the routed parasitics
# The timing ECO places delay cells for an 8 ps margin at FF (eco_pre.tcl). R17's sign-off then
# read -0.08 ps at FF on rf_add0_b[117] to operand[1909]_reg, which the ECO had read at 8 ps or
# more before its routing and left alone, and 1.4 to 2.7 ps on four more endpoints (operand[1577],
# [611], [1645], u_ldb.request_entry[38]); R17's finish read -0.59 ps there before and after the
# swap above. R18 raised the ECO's margin to 15 ps: 531 delay cells, 67,014 neighbouring pins' nets
# routed again, and a routing that met DRT-1231 on a scan input and then stayed at 5,925
# violations. So the last hold misses are mended here, where no wire moves: endpoints under 3 ps at
# FF get cells of their hold path swapped to a slower flavour where the cell keeps 20 ps of setup
# (flow/vt_swap.tcl). On R17's finished database this swapped six rf_ input buffers (and one
# BUFx12f with 74 ps of setup) and took hold from -0.59 to +3.13 ps at FF, setup unchanged.
set vt_hold_target 3.0
set vt_hold_setup_floor 20.0
set vt_hold_paths 200
vt_hold_swap
report_flavours
