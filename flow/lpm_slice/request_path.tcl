# Allocation request path

# Take the request registers and the cells between them and the bank_req_*
# pins to SLVT, and return the cells' names
proc request_path_to_slvt { } {
  set block [ord::get_db_block]
  set path_cells {}
  set swapped 0
  foreach port [get_ports {bank_req_valid bank_req_bank[*] bank_req_row[*]}] {
    foreach cell [get_fanin -to $port -flat -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } { continue }
      lappend path_cells [$inst getName]
      if { ![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast_name] } { continue }
      set fast [[ord::get_db] findMaster $fast_name]
      if { $fast eq "NULL" } { continue }
      $inst swapMaster $fast
      incr swapped
    }
  }
  puts "request_path_to_slvt: $swapped cells on the allocation request path taken to SLVT"
  return [lsort -unique $path_cells]
}

# The tree builder puts the fifteen request registers on one leaf of its
# own. With a BUFx4f there, they came 36 ps after the slice's mean, against
# which the budget counts, and the request to bank_req_row[3] missed the
# 790 ps budget by 1.5 ps on sign-off's extraction, with 34.5 ps of setup and
# 36.9 ps of hold left on the paths into them (trial T34). Size each leaf
# buffer that clocks a request register up to leaf_cell, so that they launch
# about 10 ps earlier, within the slice's skew.
proc request_leaves_up { leaf_cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $leaf_cell]
  if { $master eq "NULL" } {
    error "request_leaves_up: no cell $leaf_cell"
  }
  set leaves {}
  foreach pin [get_pins {u_issue.bank_req_*/CLK}] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "request_leaves_up: [get_full_name $pin] has no driver on its clock net"
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      error "request_leaves_up: [get_full_name $pin] is clocked from [$inst getName], not a buffer"
    }
    dict set leaves [$inst getName] $inst
  }
  if { [dict size $leaves] == 0 } {
    error "request_leaves_up: no request register found"
  }
  dict for {name inst} $leaves {
    set old [[$inst getMaster] getName]
    if { $old ne $leaf_cell } {
      $inst swapMaster $master
    }
    puts "request_leaves_up: $name from $old to $leaf_cell"
  }
}
