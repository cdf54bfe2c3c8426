# Route lookup engine top level

include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top_power.toml"]
design = "design.json"

# Eight slices and 67,000 cells take the checks longer than a block
patience = 3

[files]
synth = "build/lpm_top/synth/lpm_top.v"
def = "build/lpm_top/lpm_top_final.def"
gds = "build/lpm_top/lpm_top.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lpm_slice"
lef = "build/lpm_slice/views/lpm_slice.lef"
gds = "build/lpm_slice/lpm_slice.gds"
lib = { slow = "build/lpm_slice/views/lpm_slice_slow.lib", typical = "build/lpm_slice/views/lpm_slice_typical.lib", fast = "build/lpm_slice/views/lpm_slice_fast.lib" }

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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

