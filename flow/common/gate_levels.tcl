# One level of clock buffers below each clock gate

# Levels of buffers on a clock net below a driver
proc gate_levels_below { net } {
  set most 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      set below [expr { $output eq "NULL" ? 1 : 1 + [gate_levels_below $output] }]
      set most [expr { max($most, $below) }]
    }
  }
  return $most
}

# Take out a buffer, its loads going to its input net
proc gate_levels_bypass { inst } {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Where the tree builder put two levels or more below a gate, take out the
# buffers of the first level that drive further buffers, so that their loads
# hang on the gate
proc flatten_gate_trees {} {
  set block [ord::get_db_block]
  set flattened 0
  set removed 0
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set levels [gate_levels_below $net]
    if { $levels <= 1 } {
      continue
    }
    while { [gate_levels_below $net] > 1 } {
      set before $removed
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
          continue
        }
        if { [gate_levels_below [[$load findITerm Y] getNet]] > 0 } {
          puts "  below [$inst getName]: [$load getName] taken out"
          gate_levels_bypass $load
          incr removed
        }
      }
      if { $removed == $before } {
        utl::error FLW 9601 "No buffer below [$inst getName] could be taken out."
      }
    }
    puts "Clock gate [$inst getName]: $levels buffer levels below it, now 1"
    incr flattened
  }
  puts "Clock gates flattened to one buffer level: $flattened, buffers taken out: $removed"
}
