# Clock report fault: a second buffer level below one clock gate

read_db $::env(ODB)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL" } {
    set gate $inst
    break
  }
}
if { $gate eq "" } {
  error "gate_level_add.tcl: no clock gate with a gated net"
}

# Put a buffer between the gate and everything it drives
set net [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] x y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_SL \
  -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
  -buffer_name gate_level_fault -net_name gate_level_fault
puts "Added a buffer level below [$gate getName]"
write_def $::env(DEF)
