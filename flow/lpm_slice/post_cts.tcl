# Slice steps after the clock tree

# Report where the SRAMs are clocked from. The tree builder takes their clock
# pins as sinks of the register tree when the skew is bounded, and balances
# them against the registers.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set net [[$inst findITerm clk] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock] } { incr registers }
  }
  puts "post_cts.tcl: [$inst getName] clocked from [$net getName] with $registers registers"
}

# Hold the input port buffers while repair runs
source $::env(LPM_FLOW_LEVEL)/port_buffers.tcl

# Keep one buffer level below each clock gate
source $::env(LPM_FLOW_COMMON)/gate_levels.tcl
flatten_gate_trees

# Clock the allocation request registers from a stronger leaf buffer
source $::env(LPM_FLOW_LEVEL)/request_path.tcl
request_leaves_up BUFx12f_ASAP7_75t_SL

# Read the constraints again, so the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LPM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the allocation request path to SLVT. In sign-off's extraction its
# registers, whose leaves the tree builder may put 30 ps after the mean, left
# the 790 ps budget 7 ps short in LVT.
request_path_to_slvt

# Repair setup and hold, then legalize the new cells
port_buffers_held 1
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

puts "\n=== figures after repair"
report_wns
report_tns
report_worst_slack -min
report_clock_skew

# Take the lookup paths into the table SRAMs to SLVT. These SRAM pins need
# 50 ps of hold at the fast corner from the port's earliest change, which the
# hold buffers give, while the same buffers count at the slow corner against
# the port's 475 ps. An SLVT chain is about 1.7 times slower at the slow corner
# than at the fast one, against 2.4 times for RVT, so it fits that window.
port_buffers_held 0
source $::env(LPM_FLOW_LEVEL)/table_cones.tcl
table_cones_to_slvt

# Repair hold again with SLVT buffers only, so the new buffers keep that ratio
set slow_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*}]
set_dont_use $slow_buffers
estimate_parasitics -placement
port_buffers_held 1
repair_timing_helper -hold
unset_dont_use $slow_buffers
detailed_placement
check_placement
estimate_parasitics -placement

puts "\n=== figures after the SLVT hold repair"
report_wns
report_tns
report_worst_slack -min
