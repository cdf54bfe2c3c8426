# Clock report fault: one register cut from its clock

read_db $::env(ODB)
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if { [string match {u_crossbar.line_data*} [$inst getName]] && [[$inst getMaster] isSequential] } {
    set cut $inst
    break
  }
}
if { $cut eq "" } {
  error "clock_pin_cut.tcl: no crossbar register to cut"
}

# Take the clock pin off its net
[$cut findITerm CLK] disconnect
puts "Cut the clock pin of [$cut getName]"
write_def $::env(DEF)
