# Slice steps after the floorplan

set here [file dirname [info script]]
source [file join $here .. common scan_swap.tcl]
source [file join $here regions.tcl]
