# Clock insertion and skew across both levels

# Limits in ps, derates included
set insertion_limit 650.0
set skew_limit 120.0
set level_skew_limit 45.0
set clock core_clk
set slice_pattern {^u_slice_[0-7]$}

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Stop at once on an input that cannot be read
proc stop { message } {
  puts "FAIL: $message"
  exit 1
}

proc need { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      stop "$name is not set"
    }
  }
}

proc need_file { path } {
  if { ![file readable $path] } {
    stop "missing input $path"
  }
}

need { CORNER_NAME LIBS TOP_SDC PLATFORM_DIR }
set corner $::env(CORNER_NAME)
set flat [expr { [info exists ::env(SLICE_NETLIST)] && $::env(SLICE_NETLIST) ne "" }]

# Cell libraries of one corner
foreach lib $::env(LIBS) {
  need_file $lib
  read_liberty $lib
}

# The top with the slices flat, from both levels' netlists and parasitics
if { $flat } {
  need { TOP_NETLIST TOP_SPEF SLICE_SPEF }
  foreach path [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF)] {
    need_file $path
  }
  puts "Reading the slices flat from $::env(SLICE_NETLIST)"
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design lpm_top
} else {
  # The top's layout with each slice by its view
  need { TECH_LEF CELL_LEFS SLICE_LEF SLICE_LIB TOP_DB }
  foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF) $::env(SLICE_LIB) $::env(TOP_DB)] {
    need_file $path
  }
  puts "Reading the slices by their view $::env(SLICE_LIB)"
  read_liberty $::env(SLICE_LIB)
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SLICE_LEF)
  read_def $::env(TOP_DB)
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Parasitics: read, extracted from routed wires, or estimated from placement
if { $flat } {
  read_spef $::env(TOP_SPEF)
  foreach inst [get_cells u_slice_*] {
    read_spef -path [get_full_name $inst] $::env(SLICE_SPEF)
  }
} elseif { [info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne "" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  need_file $::env(TOP_SPEF)
  read_spef $::env(TOP_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    puts "Extracting the routed wires"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    # Price the trunk and the H-tree by the layers that they are routed on
    puts "Estimating wires from placement"
    set trunk [get_nets -quiet {clk_trunk_* clk_htree_*}]
    if { [llength $trunk] } {
      set_net_routing -layers M6-M7 $trunk
    }
    estimate_parasitics -placement
  }
}

# Every clock net must carry parasitics, or its delays are those of bare cells
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found ([0-9]+) unannotated drivers} $annotation] } {
  stop "the annotation report has no count of unannotated drivers"
}

# Drivers of nets without loads, such as unused carry outputs, need none, and
# neither do tie cells, whose nets never switch
set missing {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  # An input port drives its net as a pin does
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set port [get_ports -quiet $name]
    if { [llength $port] == 0 } {
      stop "the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
  }
  if { [llength $net] == 0 } {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if { [llength $loads] } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  puts [join [lrange $missing 0 20] "\n"]
  stop "[llength $missing] loaded nets have no parasitics"
}
puts "Every loaded net carries parasitics"
# Internal latency of a slice view, shared with the top's tap balance; a view
# that cannot be read stops the report
source [file join [file dirname [file normalize [info script]]] .. flow common view_latency.tcl]

# Rising-edge arrival at every register clock pin of the clock, early and late
set groups [dict create]
set pins [all_registers -rise_clock $clock -clock_pins]
if { [llength $pins] == 0 } {
  stop "no register clock pins on $clock"
}

# Registers of no clock at all count against this one, so a cut clock net shows
set other_clocks [lsearch -all -inline -not -exact [lmap other [all_clocks] { get_name $other }] $clock]
set clocked [dict create]
foreach pin [concat $pins [all_registers -clock_pins -clock $other_clocks]] {
  dict set clocked [get_full_name $pin] 1
}
foreach pin [all_registers -clock_pins] {
  if { ![dict exists $clocked [get_full_name $pin]] } {
    lappend pins $pin
  }
}
set unclocked 0
foreach pin $pins {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
    incr unclocked
    continue
  }
  if { [regexp $slice_pattern [get_full_name [get_cells -of_objects $pin]]] } {
    continue
  }
  set group [expr { [regexp {^(u_slice_[0-7])/} $name -> slice] ? $slice : "top" }]
  dict lappend groups $group [list $name $early $late]
}
if { $unclocked } {
  fail "$unclocked register clock pins have no arrival from $clock"
}

# Slice clock pins, the ends of the H-tree
foreach pin [get_pins u_slice_*/clk] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    stop "no arrival at [get_full_name $pin]"
  }
  dict lappend groups pins [list [get_full_name $pin] $early $late]
}
if { ![dict exists $groups pins] || [llength [dict get $groups pins]] != 8 } {
  stop "expected 8 slice clock pins"
}

# In view mode each slice pin stands for the slice's registers, shifted by the
# view's latency. The view's early and late latencies carry the slice's own
# derates, so the slice skew taken from them is early against late.
if { !$flat } {
  set inside 0.0
  foreach entry [dict get $groups pins] {
    lassign $entry name early late
    regexp {^(u_slice_[0-7])/} $name -> slice
    set slew [get_property [get_pins $name] slew_max]
    if { [catch { view_latency $::env(SLICE_LIB) $slew } latencies] } {
      stop $latencies
    }
    lassign $latencies inside_early inside_late
    if { $inside_late <= 0.0 } {
      fail "the slice view $::env(SLICE_LIB) has no clock tree (latency $inside_late ps)"
    }
    puts [format "%s: slew %.1f ps, view latency %.1f to %.1f ps" $slice $slew $inside_early $inside_late]
    set inside [expr { max($inside, $inside_late - $inside_early) }]
    dict lappend groups $slice [list "$slice (view)" [expr { $early + $inside_early }] [expr { $late + $inside_late }]]
  }
}

