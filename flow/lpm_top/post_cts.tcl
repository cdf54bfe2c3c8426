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

source $::env(LPM_FLOW_COMMON)/view_latency.tcl

# Mean late arrival at the slice's registers: the arrival at its clock pin,
# which hangs on a column outside every tap net, and the middle of its view's
# early and late latency at the pin's slew
proc slice_target { number } {
  set pin [get_pins u_slice_$number/clk]
  set arrival [get_property $pin arrival_max_rise]
  lassign [view_latency $::env(LPM_SLICE_LIB) [get_property $pin slew_max]] early late
  return [expr { $arrival + ($early + $late) / 2.0 }]
}

# Mean late arrival at the top's ungated registers below one tap, or nothing;
# the clock gates, which the tree builder sets one level up, are left out
proc tap_mean { number } {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach net [$block getNets] {
    if { ![regexp "^(clknet_.*_)?(clk_tap_${number}_out|clk_pad_${number}_?\[0-9\]*)\$" [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
           && ![string match "ICG*" [$master getName]] } {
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

# Balance each tap's tree to its slice's own tree: the trees below the taps
# were built alone and the slices' pins hang on the columns, so pad a tap with
# buffers right after it while its registers' mean arrival is more than half
# a pad before its slice registers' mean arrival, then take the tap itself to
# the threshold flavor that ends nearest. A weak pad that drives the tap's
# tree added 70 ps where 10 were asked (run T29).
#
# The pads are SLVT, as are the trees on both sides, so that a pad scales
# alike at SS and FF. An RVT pad took about twice as long at SS as at FF
# (30.7 ps late against 13.9 ps early in R3's final timing), which put the
# top's registers further ahead of the slices' table SRAMs at FF than at SS
# and cost the south lookup inputs their hold (runs/release12.rst, W5 and
# T33).
set pad_cell BUFx16f_ASAP7_75t_SL
set pad_tolerance 10.0
set pad_limit 10
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pads {}

# Release the taps while pads go in behind them, since a held driver bars a new buffer
foreach number {0 1 2 3 4 5 6 7} {
  [$block findInst clk_tap_$number] setDoNotTouch 0
}
for { set round 0 } { $round < $pad_limit } { incr round } {
  set figures {}
  set padded 0
  foreach number {0 1 2 3 4 5 6 7} {
    set mean [tap_mean $number]
    set target [slice_target $number]
    if { $mean eq "" } {
      lappend figures [format "%s:none/%.0f" $number $target]
      continue
    }
    lappend figures [format "%s:%.0f/%.0f" $number $mean $target]
    if { $target - $mean <= $pad_tolerance } {
      continue
    }
    set tap [$block findInst clk_tap_$number]
    lassign [$tap getLocation] x y
    lappend pads [insert_buffer -buffer_cell $pad_cell -net clk_tap_${number}_out \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clk_pad_$number -net_name clk_pad_$number]
    incr padded
  }
  puts [format "Tap balance, round %d, registers' mean / target: %s ps, %d taps padded" $round \
    [join $figures " "] $padded]
  if { $padded == 0 } {
    break
  }
  estimate_parasitics -placement
}
foreach number {0 1 2 3 4 5 6 7} {
  set tap [$block findInst clk_tap_$number]
  set target [slice_target $number]
  if { [tap_mean $number] eq "" } {
    $tap setDoNotTouch 1
    continue
  }
  set best [$tap getMaster]
  set best_error [expr { abs([tap_mean $number] - $target) }]
  foreach flavor { L R } {
    regsub {_ASAP7_75t_[A-Z]+$} [[$tap getMaster] getName] "_ASAP7_75t_$flavor" name
    $tap swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set error [expr { abs([tap_mean $number] - $target) }]
    if { $error < $best_error } {
      set best [$tap getMaster]
      set best_error $error
    }
  }
  $tap swapMaster $best
  $tap setDoNotTouch 1
  puts [format "Tap clk_tap_%d as %s: registers' mean %.1f ps from the target" $number [$best getName] $best_error]
}
estimate_parasitics -placement

# Mean late arrival at the registers behind a clock gate, on its output net
# and one buffer level below, or nothing
proc gate_mean { inst } {
  set nets [list [[$inst findITerm GCLK] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set total 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
           && ![string match "ICG*" [$master getName]] } {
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

# Each clock gate on clk takes the threshold flavor that brings its
# registers' mean nearest the slices' mean, as the taps do. Behind the taps
# the gated groups spread more than the ungated registers: in T33 the top's
# registers spread over 46.0 ps at SS, from an update copy group at 583.6 ps
# to a response crossbar group at 629.6 ps.
set slice_mean [expr { [tcl::mathop::+ {*}[lmap number {0 1 2 3 4 5 6 7} { slice_target $number }]] / 8.0 }]
set gate_errors {}
set gates_swapped 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] || [string match "u_update_apb.*" [$inst getName]] } {
    continue
  }
  set mean [gate_mean $inst]
  if { $mean eq "" } {
    continue
  }
  set first [$inst getMaster]
  set best $first
  set best_error [expr { abs($mean - $slice_mean) }]
  foreach flavor { SL L R } {
    if { ![regsub {_ASAP7_75t_[A-Z]+$} [$first getName] "_ASAP7_75t_$flavor" name] } {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" || $master eq $first } {
      continue
    }
    $inst swapMaster $master
    estimate_parasitics -placement
    set error [expr { abs([gate_mean $inst] - $slice_mean) }]
    if { $error < $best_error } {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster $best
  if { $best ne $first } {
    incr gates_swapped
  }
  lappend gate_errors [format "%.1f" [expr { [gate_mean $inst] - $slice_mean }]]
}
estimate_parasitics -placement
puts [format "Clock gates on clk: %d, %d given another flavor, their registers' mean from the slices' mean %s to %s ps" \
  [llength $gate_errors] $gates_swapped [tcl::mathfunc::min {*}$gate_errors] [tcl::mathfunc::max {*}$gate_errors]]

if { [llength $pads] } {
  set_dont_touch $pads
}
detailed_placement

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# Report the repaired tree's figures
estimate_parasitics -placement
puts "\n=== figures after repair"
report_wns
report_tns
report_worst_slack -min
report_clock_skew
