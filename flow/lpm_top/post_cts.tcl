# Tap balance and port budgets after the clock tree

# Read the constraints again, so that the port delays count from the built
# tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Free the scan enable, which the functional constraints hold low, so that
# repair sizes its buffer tree for slew and mends hold on the shift paths
unset_case_analysis [get_ports scan_en]

set_net_routing -layers M6-M7 [get_nets {clk_trunk_* clk_htree_*}]
estimate_parasitics -placement

# Late clock arrival below one tap, or nothing. With slices on the taps it
# is the arrival at the slice's clock pin, since the tree builder has matched
# each tap's registers to its slice's own tree and every tap has a slice. Else
# it is the mean over the registers below the tap.
proc tap_latency { number } {
  if { $::lpm_slice_treed } {
    return [get_property [get_pins u_slice_$number/clk] arrival_max_rise]
  }
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach net [$block getNets] {
    if { ![regexp "^(clknet_.*_)?(clk_tap_${number}_out|clk_pad_${number}_?\[0-9\]*)\$" [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] } {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr { $total + [get_property $pin arrival_max_rise] }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [expr { $total / $count }]
}

# Balance the taps: each tree below a tap was built alone, so pad the faster
# taps with buffers right after the tap until their arrival is within half a
# pad (a pad adds about 30 ps) of the slowest tap's
set pad_cell BUFx16f_ASAP7_75t_R
set pad_tolerance 15.0
set pad_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pads {}

# Release the taps while pads go in behind them, since a held driver bars a new buffer
foreach number {0 1 2 3 4 5 6 7} {
  [$block findInst clk_tap_$number] setDoNotTouch 0
}
for { set round 0 } { $round < $pad_limit } { incr round } {
  set latencies [dict create]
  foreach number {0 1 2 3 4 5 6 7} {
    set latency [tap_latency $number]
    if { $latency ne "" } {
      dict set latencies $number $latency
    }
  }
  if { $round == 0 } {
    set slowest [tcl::mathfunc::max {*}[dict values $latencies]]
  }
  set padded 0
  dict for {number latency} $latencies {
    if { $slowest - $latency <= $pad_tolerance } {
      continue
    }
    set tap [$block findInst clk_tap_$number]
    lassign [$tap getLocation] x y
    lappend pads [insert_buffer -buffer_cell $pad_cell -net clk_tap_${number}_out \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clk_pad_$number -net_name clk_pad_$number]
    incr padded
  }
  puts [format "Tap balance, round %d: %s ps, %d taps padded" $round \
    [join [lmap {number latency} $latencies { format "%s:%.0f" $number $latency }] " "] $padded]
  if { $padded == 0 } {
    break
  }
  estimate_parasitics -placement
}
foreach number {0 1 2 3 4 5 6 7} {
  [$block findInst clk_tap_$number] setDoNotTouch 1
}
if { [llength $pads] } {
  set_dont_touch $pads
}
detailed_placement

# Repair setup and hold. A slice view without a clock tree times its ports
# from a pin that carries every register of the slice, so its hold figures
# mean nothing and only setup is repaired against it.
estimate_parasitics -placement
if { $::lpm_slice_treed } {
  repair_timing_helper
} else {
  puts "Slice views have no clock tree: repairing setup only"
  repair_timing_helper -setup
}
detailed_placement
check_placement

# Report the repaired tree's figures
estimate_parasitics -placement
puts "\n=== figures after repair"
report_wns
report_tns
report_worst_slack -min
report_clock_skew
