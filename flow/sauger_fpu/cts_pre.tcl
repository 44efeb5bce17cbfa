# Scan chains
source flow/sauger_fpu/scan_chains.tcl

# Hard clock sinks
# The tiles' clock pins go on the trunk and the macros' clock pins on the register tree, both
# built after the tree (cts_tree.tcl). Left on the clock net, the tree builder would put them on
# a macro tree of their own, with no regard to the tiles' insertion.
set clock_net [[$block findBTerm core_clk] getNet]
set ::hard_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sauger_tile fakeregfile_64x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {core_clk wclk rclk}} continue
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 46 "[$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
    }
    $iterm disconnect
    lappend ::hard_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
puts "cts: [llength $::hard_clock_pins] macro clock pins held back from the tree"
if {[llength $::hard_clock_pins] != 16} {
  utl::error FLW 47 "expected 16 macro clock pins (8 tiles, 4 macros with two each)"
}

# Port buffers
buffer_ports -inputs -outputs

# Repair effort
# At this size a repair of every violating endpoint runs for hours. The worst 30% share the issue
# fan-out trees with the rest, so repairing those mends most of the others too.
set setup_repair_tns 30

# Clustering
# Left to itself, the tree builder puts the 182 clock-gate inputs on a tree of their own (as it does
# for macros) in clusters of four up to 205 um across, and clusters the sparse ungated registers by
# buffer load alone. Those leaves ran up to 70 um on M2 and M3 once routed, with slews over 1 ns
# (run R06). Both kinds of cluster are held to 25 um across.
lappend cts_options -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25
