# Lookup port window of the south slices

proc stop { message } {
  puts "FAIL: $message"
  exit 1
}

foreach name { CORNER_NAME SDC LIBS TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF TABLE } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set corner $::env(CORNER_NAME)
if { $corner ni { slow fast } } {
  stop "CORNER_NAME must be slow or fast, not $corner"
}
foreach path [concat $::env(LIBS) $::env(SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
    $::env(SLICE_NETLIST) $::env(SLICE_SPEF)] {
  if { ![file readable $path] } {
    stop "missing input $path"
  }
}
puts "port_window: south lookup ports at the $corner corner"

# Load both levels flat at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if { ![link_design -no_black_boxes lpm_top] } {
  stop "the netlists name cells that no library holds"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so their arcs take 10%
set srams [get_lib_cells -quiet */fakeram_256x128]
if { [llength $srams] == 0 } {
  stop "no SRAM model among the libraries"
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Read the top's parasitics and one copy of the slice's per instance
read_spef $::env(TOP_SPEF)
foreach slice [get_cells u_slice_*] {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Take the top register nearest the mean clock arrival as the reference,
# as the constraints do when the slices are read as views. Flat, the SDC
# would count the slices' registers into the mean.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if { [string match u_slice_* $name] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    stop "no clock arrival at $name"
  }
  lappend arrivals [list $name [expr { ($early + $late) / 2.0 }] $early $late]
}
if { [llength $arrivals] < 100 } {
  stop "only [llength $arrivals] top registers on core_clk"
}
set mean [expr { [tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals] }]
set reference [lindex [lsort -real -index 0 [lmap entry $arrivals {
  list [expr { abs([lindex $entry 1] - $mean) }] {*}$entry }]] 0]
lassign $reference - reference_pin - reference_early reference_late
puts [format "port_window: %d top registers, mean arrival %.1f ps, reference %s (early %.1f, late %.1f ps)" \
  [llength $arrivals] $mean $reference_pin $reference_early $reference_late]
puts [format "port_window: top registers from %.1f ps early to %.1f ps late" \
  [tcl::mathfunc::min {*}[lmap entry $arrivals { lindex $entry 2 }]] \
  [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 3 }]]]

# Report the table SRAMs' clock against that mean
foreach pipeline { 4 5 6 7 } {
  set sram_clocks [get_pins "u_slice_${pipeline}/u_table.u_sram_*.u_macro/clk"]
  if { [llength $sram_clocks] != 4 } {
    stop "expected 4 table SRAM clock pins in u_slice_$pipeline"
  }
  set middles [lmap pin $sram_clocks {
    expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 } }]
  puts [format "port_window: u_slice_%d table SRAM clocks at %.1f to %.1f ps, %+.1f to %+.1f ps from the mean" \
    $pipeline [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
    [expr { [tcl::mathfunc::min {*}$middles] - $mean }] [expr { [tcl::mathfunc::max {*}$middles] - $mean }]]
}

# Apply the south lookup budget against that register
set south_inputs {}
foreach pipeline { 4 5 6 7 } {
  set inputs [get_ports "lookup${pipeline}_req_valid lookup${pipeline}_req_addr* lookup${pipeline}_req_tag*"]
  set_input_delay -clock core_clk -reference_pin [get_pins $reference_pin] -max 475 $inputs
  set_input_delay -clock core_clk -reference_pin [get_pins $reference_pin] -min 0 $inputs
  set south_inputs [concat $south_inputs $inputs]
}

# Setup at the slow corner, hold at the fast one
set period [get_property [get_clocks core_clk] period]
if { $corner eq "slow" } {
  set side max
  set check setup
  set uncertainty 30.0
} else {
  set side min
  set check hold
  set uncertainty 8.0
}

