# Table SRAM input cones

# Take the cells that feed the table SRAMs' address, enable and write pins to
# SLVT, and return their names
proc table_cones_to_slvt { } {
  set block [ord::get_db_block]
  set cone_cells {}
  set swapped 0
  foreach inst [$block getInsts] {
    if { ![string match "u_table.u_sram_*.u_macro" [$inst getName]] } { continue }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { ![string match "addr_in*" $pin_name] && $pin_name ne "ce_in" && $pin_name ne "we_in" } { continue }
      set pin [get_pins "[$inst getName]/$pin_name"]
      foreach cell [get_fanin -to $pin -flat -only_cells] {
        set odb_inst [$block findInst [get_full_name $cell]]
        if { $odb_inst eq "NULL" } { continue }
        set master [$odb_inst getMaster]
        if { [$master isSequential] || [$master isBlock] } { continue }
        lappend cone_cells [$odb_inst getName]
        set name [$master getName]
        if { ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast_name] } { continue }
        set fast [[ord::get_db] findMaster $fast_name]
        if { $fast eq "NULL" } { continue }
        $odb_inst swapMaster $fast
        incr swapped
      }
    }
  }
  puts "table_cones_to_slvt: $swapped cells on the table SRAM input cones taken to SLVT"
  return [lsort -unique $cone_cells]
}
