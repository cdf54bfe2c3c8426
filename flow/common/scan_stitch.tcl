# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column [expr { round(10.0 * $dbu) }]

# Port that drives a net through buffers, inverters and clock gates, or ""
proc source_port { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return "" }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [[$iterm getMTerm] getName]
        if { $pin in { CLK A } } { set inputs [list $iterm] ; break }
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Net on a pin, made if the pin is open
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cell and buffers that only drove a port's old net
proc drop_driver { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
    set iterm [lindex [$net getITerms] 0]
    if { ![$iterm isOutputSignal] } { break }
    set inst [$iterm getInst]
    if { ![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]] } { break }
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } { set next [$input getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Group the scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if { $clock eq "" } {
    utl::error FLW 931 "scan_stitch.tcl: no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
}

# Chains are given as clock:scan_in:scan_out
set chains {}
foreach word $::env(SCAN_CHAINS) {
  lassign [split $word :] clock scan_in scan_out
  dict lappend chains $clock [list $scan_in $scan_out]
}
foreach clock [dict keys $flops] {
  if { ![dict exists $chains $clock] } {
    utl::error FLW 932 "scan_stitch.tcl: [llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

set report {}
dict for { clock ends } $chains {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 933 "scan_stitch.tcl: no scan flops on $clock"
  }

  # Give each chain a slab of the flops, west to east
  set count [llength $ends]
  set by_x [lmap inst [dict get $flops $clock] { list [lindex [$inst getLocation] 0] [$inst getName] $inst }]
  set by_x [lmap item [lsort -index 0 -integer [lsort -index 1 $by_x]] { lindex $item 2 }]
  set total [llength $by_x]
  for { set chain 0 } { $chain < $count } { incr chain } {
    lassign [lindex $ends $chain] scan_in scan_out
    set slab [lrange $by_x [expr { $chain * $total / $count }] [expr { ($chain + 1) * $total / $count - 1 }]]

    # Run up and down an even number of columns, so the chain starts and ends at the south edge
    set west [lindex [[lindex $slab 0] getLocation] 0]
    set east [lindex [[lindex $slab end] getLocation] 0]
    set columns [expr { max(2, 2 * round(($east - $west) / double($column) / 2)) }]
    set width [expr { max(1, ($east - $west + 1) / double($columns)) }]
    set keyed {}
    foreach inst $slab {
      lassign [$inst getLocation] x y
      set index [expr { min($columns - 1, int(($x - $west) / $width)) }]
      lappend keyed [list $index [expr { $index % 2 ? -$y : $y }] [$inst getName] $inst]
    }
    set members [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $item 3 }]

    # End the chain at the side of the slab nearer its output pin
    set out_port [$block findBTerm $scan_out]
    if { $out_port eq "NULL" } {
      utl::error FLW 934 "scan_stitch.tcl: no port $scan_out"
    }
    set box [$out_port getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { abs($pin_x - $west) < abs($pin_x - $east) } {
      set members [lreverse $members]
    }

    set in_port [$block findBTerm $scan_in]
    if { $in_port eq "NULL" } {
      utl::error FLW 935 "scan_stitch.tcl: no port $scan_in"
    }
    set net [$in_port getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $scan_in]
      $in_port connect $net
    }

    # ASAP7 scan flops have only QN, so the shifted data alternate in polarity along a chain
    foreach inst $members {
      set si [$inst findITerm SI]
      if { [$si getNet] ne "NULL" } { $si disconnect }
      $si connect $net
      set net [pin_net $inst QN]
    }
    set old [$out_port getNet]
    $out_port disconnect
    if { $old ne "NULL" } { drop_driver $old }

    # Drive the port through a buffer of its own, since the last flop's output
    # may also feed logic
    set last [lindex $members end]
    set stem [regsub -all {[^A-Za-z0-9]+} $scan_out _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${stem}buffer]
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block ${stem}port]
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net

    lappend report "$scan_in -> $scan_out: [llength $members] flops on $clock"
    puts "scan_stitch.tcl: $scan_in -> $scan_out, [llength $members] flops on $clock"
  }
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
