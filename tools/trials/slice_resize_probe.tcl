# Trial probe (T18): setup repair by sizing alone on a routed slice, then
# legalize, reroute the changed cells' nets and refill. Run from the project
# root in laypnr with LIBS, ODB, SPEF, SDC and OUT_PREFIX set.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
source tools/final_timing_setup.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(LPM_VIEWS) ::env(LPM_SCAN_FREE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_worst_slack -max -digits 2
set base {}
foreach inst [$block getInsts] { dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
set filler_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { dict set filler_masters [[$inst getMaster] getName] 1 }
}
set filler_masters [dict keys $filler_masters]
remove_fillers
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFL* */DFFASRHQN* */DHL* */DLL*}]
global_route -start_incremental
repair_timing -setup -setup_margin 1 -sequence size -few_cells -skip_last_gasp -skip_vt_swap -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $base $name] } { lappend changed $inst; puts "resize_eco: new $name"; continue }
  if { [lindex [dict get $base $name] 0] ne [[$inst getMaster] getName] } { lappend changed $inst; puts "resize_eco: $name [lindex [dict get $base $name] 0] -> [[$inst getMaster] getName]" }
}
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] { if { [$inst getPlacementStatus] eq "LOCKED" } { $inst setPlacementStatus PLACED } }
check_placement
set moved 0
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] { set n [$iterm getNet]; if { $n ne "NULL" && [$n getSigType] eq "SIGNAL" } { dict set nets [$n getName] $n } }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $base $name] && [lindex [dict get $base $name] 1] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0 } { incr moved }
}
puts "resize_eco: [llength $changed] cells changed, $moved others moved, [dict size $nets] nets rerouted"
dict for {name net} $nets { if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental
detailed_route -output_drc $::env(OUT_PREFIX)_route_drc.rpt -verbose 1
filler_placement $filler_masters
global_connect
check_placement
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] { if { [$mterm getSigType] ni { POWER GROUND } } { incr signals } }
    if { $signals == 0 } { lappend physical [$master getName] }
  }
}
write_db $::env(OUT_PREFIX).odb
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $::env(OUT_PREFIX).def
write_verilog -remove_cells $physical $::env(OUT_PREFIX).v
puts "resize_eco: wrote $::env(OUT_PREFIX)"
