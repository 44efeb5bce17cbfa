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

# Capture registers
# vt_swap leaves sequential cells alone. In R23 it took the top from -33.27 to -3.53 ps and stopped
# with five endpoints under zero, all operand registers of the FMA pipe 0 a-operand feeder
# (operand[10], [2], [16], [6] and [5]_reg, SDFHx1 in RVT) at the end of paths that were SLVT
# throughout; sign-off read -2.7 ps at operand[10]_reg, whose RVT setup time of 21.1 ps was the
# largest stage left that no wire sets. So each capture register of an endpoint under
# flop_swap_target at the slow corner takes its LVT twin, which has the same layout apart from
# the implant layers; a register on a hold path under vt_swap_hold at the fast corner goes back. A
# probe on R23's finished database, with the 20 endpoints under +5 ps swapped, read +1.19 ps
# (flow's view) with the worst hold at FF unchanged at 4.71 ps.
set flop_swap_target 5.0
proc capture_flop_swap {target} {
  global vt_swap_hold
  set start_setup [vt_worst_ps max slow]
  set start_hold [vt_worst_ps min fast]
  set swapped [dict create]
  foreach path [vt_paths max slow 1000 $target] {
    set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [$inst getMaster]
    if {![$master isSequential] || [dict exists $swapped [$inst getName]]} continue
    if {![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      utl::error FLW 75 "flop swap: [$master getName] has no LVT twin"
    }
    dict set swapped [$inst getName] [list $inst $master]
    $inst swapMaster $twin
  }
  set reverted 0
  foreach path [vt_paths min fast 2000 $vt_swap_hold] {
    foreach inst [vt_path_insts $path] {
      if {![dict exists $swapped [$inst getName]]} continue
      $inst swapMaster [lindex [dict get $swapped [$inst getName]] 1]
      dict unset swapped [$inst getName]
      incr reverted
    }
  }
  set end_setup [vt_worst_ps max slow]
  set end_hold [vt_worst_ps min fast]
  puts [format "flop swap: %d capture registers to LVT, %d put back for hold; setup %.2f -> %.2f ps at slow, hold %.2f -> %.2f ps at fast" \
    [dict size $swapped] $reverted $start_setup $end_setup $start_hold $end_hold]
  if {$end_setup < $start_setup} {
    utl::error FLW 76 "flop swap: setup went from [format %.2f $start_setup] to [format %.2f $end_setup] ps"
  }
}
capture_flop_swap $flop_swap_target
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
