# Slice steps after the placement's timing repair

# Take SLVT cells with slack back to LVT, leaving room for the tree and hold cells
source $::env(LPM_FLOW_COMMON)/vt_recover.tcl
estimate_parasitics -placement
recover_slvt 0.29 30
