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
