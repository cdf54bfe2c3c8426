# Read-back of one hand-off set in OpenSTA

proc stop { message } {
  puts "FAIL: $message"
  exit 1
}

proc progress { message } {
  puts "handoff_check: $::set_name $::step: $message"
}

foreach name { SET_NAME STEP CELL LIBS NETLIST } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set set_name $::env(SET_NAME)
set step $::env(STEP)
set cell_name $::env(CELL)
foreach name { VIEW_LIB SPEF SDC CLOCKS UNCHECKED } {
  set $name [expr { [info exists ::env($name)] ? $::env($name) : "" }]
}
foreach path [concat $::env(LIBS) $::env(NETLIST) $VIEW_LIB $SPEF $SDC] {
  if { ![file readable $path] || [file size $path] == 0 } {
    stop "missing or empty file $path"
  }
}

# Run a loading command and fail on anything it prints. The kit's own
# libraries warn of timing groups on output pins (1212), which are allowed.
proc load { what script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    stop "$what: $message"
  }
  set allowed 0
  foreach line [split $text "\n"] {
    if { $line eq "" } {
      continue
    }
    if { [regexp {^Warning 1212: \S+/platforms/asap7/lib/NLDM/\S+ line [0-9]+, timing group from output port\.$} $line] } {
      incr allowed
      continue
    }
    stop "$what: $line"
  }
  return $allowed
}

# Kit, SRAM and block libraries
set kit_warnings 0
foreach lib $::env(LIBS) {
  incr kit_warnings [load "read_liberty $lib" [list read_liberty $lib]]
}
progress "[llength $::env(LIBS)] libraries loaded ($kit_warnings kit warnings 1212 allowed)"

# Hand-off Liberty: its clock pins, and checks and arcs at the ports
if { $VIEW_LIB ne "" } {
  load "read_liberty $VIEW_LIB" [list read_liberty $VIEW_LIB]
  set lib_cells [get_lib_cells -quiet */$cell_name]
  if { [llength $lib_cells] != 1 } {
    stop "expected one library cell $cell_name after reading $VIEW_LIB, found [llength $lib_cells]"
  }
  set cell [lindex $lib_cells 0]
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if { $from ne "NULL" } {
      dict lappend arcs [[$arc_set to] name] "[$from name] [$arc_set role]"
    }
  }
  set clocks {}
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if { [$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd] } {
      continue
    }
    set name [get_name $pin]
    if { [get_property $pin is_clock] } {
      lappend clocks $name
    } elseif { [get_property $pin direction] eq "input" } {
      lappend inputs $name
    } elseif { [get_property $pin direction] eq "output" } {
      lappend outputs $name
    }
  }
  if { [lsort $clocks] ne [lsort $CLOCKS] } {
    stop "$VIEW_LIB has clock pins {$clocks}, expected {$CLOCKS}"
  }
  foreach clock $clocks {
    set roles {}
    dict for {to entries} $arcs {
      foreach entry $entries {
        if { [lindex $entry 0] eq $clock } {
          lappend roles [lrange $entry 1 end]
        }
      }
    }
    foreach role { setup hold {Reg Clk to Q} } {
      if { $role ni $roles } {
        stop "$VIEW_LIB has no $role arc of clock $clock"
      }
    }
  }
  set unchecked {}
  foreach input $inputs {
    set roles {}
    foreach entry [expr { [dict exists $arcs $input] ? [dict get $arcs $input] : {} }] {
      if { [lindex $entry 0] in $clocks } {
        lappend roles [lrange $entry 1 end]
      }
    }
    if { "setup" ni $roles || "hold" ni $roles } {
      lappend unchecked $input
    }
  }
  if { [lsort $unchecked] ne [lsort $UNCHECKED] } {
    stop "$VIEW_LIB leaves inputs {$unchecked} without setup and hold, expected {$UNCHECKED}"
  }
  set open_outputs {}
  foreach output $outputs {
    if { ![dict exists $arcs $output] } {
      lappend open_outputs $output
    }
  }
  if { [llength $open_outputs] } {
    stop "$VIEW_LIB has no arc to outputs [lrange $open_outputs 0 9]"
  }
  progress "Liberty $cell_name: clocks {$clocks}, [expr { [llength $inputs] - [llength $unchecked] }] of\
    [llength $inputs] inputs checked, [llength $outputs] outputs with arcs"
}

# Netlist linked against the libraries, with no black boxes
load "read_verilog" [list read_verilog $::env(NETLIST)]
load "link_design" [list link_design -no_black_boxes $cell_name]
if { [llength [get_cells -quiet *]] == 0 } {
  stop "link_design left no instances of $cell_name"
}
progress "netlist linked, [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# Every driver of a loaded net has parasitics. A driver whose net has no
# load, such as an unused carry or SRAM output, has no wire to annotate.
if { $SPEF ne "" } {
  load "read_spef" [list read_spef $SPEF]
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set section ""
  set listed(unannotated) {}
  set listed(partial) {}
  foreach line [split $report "\n"] {
    if { $line eq "" } {
      continue
    } elseif { [regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count(unannotated)] } {
      set section unannotated
    } elseif { [regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count(partial)] } {
      set section partial
    } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> pin] } {
      lappend listed($section) $pin
    } else {
      stop "report_parasitic_annotation: unparsed line: $line"
    }
  }
  foreach section { unannotated partial } {
    if { ![info exists count($section)] } {
      stop "report_parasitic_annotation gives no count of $section drivers"
    }
    if { $count($section) != [llength $listed($section)] } {
      stop "report_parasitic_annotation counts $count($section) $section drivers and lists [llength $listed($section)]"
    }
  }
  if { [llength $listed(partial)] } {
    stop "[llength $listed(partial)] drivers have partial parasitics: [lrange $listed(partial) 0 9]"
  }
  set missing {}
  set dangling {}
  foreach name $listed(unannotated) {
    # A port's net carries the port's name
    set pin [get_pins -quiet $name]
    if { [llength $pin] } {
      set net [get_nets -quiet -of_objects $pin]
    } elseif { [llength [get_ports -quiet $name]] } {
      set net [get_nets -quiet $name]
    } else {
      stop "report_parasitic_annotation names $name, which is no pin or port"
    }
    # A pin that no net reaches (an open output) gives the name NULL
    set loads {}
    if { [llength $net] && $net ne "NULL" } {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if { [llength $loads] } {
      lappend missing $name
    } else {
      lappend dangling $name
    }
  }
  if { [llength $missing] } {
    stop "[llength $missing] loaded nets have no parasitics in [file tail $SPEF]: [lrange $missing 0 9]"
  }
  set examples [expr { [llength $dangling] ? ", such as [join [lrange $dangling 0 2] {, }]" : "" }]
  progress "SPEF annotates every loaded net ([llength $dangling] drivers without a load need none$examples)"
}

# Mode constraints against the linked netlist
if { $SDC ne "" } {
  load "read_sdc $SDC" [list read_sdc $SDC]
  progress "[file tail $SDC] read, [llength [all_clocks]] clocks"
}
progress "passed"