# Split the worst path from every south input into its parts
set rows {}
set drivers {}
foreach port $south_inputs {
  set port_name [get_full_name $port]
  set path_ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  if { [llength $path_ends] == 0 } {
    stop "no $check path from $port_name"
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] arrival]
  set end_pin [get_full_name [get_property [lindex $points end] pin]]
  set end_arrival [get_property [lindex $points end] arrival]

  # Sort the path's pins into the top's buffer, the wire into the slice and
  # the slice's own cells, whose hold buffers the flow named hold*
  set buffer_in ""
  set buffer_out ""
  set slice_in ""
  set hold_delay 0.0
  set hold_cells 0
  set slice_cells 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if { $slice_in eq "" && [string match u_slice_* $name] } {
      set slice_in $arrival
    }
    if { [get_property $pin direction] eq "output" && $previous ne "" } {
      lappend drivers $name
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set delay [expr { $arrival - [lindex $previous 1] }]
      if { ![string match u_slice_* $cell_name] } {
        set buffer_in [lindex $previous 1]
        set buffer_out $arrival
        set buffer_master [get_property $cell ref_name]
      } else {
        incr slice_cells
        if { [regexp {/hold[0-9]+$} $cell_name] } {
          incr hold_cells
          set hold_delay [expr { $hold_delay + $delay }]
        }
      }
    }
    set previous [list $name $arrival]
  }
  if { $buffer_out eq "" || $slice_in eq "" } {
    stop "the path from $port_name does not pass a top buffer into a slice"
  }

  # Take the capture clock at the endpoint's clock pin
  set end_cell [get_cells -of_objects [get_pins $end_pin]]
  set clock_pins [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects $end_cell] { get_full_name $pin }] {/(clk|CLK)$}]
  if { [llength $clock_pins] != 1 } {
    stop "no single clock pin on the endpoint $end_pin"
  }
  set capture [get_property [get_pins $clock_pins] [expr { $side eq "max" ? "arrival_min_rise" : "arrival_max_rise" }]]
  if { $side eq "max" } {
    set library [expr { $capture + $period - $uncertainty - $end_arrival - $slack }]
  } else {
    set library [expr { $end_arrival - $slack - $capture - $uncertainty }]
  }

  lappend rows [list $corner $port_name $end_pin [get_property $end_cell ref_name] $slack $start \
    [expr { $buffer_in - $start }] $buffer_master [expr { $buffer_out - $buffer_in }] \
    [expr { $slice_in - $buffer_out }] [expr { $end_arrival - $slice_in }] $slice_cells \
    $hold_cells $hold_delay $capture $library]
}
puts "port_window: [llength $rows] south inputs timed for $check"

# Every driver on those paths must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found ([0-9]+) unannotated drivers} $annotation] } {
  stop "the annotation report has no count of unannotated drivers"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    dict set unannotated $name 1
  }
}
foreach name [lsort -unique $drivers] {
  if { [dict exists $unannotated $name] } {
    stop "$name drives a lookup path without parasitics"
  }
}
puts "port_window: every driver on these paths carries parasitics"

# Write this corner's table
set columns { corner port endpoint endpoint_cell slack_ps start_ps port_wire_ps buffer buffer_ps \
  top_wire_ps slice_ps slice_cells hold_cells hold_ps capture_ps library_ps }
set table [open $::env(TABLE).$corner.tsv w]
puts $table "# Generated by scripts/port_window.tcl"
puts $table [join $columns "\t"]
foreach row $rows {
  puts $table [join [lmap value $row { expr { [string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value } }] "\t"]
}
close $table
puts "port_window: wrote $::env(TABLE).$corner.tsv"

# Show the worst path of each south slice
foreach pipeline { 4 5 6 7 } {
  puts "\n=== worst $check path, lookup$pipeline"
  report_checks -from [get_ports "lookup${pipeline}_req_*" -filter "direction==input"] -path_delay $side \
    -format full_clock_expanded -fields { slew cap fanout } -digits 1
}

# Join both corners once the slow table exists
if { $corner eq "fast" } {
  if { ![file readable $::env(TABLE).slow.tsv] } {
    stop "run the slow corner first, $::env(TABLE).slow.tsv is missing"
  }
  set slow [dict create]
  set file [open $::env(TABLE).slow.tsv]
  while { [gets $file line] >= 0 } {
    if { [string match "#*" $line] || [string match corner* $line] } {
      continue
    }
    set fields [split $line "\t"]
    dict set slow [lindex $fields 1] $fields
  }
  close $file

  # Sum setup and hold on every input, then pick each slice's narrowest
  puts "\n=== window by slice, ps"
  puts [format "%-22s %7s %7s %7s %7s %7s %7s %7s" input setup hold window buffer_s buffer_f slice_s slice_f]
  set failed 0
  foreach pipeline { 4 5 6 7 } {
    set narrowest {}
    foreach row $rows {
      set port [lindex $row 1]
      if { ![string match "lookup${pipeline}_*" $port] } {
        continue
      }
      if { ![dict exists $slow $port] } {
        stop "the slow table has no row for $port"
      }
      set slow_row [dict get $slow $port]
      set window [expr { [lindex $slow_row 4] + [lindex $row 4] }]
      if { $narrowest eq "" || $window < [lindex $narrowest 0] } {
        set narrowest [list $window $port $slow_row $row]
      }
    }
    lassign $narrowest window port slow_row fast_row
    puts [format "%-22s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $port [lindex $slow_row 4] [lindex $fast_row 4] \
      $window [lindex $slow_row 8] [lindex $fast_row 8] [lindex $slow_row 10] [lindex $fast_row 10]]
    if { $window < 0 } {
      incr failed
    }
  }
  if { $failed } {
    puts "port_window: FAIL, $failed south slices have no window"
    exit 1
  }
  puts "port_window: PASS, every south slice has a window"
}
