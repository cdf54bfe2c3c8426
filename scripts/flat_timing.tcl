# Flat timing of the top and its slices

proc stop { message } {
  puts "FAIL: $message"
  exit 1
}

foreach name { MODE CORNER_NAME SDC LIBS TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
foreach path [concat $::env(LIBS) $::env(SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
    $::env(SLICE_NETLIST) $::env(SLICE_SPEF)] {
  if { ![file readable $path] } {
    stop "missing input $path"
  }
}
puts "Flat timing of lpm_top in $mode mode at the $corner corner"

# One corner's cells and the SRAM model
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Both levels' netlists, every cell resolved
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if { ![link_design -no_black_boxes lpm_top] } {
  stop "the netlists name cells that no library holds"
}
set slices [get_cells u_slice_*]
if { [llength $slices] != 8 } {
  stop "expected 8 slices, found [llength $slices]"
}

# Parasitics of the top and of each slice copy, ahead of the constraints, so
# that the mean clock arrival counts the wires
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Constraints against the built tree, with the port budgets counted from the
# top's own registers as in the top's sign-off
set ::clock_tree_built 1
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set helper [file join [file dirname [file normalize [info script]]] top_mean_arrival.tcl]
set count [regsub -line {^source \S+/sdc\.tcl$} $constraints "&\nsource $helper" constraints]
if { $count != 1 } {
  stop "$::env(SDC) does not source the sign-off's SDC helpers exactly once"
}
set copy [file tempfile copy_path flat_timing.sdc]
puts $copy $constraints
close $copy
read_sdc $copy_path
file delete $copy_path
set_propagated_clock [all_clocks]

# The SRAMs inside the slices have only a typical view, so their arcs take 10%
set srams [get_lib_cells -quiet */fakeram_256x128]
if { [llength $srams] == 0 } {
  stop "no SRAM model among the libraries"
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# The top's parasitics again, since the SDC's port loads came after them
read_spef $::env(TOP_SPEF)

# Every driven net must carry parasitics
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

# Setup and hold
puts "\n=== worst setup paths"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
puts "\n=== worst hold paths"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

# Worst slack by where a path ends: at the top's own registers and outputs,
# or inside a slice, entered through its pins or launched inside it
set top_ends [all_outputs]
set slice_ends {}
foreach pin [all_registers -data_pins] {
  if { [string match u_slice_* [get_full_name $pin]] } {
    lappend slice_ends $pin
  } else {
    lappend top_ends $pin
  }
}
set slice_inputs [get_pins -quiet u_slice_*/* -filter "direction==input"]
puts "\n=== worst paths by place"
foreach {place from through to} [list \
    "top endpoints" {} {} $top_ends \
    "through the slice pins" {} $slice_inputs $slice_ends] {
  foreach {kind delay} {setup max hold min} {
    set options [list -path_delay $delay -format end -group_path_count 5 -endpoint_path_count 1 -to $to]
    if { [llength $through] } {
      lappend options -through $through
    }
    with_output_to_variable paths { report_checks {*}$options }
    set worst {}
    foreach line [split $paths "\n"] {
      if { [regexp {^\S+.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> slack] } {
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
    }
    puts [format "%-24s %-5s worst %s ps" $place $kind [expr { $worst eq "" ? "none" : $worst }]]
    puts $paths
  }
}

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts "\n=== summary $mode $corner"
puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
if { $setup_wns < 0 || $hold_wns < 0 } {
  puts "flat_timing: FAIL in $mode mode at the $corner corner"
  exit 1
}
puts "flat_timing: PASS in $mode mode at the $corner corner"
