# Abstract LEF and timing view of a placed level, one corner

foreach name { LEVEL CORNER_NAME ODB SDC OUT_DIR LIBS PLATFORM_DIR } {
  if { ![info exists ::env($name)] } { error "write_views.tcl: $name is not set" }
}
if { ![file exists $::env(ODB)] } { error "write_views.tcl: missing $::env(ODB)" }

# Load one corner only, so the view keeps its own clock-to-output times
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Drop the clock's source latency from the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER_NAME) $::env(OUT_DIR)/$::env(LEVEL)_$::env(CORNER_NAME).lib
if { $::env(CORNER_NAME) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$::env(LEVEL).lef
}
puts "write_views.tcl: wrote the $::env(CORNER_NAME) view of $::env(LEVEL)"
