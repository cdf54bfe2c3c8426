# Top pin placement

# Place every signal pin where release 1.0's abstract put it, from the table
# that scripts/pin_table.py made once from that abstract
if { [info exists ::env(TOP_PIN_TABLE)] && $::env(TOP_PIN_TABLE) ne "" } {
  set pin_table $::env(TOP_PIN_TABLE)
} else {
  set pin_table [file join [file dirname [file normalize [info script]]] pin_table.csv]
}
if { ![file readable $pin_table] } {
  utl::error FLW 9201 "pins.tcl: no pin table $pin_table"
}

# The flow sources this file inside a procedure, so the procedures below
# read the database themselves rather than through global variables
set block [ord::get_db_block]

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# Rows of the table: name -> {layer x_low y_low x_high y_high} in database units
set rows [dict create]
set table_size {}
set channel [open $pin_table]
set number 0
while { [gets $channel line] >= 0 } {
  incr number
  if { [regexp {^# macro: \S+ (\S+) (\S+)$} $line -> width height] } {
    set table_size [list [to_dbu $width] [to_dbu $height]]
  }
  if { [string match "#*" $line] || [string trim $line] eq "" || [string match "name,*" $line] } {
    continue
  }
  set fields [split $line ,]
  if { [llength $fields] != 6 } {
    utl::error FLW 9202 "pins.tcl: $pin_table line $number is no pin row: $line"
  }
  lassign $fields name layer x1 y1 x2 y2
  if { [dict exists $rows $name] } {
    utl::error FLW 9202 "pins.tcl: $pin_table line $number repeats pin $name"
  }
  dict set rows $name [list $layer [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
}
close $channel
if { [dict size $rows] == 0 } {
  utl::error FLW 9202 "pins.tcl: $pin_table has no pin row"
}

# The table's positions hold only on the die that 1.0's abstract outlined
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if { $die_box ne [concat 0 0 $table_size] } {
  utl::error FLW 9203 "pins.tcl: the die is [lmap value $die_box { to_um $value }] um,\
    the pin table's outline 0 0 [lmap value $table_size { to_um $value }]"
}

# Every signal port has a row and every row a port
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  lappend ports [$bterm getName]
}
set no_row [lmap name $ports { expr { [dict exists $rows $name] ? [continue] : $name } }]
set no_port [lmap name [dict keys $rows] { expr { $name in $ports ? [continue] : $name } }]
if { [llength $no_row] } {
  utl::error FLW 9204 "pins.tcl: [llength $no_row] ports have no row in $pin_table: [lrange $no_row 0 9]"
}
if { [llength $no_port] } {
  utl::error FLW 9205 "pins.tcl: [llength $no_port] rows of $pin_table have no port: [lrange $no_port 0 9]"
}

# Each pin at the centre and size of its rectangle, fixed
dict for {name row} $rows {
  lassign $row layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [to_um [expr { ($x1 + $x2) / 2 }]] [to_um [expr { ($y1 + $y2) / 2 }]]] \
    -pin_size [list [to_um [expr { $x2 - $x1 }]] [to_um [expr { $y2 - $y1 }]]]
}

# Each pin now has exactly its row's one shape
dict for {name row} $rows {
  set shapes {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { $shapes ne [list $row] } {
    set placed [lmap shape $shapes { join [concat [lindex $shape 0] [lmap value [lrange $shape 1 end] { to_um $value }]] }]
    utl::error FLW 9206 "pins.tcl: pin $name stands at [join $placed {, }] um, the table says\
      [lindex $row 0] [lmap value [lrange $row 1 end] { to_um $value }] um"
  }
}
puts "pins.tcl: [dict size $rows] signal pins placed and fixed from $pin_table"
