# Scan flop swap and constraints

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# Read the constraints again, because the swap rebuilds each flop and its
# exceptions are lost with the old instance
read_sdc $::env(TOP_SDC)
