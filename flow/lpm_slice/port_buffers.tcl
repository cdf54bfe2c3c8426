# Input port buffers

# Hold or free the buffer behind every input port. Repair took out the buffer
# of lookup_req_addr[25] after the tree and left the port straight on logic,
# which sign-off's electrical check fails (slice S12), so the buffers are held
# while repair runs and freed while the flavor swaps run.
proc port_buffers_held { held } {
  set block [ord::get_db_block]
  set count 0
  if { $held } {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          $inst setDoNotTouch 1
          incr count
        }
      }
    }
  } else {
    # Free every held buffer that is no clock cell, since repair may have put
    # a hold buffer between a port and its held buffer
    foreach inst [$block getInsts] {
      if { [$inst isDoNotTouch] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
           && [[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] ne "CLOCK" } {
        $inst setDoNotTouch 0
        incr count
      }
    }
  }
  puts "port_buffers_held: $count input port buffers [expr { $held ? "held" : "freed" }]"
}
