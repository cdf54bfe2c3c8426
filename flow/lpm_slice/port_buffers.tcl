# Input port buffers

# Hold or free the buffer behind every input port. Repair took out the buffer
# of lookup_req_addr[25] after the tree and left the port straight on logic,
# which sign-off's electrical check fails (slice S12), so the buffers are held
# while repair runs and freed while the flavor swaps run.
proc port_buffers_held { held } {
  set buffers {}
  foreach port [all_inputs] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [regexp {^(BUF|HB)} [get_property $cell ref_name]] } {
        lappend buffers $cell
      }
    }
  }
  if { $held } {
    set_dont_touch $buffers
  } else {
    unset_dont_touch $buffers
  }
  puts "port_buffers_held: [llength $buffers] input port buffers [expr { $held ? "held" : "freed" }]"
}
