# Final timing of one mode at one corner

proc stop { message } {
  puts "final_timing: FAIL: $message"
  exit 1
}

# Check the inputs
foreach name { DESIGN MODE CORNER_NAME ODB DATABASE_SHA256 SPEF SDC LIBS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
foreach path [concat $::env(LIBS) $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if { ![file readable $path] } {
    stop "missing input $path"
  }
}
puts "Final timing of $::env(DESIGN) in $mode mode at the $corner corner"
puts "database $::env(ODB) sha256 $::env(DATABASE_SHA256)"
puts "parasitics $::env(SPEF)"
puts "constraints $::env(SDC)"

# Read the constraints as committed. The flow's switches would drop the port
# drivers and leave scan enable free.
foreach name { LPM_VIEWS LPM_SCAN_FREE } {
  unset -nocomplain ::env($name)
}

# Load one corner's libraries and the final database
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block_name [[ord::get_db_block] getName]
if { $block_name ne $::env(DESIGN) } {
  stop "the database holds $block_name, not $::env(DESIGN)"
}

# Apply the timer's own settings, where the flow names a file of them
if { [info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne "" } {
  if { ![file readable $::env(TIMER_SETUP)] } {
    stop "missing input $::env(TIMER_SETUP)"
  }
  source $::env(TIMER_SETUP)
}

# Read the parasitics before the constraints, so that the port budgets count
# from the mean clock arrival over the extracted wires
read_spef $::env(SPEF)

# Constrain the design against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again. Once the constraints have asked for an arrival,
# the timer keeps each net's reduced model until the next read.
read_spef $::env(SPEF)
set_cmd_units -time ps -capacitance fF

# Require parasitics on every net that has a load; tie cells never switch
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] } {
  stop "the annotation report has no count of unannotated drivers"
}
set missing {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] == 0 } {
    stop "the annotation report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 } {
    continue
  }
  set cells [get_cells -quiet -of_objects $pin]
  if { [llength $cells] && [string match TIE* [get_property $cells ref_name]] } {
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
puts "Every loaded net carries parasitics ($unannotated drivers without loads or of tie cells)"

# Report the worst endpoints and the worst path of each kind
foreach {kind delay} { setup max hold min } {
  puts "\n=== worst $kind endpoints"
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end
  puts "\n=== worst $kind path"
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout input_pins} -digits 2
}

# Summarize setup and hold in ps
set figures {}
foreach {kind delay} { setup max hold min } {
  set worst [sta::worst_slack -$delay]
  if { abs($worst) > 1e20 } {
    stop "no constrained $kind path"
  }
  dict set figures $kind [list $worst [sta::total_negative_slack -$delay] [sta::endpoint_violation_count $delay]]
}
puts "\n=== summary $mode $corner"
foreach kind { setup hold } {
  lassign [dict get $figures $kind] worst total count
  puts [format "%s wns %.3f ps, tns %.3f ps, %d violating endpoints" $kind $worst $total $count]
}
puts "final_timing: done"
