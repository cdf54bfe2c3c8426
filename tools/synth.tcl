# Synthesis of one level

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set level [need LEVEL]
set out [need OUT_DIR]
file mkdir $out
set_thread_count [need NUM_CORES]

# Read the cell libraries, standard cells first for the ps and fF units
foreach lib [need LIB_FILES] {
  if { ![file exists $lib] } { error "synth.tcl: missing library $lib" }
}
read_liberty -dont_use [need DONT_USE_CELLS] {*}[need LIB_FILES]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none
set_design_rules -same_polarity -keep_tap_names

# Keep every register until the RTL is frozen, so the register check can pair them
set_register_policy keep
set_keep_registers

# Read the RTL from the level's file list
set list [need FILE_LIST]
if { ![file exists $list] } { error "synth.tcl: missing file list $list" }
set files {}
foreach line [split [read [open $list]] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string match "#*" $line] || [string match "//*" $line] } { continue }
  if { ![file exists $line] } { error "synth.tcl: $list names a missing file $line" }
  lappend files $line
}
set args [list -top $level -ignore_assertions]
if { [info exists ::env(PARAMS)] } {
  foreach word $::env(PARAMS) { lappend args -parameter $word }
}
read_rtl {*}$args {*}$files
link_design $level

read_sdc -read_dir /opt/signoff [need SDC_FILE]

# Build for the slow corner
synthesize -effort medium

# Write the netlist and reports
write_netlist -flat $out/$level.v
report_results
report_cell_usage -flat
