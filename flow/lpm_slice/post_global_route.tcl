# Slice steps after global routing

# Take the table SRAM input cones to SLVT again. The global route's hold
# repair puts RVT buffers there, which slow the south lookup inputs at the
# slow corner 2.4 times as much as at the fast one (run T21: two of them took
# 87 ps of lookup7_req_valid's path).
source $::env(LPM_FLOW_LEVEL)/port_buffers.tcl
port_buffers_held 0
source $::env(LPM_FLOW_LEVEL)/table_cones.tcl
set cone_cells [table_cones_to_slvt]

# Take SLVT cells that the repair left with slack back to LVT, outside those cones
source $::env(LPM_FLOW_COMMON)/vt_recover.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
source $::env(LPM_FLOW_LEVEL)/request_path.tcl
set request_cells [request_path_to_slvt]
recover_slvt 0.31 20 [concat $cone_cells $request_cells]
