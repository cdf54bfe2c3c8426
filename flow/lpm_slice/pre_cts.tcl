# Slice steps before the clock tree

# Estimate clock wires on M5, where the tree is routed, not at the platform's
# default, which is about 2.7 times as resistive
set_wire_rc -clock -layer M5
