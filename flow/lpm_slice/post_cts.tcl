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

# Read the constraints again, so the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LPM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize the new cells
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
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if { ![string match "u_table.u_sram_*.u_macro" [$inst getName]] } { continue }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![string match "addr_in*" $pin_name] && $pin_name ne "ce_in" && $pin_name ne "we_in" } { continue }
    set pin [get_pins "[$inst getName]/$pin_name"]
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      set odb_inst [$block findInst [get_full_name $cell]]
      if { $odb_inst eq "NULL" } { continue }
      set master [$odb_inst getMaster]
      if { [$master isSequential] || [$master isBlock] } { continue }
      set name [$master getName]
      if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast_name] } { continue }
      set fast [[ord::get_db] findMaster $fast_name]
      if { $fast eq "NULL" } { continue }
      $odb_inst swapMaster $fast
      incr swapped
    }
  }
}
puts "post_cts.tcl: $swapped cells on the table SRAM input cones taken to SLVT"

# Repair hold again with SLVT buffers only, so the new buffers keep that ratio
set slow_buffers [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L */HB*}]
set_dont_use $slow_buffers
estimate_parasitics -placement
repair_timing_helper -hold
unset_dont_use $slow_buffers
detailed_placement
check_placement
estimate_parasitics -placement

puts "\n=== figures after the SLVT hold repair"
report_wns
report_tns
report_worst_slack -min
