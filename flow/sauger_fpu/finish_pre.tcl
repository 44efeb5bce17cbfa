# M7 track keepouts
# The route stage blocked each M7 track beside a supply strap (flow/sauger_fpu/route_pre.tcl), and
# the blockages stood through the timing ECO. They go before the checkpoint and the views; any
# other obstruction on M7 stops the stage, since the route stage made no other.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {min([$box getDX], [$box getDY]) != [$m7 getWidth]} {
    utl::error FLW 93 "finish: an M7 obstruction that is no track keepout ([$box xMin] [$box yMin] [$box xMax] [$box yMax])"
  }
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "finish: $removed M7 track blockages removed"

# Layouts of the hard macros
# The memories have no layout in the kit and stay black boxes in the GDS.
set macro_gds [list build/sauger_tile/7_finish.gds]
set black_boxes [list fakeregfile_64x64]
