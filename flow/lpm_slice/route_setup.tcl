# Slice settings before global routing

# Keep the clock estimate on M5 in this session too
set_wire_rc -clock -layer M5

# Give global routing more of each layer's tracks. At the platform's share of
# 0.25 the strip between the macro rows, where the channels meet, ends about
# 220 tracks over capacity with 28% of the tracks in use overall.
set_global_routing_layer_adjustment M2-M6 0.05

# Hold the input port buffers through the global route's repair
source $::env(LPM_FLOW_LEVEL)/port_buffers.tcl
port_buffers_held 1
