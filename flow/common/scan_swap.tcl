# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set exclude [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]

# Find the scan enable net, making one if the port drives nothing yet
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if { $enable_port eq "NULL" } {
  utl::error FLW 921 "scan_swap.tcl: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell] } { continue }
  # Keep synchronizers out of the chains
  set skip 0
  foreach pattern $exclude {
    if { [string match $pattern $name] } { set skip 1 }
  }
  if { $skip } {
    incr kept
    continue
  }
  if { [string match SDFH* $cell] } { continue }
  if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $cell -> size vt] } {
    utl::error FLW 922 "scan_swap.tcl: $name is a $cell, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 923 "scan_swap.tcl: no SDFHx${size}_ASAP7_75t_$vt for $name"
  }

  # Rebuild the flop under its own name, since swapMaster refuses a master with more pins.
  # The scan input stays open until the chains are stitched after placement.
  set nets {}
  foreach pin { D CLK QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin { D CLK QN } {
    set net [dict get $nets $pin]
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops, $kept left out of the chains"
