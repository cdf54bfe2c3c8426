# Clock insertion and skew of a level at one corner

foreach name { ODB SDC LIBS PLATFORM_DIR CORNER_NAME } {
  if { ![info exists ::env($name)] } { error "clock_report.tcl: $name is not set" }
}
if { ![file exists $::env(ODB)] } { error "clock_report.tcl: missing input $::env(ODB)" }
set insertion_limit [expr { [info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 200.0 }]
set skew_limit [expr { [info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 45.0 }]

# Load one corner and the built tree
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Extracted wires where the database is routed, else the tree's own estimate on M5
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } { set routed 1 ; break }
}
if { [info exists ::env(SPEF)] && [file exists $::env(SPEF)] } {
  read_spef $::env(SPEF)
  puts "clock_report.tcl: parasitics from $::env(SPEF)"
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ODB)]_$::env(CORNER_NAME).spef
  write_spef $spef
  read_spef $spef
  puts "clock_report.tcl: extracted parasitics of the routed database"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report.tcl: placement estimate, clock wires as M5"
}
report_units

# Late and early arrival of every register and SRAM clock pin
set block [ord::get_db_block]
set registers {}
set srams {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set pin_name clk
  } elseif { [$master isSequential] } {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if { $pin eq "" } { continue }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" || abs($late) > 1e20 } {
    lappend missing [$inst getName]
    continue
  }
  if { [$master isBlock] } {
    lappend srams [list $late $early [$inst getName]]
  } else {
    lappend registers [list $late $early [$inst getName]]
  }
}
if { [llength $missing] } {
  puts "clock_report.tcl: [llength $missing] clock pins have no arrival, such as [lrange $missing 0 4]"
  exit 1
}
if { ![llength $registers] } {
  puts "clock_report.tcl: no register clock pins found"
  exit 1
}

# Summarize one group of sinks
proc summary { label sinks } {
  set lates [lmap sink $sinks { lindex $sink 0 }]
  set earlies [lmap sink $sinks { lindex $sink 1 }]
  set latest [lindex [lsort -real -index 0 $sinks] end]
  set earliest [lindex [lsort -real -index 0 $sinks] 0]
  set mean [expr { [tcl::mathop::+ {*}$lates] / [llength $lates] }]
  puts [format "%-10s %5d sinks  insertion late %6.1f (%s)  mean %6.1f  earliest late %6.1f (%s)  earliest early %6.1f" \
    $label [llength $sinks] [lindex $latest 0] [lindex $latest 2] $mean [lindex $earliest 0] [lindex $earliest 2] \
    [tcl::mathfunc::min {*}$earlies]]
  return [list [lindex $latest 0] [lindex $earliest 0] $mean]
}

puts "\n=== clock tree report_clock_skew"
report_clock_skew

puts "\n=== summary, $::env(CORNER_NAME) corner, derated late arrival in ps"
lassign [summary registers $registers] register_late register_early register_mean
set all $registers
if { [llength $srams] } {
  lassign [summary SRAMs $srams] sram_late sram_early sram_mean
  set all [concat $registers $srams]
}
lassign [summary all $all] insertion earliest mean
set skew [expr { $insertion - $earliest }]
puts [format "insertion %.1f ps (limit %.0f at the slow corner), skew %.1f ps (limit %.0f)" $insertion $insertion_limit $skew $skew_limit]
if { [llength $srams] } {
  puts [format "SRAM mean arrival %+.1f ps from the register mean" [expr { $sram_mean - $register_mean }]]
}

set failed 0
if { $::env(CORNER_NAME) eq "slow" && $insertion > $insertion_limit } {
  puts "clock_report.tcl: insertion is over its limit"
  set failed 1
}
if { $skew > $skew_limit } {
  puts "clock_report.tcl: skew is over its limit"
  set failed 1
}
exit $failed
