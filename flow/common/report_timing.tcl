# Placed timing at one corner

foreach name { ODB SDC LIBS PLATFORM_DIR PATHS } {
  if { ![info exists ::env($name)] } { error "report_timing.tcl: $name is not set" }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_units
report_wns
report_tns
report_worst_slack -min
report_design_area

# Report one group of paths by its worst path
proc report_group { title args } {
  puts "\n=== $title"
  report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 {*}$args
}

source $::env(PATHS)
