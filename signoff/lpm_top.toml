# Route lookup engine top level

include = "signoff/lpm_top.limits.toml"
design = "design.json"

[files]
synth = "build/lpm_top/synth/lpm_top.v"
def = "build/lpm_top/lpm_top_placed.def"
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
