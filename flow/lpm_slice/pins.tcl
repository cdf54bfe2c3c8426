# Slice pin placement

# Ports of a bus in ascending bit order, or the scalar port itself
proc port_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if { $port eq $name } {
      return [list $port]
    }
    if { [regexp "^${name}\\\[(\\d+)\\\]$" $port -> index] } {
      lappend bits [list $index $port]
    }
  }
  if { ![llength $bits] } {
    utl::error FLW 901 "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Place ports west to east on the north or south edge, one every four M5 tracks
proc place_row { names edge x_start } {
  set pitch 0.192
  set track 0.048
  set offset 0.012
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [expr { $edge eq "north" ? double([$die yMax]) / $dbu : 0.0 }]
  set x [expr { $offset + ceil(($x_start - $offset) / $track) * $track }]
  foreach name $names {
    foreach port [port_bits $name] {
      place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
      set x [expr { $x + $pitch }]
    }
  }
  puts "pins.tcl: $edge edge from $x_start to [format %.3f $x] um"
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]

# Lookup ports in the middle of the north edge
set lookup {
  lookup_req_valid lookup_req_addr lookup_req_tag lookup_req_ready
  lookup_rsp_valid lookup_rsp_hop lookup_rsp_tag
}
set count [llength [concat {*}[lmap name $lookup { port_bits $name }]]]
place_row $lookup north [expr { $middle - $count * 0.192 / 2 }]

# Update bus and static ports at the west end
place_row update_wdata south 1.0
place_row {table_we table_word drain_busy rst_n scan_en scan_in scan_out} south 51.0

# Own bank address beside the clock, nearest the farthest SRAMs of both rows
place_row {range_en range_we range_row} south 90.0
place_row clk south $middle

# Read data and returned line toward the allocation corner, which faces the middle of the spine
place_row range_rdata south 105.0
place_row line_data south 154.5

# Allocation ports at the east end of the south edge
place_row {bank_req_valid bank_req_bank bank_req_row bank_grant} south 204.4
