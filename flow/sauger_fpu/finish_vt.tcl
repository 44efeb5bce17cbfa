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
