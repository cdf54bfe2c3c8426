# Resolved constraints of one mode of a routed top

proc stop { message } {
  puts "FAIL: $message"
  exit 1
}

foreach name { REVISION MODE ODB SDC SPEF LIBS OUT } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
if { [info exists ::env(LPM_VIEWS)] } {
  stop "LPM_VIEWS is set, which would leave the driving cell out of the constraints"
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(SPEF) $::env(LIBS)] {
  if { ![file readable $path] } {
    stop "missing input $path"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Resolve the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)

# write_sdc names the slice by the slow library (lpm_slice_slow/lpm_slice).
# Name it by any library instead, or the derates are lost at other corners.
set handle [open $::env(OUT)]
set text [read $handle]
close $handle
set renamed [regsub -all {get_lib_cells \{lpm_slice_[a-z]+/lpm_slice\}} $text {get_lib_cells {*/lpm_slice}} text]
if { $renamed == 0 } {
  stop "write_sdc named no slice library cell in $::env(OUT)"
}
set handle [open $::env(OUT) w]
puts $handle "# Slice derates named by any library, by scripts/handoff_sdc.tcl"
puts -nonewline $handle $text
close $handle
puts "handoff_sdc: $::env(REVISION) $::env(MODE): wrote $::env(OUT), $renamed slice derates for every corner"
