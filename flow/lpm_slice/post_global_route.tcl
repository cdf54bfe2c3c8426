# Slice steps after global routing

# Take SLVT cells that the repair left with slack back to LVT
source $::env(LPM_FLOW_COMMON)/vt_recover.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
recover_slvt 0.31 20
