# Trial probe (T18): swap the R and L cells of the failing setup paths to SLVT.
# Run from the project root in laypnr with LIBS, ODB, SPEF, SDC and MARGIN set.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
source tools/final_timing_setup.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(LPM_VIEWS) ::env(LPM_SCAN_FREE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(MARGIN)
set swapped {}
for { set round 0 } { $round < 20 } { incr round } {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max $margin]
  if { [llength $ends] == 0 } { break }
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } { continue }
      set inst_name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } { continue }
      set master [[$inst getMaster] getName]
      if { [$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } { continue }
      if { ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast] } { continue }
      if { [[ord::get_db] findMaster $fast] eq "NULL" } { continue }
      replace_cell $inst_name $fast
      lappend swapped "$inst_name $master"
      incr changed
    }
    break
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  puts [format "setup_eco: round %d, %d cells swapped, worst setup %.2f ps" $round $changed $worst]
  if { $changed == 0 } { break }
}
puts "setup_eco: [llength $swapped] cells to SLVT"
foreach s $swapped { puts "setup_eco:   $s" }
report_checks -path_delay max -format end -group_path_count 5
if { [info exists ::env(OUT_ODB)] } { write_db $::env(OUT_ODB) }