# Spread of one group of arrivals
proc spread { entries } {
  set earliest 1e9
  set latest -1e9
  set early_span {1e9 -1e9}
  set late_span {1e9 -1e9}
  foreach entry $entries {
    lassign $entry name early late
    set early_span [list [expr { min([lindex $early_span 0], $early) }] [expr { max([lindex $early_span 1], $early) }]]
    set late_span [list [expr { min([lindex $late_span 0], $late) }] [expr { max([lindex $late_span 1], $late) }]]
  }
  set skew [expr { max([lindex $early_span 1] - [lindex $early_span 0], [lindex $late_span 1] - [lindex $late_span 0]) }]
  return [list [lindex $early_span 0] [lindex $late_span 1] $skew]
}

puts "\n=== groups at the $corner corner, ps"
puts [format "%-14s %6s %9s %9s %7s" group pins earliest latest skew]
set everything {}
dict for {group entries} $groups {
  lassign [spread $entries] earliest latest skew
  puts [format "%-14s %6d %9.1f %9.1f %7.1f" $group [llength $entries] $earliest $latest $skew]
  if { $group ne "pins" } {
    set everything [concat $everything $entries]
  }
}

# The latest register of each group
puts "\n=== latest register of each group"
dict for {group entries} $groups {
  set worst [lindex [lsort -real -index 2 -decreasing $entries] 0]
  puts [format "%-14s %9.1f %s" $group [lindex $worst 2] [lindex $worst 0]]
}

# Arrival along the trunk and the H-tree, where the design has them
set stages [get_cells -quiet {clk_trunk_* clk_htree_* clk_tap_*}]
if { [llength $stages] } {
  puts "\n=== trunk and H-tree inputs, late and early, ps"
  foreach cell [lsort -dictionary [lmap cell $stages { get_full_name $cell }]] {
    set pin [get_pins $cell/A]
    puts [format "%-20s %7.1f %7.1f  slew %5.1f" $cell [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
  }
}

# Levels of clock buffers below each clock gate, at most one at either level
set gate_level_limit 1
proc levels_below { pin depth } {
  set most $depth
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if { [regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]] } {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set most [expr { max($most, [levels_below $output [expr { $depth + 1 }]]) }]
      }
    }
  }
  return $most
}
set gate_levels [dict create]
foreach gate [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set level [expr { [regexp {^(u_slice_[0-7])/} $name -> slice] ? "slice" : "top" }]
  set output [get_pins -quiet -of_objects $gate -filter "direction == output"]
  if { [llength $output] != 1 } {
    stop "clock gate $name has [llength $output] outputs"
  }
  set depth [levels_below $output 0]
  dict lappend gate_levels $level $depth
  if { $depth > $gate_level_limit } {
    fail "clock gate $name has $depth levels of clock buffers below it (limit $gate_level_limit)"
  }
}
if { ![dict exists $gate_levels top] } {
  fail "no clock gate found at the top"
}
if { $flat && ![dict exists $gate_levels slice] } {
  fail "no clock gate found in the slices"
}
dict for {level depths} $gate_levels {
  set histogram [lmap count {0 1 2 3 4 5} { llength [lsearch -all -exact $depths $count] }]
  puts [format "clock gates, %s: %d, with 0 to 5 buffer levels below: %s" $level [llength $depths] [join $histogram " / "]]
}

# Limits
lassign [spread $everything] earliest latest skew
puts "\n=== summary $corner"
puts [format "insertion %.1f ps (limit %.0f), skew across both levels %.1f ps (limit %.0f)" \
  $latest $insertion_limit $skew $skew_limit]
if { $latest > $insertion_limit } {
  fail [format "insertion %.1f ps over %.0f" $latest $insertion_limit]
}
if { $skew > $skew_limit } {
  fail [format "skew across both levels %.1f ps over %.0f" $skew $skew_limit]
}
foreach level { top pins } {
  if { ![dict exists $groups $level] } {
    fail "no $level registers found"
    continue
  }
  lassign [spread [dict get $groups $level]] - - level_skew
  set title [expr { $level eq "top" ? "top register" : "slice clock pin" }]
  puts [format "%s skew %.1f ps (limit %.0f)" $title $level_skew $level_skew_limit]
  if { $level_skew > $level_skew_limit } {
    fail [format "%s skew %.1f ps over %.0f" $title $level_skew $level_skew_limit]
  }
}
if { $flat } {
  foreach slice [lsort [dict keys $groups u_slice_*]] {
    lassign [spread [dict get $groups $slice]] - - level_skew
    if { $level_skew > $level_skew_limit } {
      fail [format "%s skew %.1f ps over %.0f" $slice $level_skew $level_skew_limit]
    }
  }
} else {
  puts [format "slice skew %.1f ps from its view, early against late (limit %.0f)" $inside $level_skew_limit]
  if { $inside > $level_skew_limit } {
    fail [format "slice skew %.1f ps over %.0f" $inside $level_skew_limit]
  }
}

if { [llength $failures] } {
  puts "clock_tree_report: [llength $failures] limit(s) missed at the $corner corner"
  exit 1
}
puts "clock_tree_report: PASS at the $corner corner"
