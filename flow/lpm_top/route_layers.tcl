# Trunk and H-tree layers

# Keep the trunk and the H-tree on M6 and M7 in this session too
set trunk [get_nets -quiet {clk_trunk_* clk_htree_*}]
if { [llength $trunk] == 0 } {
  utl::error FLW 9501 "No trunk or H-tree nets in the design."
}
puts "Routing [llength $trunk] trunk and H-tree nets on M6 and M7"
set_net_routing -layers M6-M7 $trunk
