# Abstract LEF and timing view of a level, one corner

foreach name { LEVEL CORNER_NAME STAGE_NAME ODB SDC OUT_DIR LIBS PLATFORM_DIR } {
  if { ![info exists ::env($name)] } { error "write_views.tcl: $name is not set" }
}
if { ![file exists $::env(ODB)] } { error "write_views.tcl: missing $::env(ODB)" }
set level $::env(LEVEL)
set corner $::env(CORNER_NAME)
set out $::env(OUT_DIR)

# Load one corner only, so the view keeps its own clock-to-output times
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# A routed level is timed through its tree, with the ports counted from the
# tree's mean arrival, and with extracted wires
if { $::env(STAGE_NAME) eq "routed" } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/${level}_$corner.spef
  read_spef $out/${level}_$corner.spef
} else {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Drop the clock's source latency from the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  if { $::env(STAGE_NAME) eq "routed" } {
    write_sdc -no_timestamp $out/$level.sdc
  }
}
puts "write_views: wrote the $corner view of $level from the $::env(STAGE_NAME) database"
