# Useful skew for the late issue inputs
# The issue ports arrive 555 ps after the registers' mean clock arrival, and the operand lanes at
# the ends of the spine, where the selects' longest wires end, are clocked 20 to 30 ps before that
# mean (R10b: fma1_a lane 0, -49.7 ps). Each lane gate whose registers miss setup from an issue
# port after repair gets delay buffers in front of it, one about 24 ps at SS, as long as its
# registers stay within 40 ps after the mean, inside sign-off's port-skew limit of 55.6 ps. Only
# the misses are taken, since every skewed register also moves the mean that all port budgets
# count from: a trial that skewed the 68 lane gates within 25 ps of a miss moved it 12 ps
# later, and the worst path of the other ports lost 25 ps. Their
# paths into the tiles keep 100 ps and more (R10b), and their hold from the rf_ ports and the
# bypass buses is repaired again below.
set skew_limit 40.0
set skew_step 24.0
set skew_target 3.0
set slow [lindex $corners 0]
estimate_parasitics -placement
set mean [register_mean $slow]
set misses [dict create]
foreach path [find_timing_paths -from [get_ports iss_*] -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max $skew_target] {
  set pin [get_property $path endpoint]
  set sta_inst [$pin instance]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
  set inst [sta::sta_to_db_inst $sta_inst]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set head [group_head [clock_drivers $inst]]
  if {$head eq "free" || ![string match *u_lane_gate* [$head getName]]} continue
  set slack [get_property $path slack]
  set key [$head getName]
  if {![dict exists $misses $key] || $slack < [lindex [dict get $misses $key] 0]} {
    dict set misses $key [list $slack $head [$sta_inst find_pin CLK]]
  }
}

set skewed 0
set skew_cells 0
dict for {key miss} $misses {
  lassign $miss slack head clock_pin
  set offset [expr {[clock_arrival_ps $clock_pin $slow] - $mean}]
  set wanted [expr {int(ceil(($skew_target - $slack) / $skew_step))}]
  set room [expr {int(floor(($skew_limit - $offset) / $skew_step))}]
  set count [expr {min($wanted, $room)}]
  puts [format "cts: skew %s: setup %.1f ps, clock %+.1f ps from the mean, %d delay buffers" $key $slack $offset [expr {max($count, 0)}]]
  if {$count < 1} continue
  set input [head_input $head]
  set box [$head getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set source [$input getNet]
    set net [make_net "${key}_late_$index"]
    $input disconnect
    $input connect $net
    make_buffer "${key}_late_${index}_buf" BUFx4_ASAP7_75t_L [micron [$box xMin]] [micron [$box yMin]] $source $net
    incr skew_cells
  }
  incr skewed
}
puts "cts: useful skew on $skewed lane gates, $skew_cells delay buffers"

# Hold after the skew
if {$skew_cells > 0} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 8
  report_worst_slack -max
  report_worst_slack -min
}

# Early port registers of the ungated tree, on the legalized tree
# The port-register balance of the tree hook saw no early group of the ungated tree, nor did the
# same move before legalization here (18 registers 54 ps early at most), but once the stage's
# repair and hold buffers were legalized (9.4 um average displacement), the same parasitics put
# 18 port registers below two upper buffers of that tree 52 to 80 ps before the mean (R13's
# 5_cts.odb; R11a's sign-off read 90 ps). So the legalization runs here first and the move is
# made on the legalized tree; the stage's own legalization then places the new buffers. Their
# registers' hold is left to the route stage's repair, as for every other cell that legalization
# moves.
detailed_placement
set early_cells 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [delay_early_leaves $slow $balance_window] moved earliest
  puts [format "cts: ungated port registers round %d: earliest group %.1f ps before the mean, %d groups moved" \
    $round $earliest $moved]
  if {!$moved} break
  incr early_cells $moved
  detailed_placement
}
