# Route lookup engine top level, ECO revision

include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top_power.toml"]
design = "build/eco/tree/design.json"

# Eight slices and 67,000 cells take the checks longer than a block
patience = 3

# Folder of the routed base and the slice, as ECO_BASE in tools/eco_layout.mk
[vars]
base = "build"

[files]
synth = "build/eco/synth/lpm_top.v"
def = "build/eco/layout/lpm_top_eco_final.def"
gds = "build/eco/layout/lpm_top_eco.gds"

# The ECO is a script on the routed base, whose cells join the base placement,
# the clock leaves and one scan chain
[frozen]
start = "$base/lpm_top/lpm_top_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_update_core.wait_count*", "u_update_core.withhold*"]
reason = "the five new flops of the wait counter and the withhold are added sinks of existing clock leaves"

# At most 300 top cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lpm_slice"
lef = "$base/lpm_slice/views/lpm_slice.lef"
gds = "$base/lpm_slice/lpm_slice.gds"
lib = { slow = "$base/lpm_slice/views/lpm_slice_slow.lib", typical = "$base/lpm_slice/views/lpm_slice_typical.lib", fast = "$base/lpm_slice/views/lpm_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_shift.sdc"]

# Scan ports in functional mode, where scan_en is held low and the chains idle
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan flops and chains come after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO's flops are spliced into a chain"

# Resets, each synchronized in both domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized on assertion and release in both clock domains"

# Command request into the core side
[[crossing]]
scheme = "synchroniser"
from = ["u_update_apb.command_request"]
gated_by = ["u_reset.u_apb_to_core.synced"]
reason = "the request level. The synchronized APB reset clears both stages so no command appears from a reset"

# Staged command, copied when the synchronized request is seen
[[crossing]]
scheme = "qualified"
from = ["u_update_apb.staged_word", "u_update_apb.command_op", "u_update_apb.staged_line", "u_update_apb.staged_data"]
reason = "held stable while the request is pending, because writes to them fail while BUSY is high, and copied when the synchronized request is taken"

# Hold level back to the APB side
[[crossing]]
scheme = "other"
from = ["u_update_core.busy", "u_update_core.taken", "u_update_core.u_request_sync.synced"]
reason = "busy OR (taken AND the synchronized request), flops of one clock whose terms only rise together at the take edge and only fall at a done or release edge, so the level cannot glitch before it enters a two-flop synchronizer"

# The APB side accepts in the setup cycle or, after a reset, in the waiting access cycle
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer is accepted when apb_psel is high and apb_pready low, whichever phase it is in, so the enable is never needed"
