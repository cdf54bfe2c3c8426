# Synthesis with inner stages for eqcheck

# Run the flow's own script, so the netlist stays the one the flow builds,
# and only add the stage folder to its synthesize call
rename synthesize flow_synthesize
proc synthesize { args } {
  flow_synthesize {*}$args -stages $::env(STAGES_DIR)
}

source [file join [file dirname [info script]] .. synth.tcl]
