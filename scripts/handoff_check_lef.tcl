# Read-back of a hand-off abstract in OpenROAD

proc stop { message } {
  puts "FAIL: $message"
  exit 1
}

foreach name { SET_NAME CELL TECH_LEF LEF VIEW_LIB OBS_LAYERS SUPPLY_LAYERS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set set_name $::env(SET_NAME)
set cell_name $::env(CELL)
foreach path [list $::env(TECH_LEF) $::env(LEF) $::env(VIEW_LIB)] {
  if { ![file readable $path] || [file size $path] == 0 } {
    stop "missing or empty file $path"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $cell_name]
if { $master eq "NULL" } {
  stop "[file tail $::env(LEF)] has no macro $cell_name"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
if { [$master getType] ne "BLOCK" || $width <= 0 || $height <= 0 } {
  stop "$cell_name is a [$master getType] of [expr { $width / $units }] x [expr { $height / $units }] um"
}
puts "handoff_check: $set_name lef: $cell_name is a block of [expr { double($width) / $units }] x\
  [expr { double($height) / $units }] um"

# Signal pins on the edge, each with the side it touches
set sides [dict create]
set supplies [dict create]
set pins {}
set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $shapes] == 0 } {
    stop "pin $name has no shape"
  }
  if { [$mterm getSigType] in { POWER GROUND } } {
    dict set supplies $name [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    continue
  }
  lappend pins $name
  dict set pin_shapes $name $shapes
  set side ""
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if { $x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height } {
      stop "pin $name reaches outside the block on $layer"
    }
    if { $x1 == 0 } {
      set side west
    } elseif { $x2 == $width } {
      set side east
    } elseif { $y1 == 0 } {
      set side south
    } elseif { $y2 == $height } {
      set side north
    }
    if { $side ne "" } {
      dict incr sides "$side $layer"
      break
    }
  }
  if { $side eq "" } {
    stop "pin $name touches no edge of the block"
  }
}
dict for {key count} $sides {
  puts "handoff_check: $set_name lef: $count pins on the [lindex $key 0] edge in [lindex $key 1]"
}

# Supply pins on the expected layers only
foreach net { VDD VSS } {
  if { ![dict exists $supplies $net] } {
    stop "[file tail $::env(LEF)] has no supply pin $net"
  }
  if { [dict get $supplies $net] ne [lsort $::env(SUPPLY_LAYERS)] } {
    stop "supply pin $net is on [dict get $supplies $net], expected $::env(SUPPLY_LAYERS)"
  }
}
puts "handoff_check: $set_name lef: VDD and VSS on $::env(SUPPLY_LAYERS)"

# Obstructions over the routing layers that the block uses
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [string match M* $layer] } {
    lappend obstructed $layer
  }
}
set obstructed [lsort -unique $obstructed]
if { $obstructed ne [lsort $::env(OBS_LAYERS)] } {
  stop "obstructions on {$obstructed}, expected {$::env(OBS_LAYERS)}"
}
puts "handoff_check: $set_name lef: obstructions on $obstructed"

# The same signal pins as the timing view
read_liberty $::env(VIEW_LIB)
set lib_cell [get_lib_cells -quiet */$cell_name]
if { [llength $lib_cell] != 1 } {
  stop "[file tail $::env(VIEW_LIB)] has no single cell $cell_name"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  if { ![$pin is_bus] && ![$pin is_bundle] && ![$pin is_pwr_gnd] } {
    lappend lib_pins [get_name $pin]
  }
}
set only_lef [lmap pin $pins { expr { $pin in $lib_pins ? [continue] : $pin } }]
set only_lib [lmap pin $lib_pins { expr { $pin in $pins ? [continue] : $pin } }]
if { [llength $only_lef] || [llength $only_lib] } {
  stop "pins differ from [file tail $::env(VIEW_LIB)]: LEF only {[lrange $only_lef 0 9]}, Liberty only {[lrange $only_lib 0 9]}"
}
puts "handoff_check: $set_name lef: [llength $pins] signal pins, the same as the Liberty's"

# Signal pins where the pin table puts them, for a top set: each pin is the
# one shape of its row, on the same layer and rectangle. The table holds
# release 1.0's pins (flow/lpm_top/pin_table.csv, from scripts/pin_table.py).
proc um { value } {
  set text [format %.4f [expr { double($value) / $::units }]]
  return [string trimright [string trimright $text 0] .]
}
proc shape_text { shape } {
  return "[lindex $shape 0] [join [lmap value [lrange $shape 1 end] { um $value }]]"
}
if { [info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne "" } {
  set table_path $::env(PIN_TABLE)
  if { ![file readable $table_path] || [file size $table_path] == 0 } {
    stop "missing or empty pin table $table_path"
  }
  set rows [dict create]
  set channel [open $table_path]
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    if { [string match "#*" $line] || [string trim $line] eq "" || [string match "name,*" $line] } {
      continue
    }
    set fields [split $line ,]
    if { [llength $fields] != 6 } {
      stop "[file tail $table_path] line $number is no pin row: $line"
    }
    lassign $fields name layer x1 y1 x2 y2
    dict set rows $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $units) } }]]
  }
  close $channel
  if { [dict size $rows] == 0 } {
    stop "[file tail $table_path] has no pin row"
  }
  set wrong 0
  dict for {name row} $rows {
    if { ![dict exists $pin_shapes $name] } {
      puts "FAIL: pin $name of [file tail $table_path] is missing from [file tail $::env(LEF)]"
      incr wrong
      continue
    }
    set shapes [dict get $pin_shapes $name]
    if { $shapes ne [list $row] } {
      puts "FAIL: pin $name stands at {[join [lmap shape $shapes { shape_text $shape }] {, }]} um,\
        [file tail $table_path] puts it at [shape_text $row] um"
      incr wrong
    }
  }
  foreach name $pins {
    if { ![dict exists $rows $name] } {
      puts "FAIL: pin $name has no row in [file tail $table_path]"
      incr wrong
    }
  }
  if { $wrong } {
    stop "$wrong signal pins differ from [file tail $table_path]"
  }
  puts "handoff_check: $set_name lef: all [dict size $rows] signal pins where [file tail $table_path] puts them"
}
puts "handoff_check: $set_name lef: passed"
