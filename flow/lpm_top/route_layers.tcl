# Trunk and H-tree layers

# Keep the trunk and the H-tree on M6 and M7 in this session too
set trunk [get_nets -quiet {clk_trunk_* clk_htree_*}]
if { [llength $trunk] == 0 } {
  utl::error FLW 9501 "No trunk or H-tree nets in the design."
}
puts "Routing [llength $trunk] trunk and H-tree nets on M6 and M7"
set_net_routing -layers M6-M7 $trunk

# Give global routing more of each layer's tracks. At the platform's share of
# 0.25 the allocator fence at the middle of the spine ends about 200 tracks
# over capacity, which the detailed router then routes without a violation.
set_global_routing_layer_adjustment M2-M7 0.05
