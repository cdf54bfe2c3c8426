# Lookup slice

include = "signoff/lpm_slice.limits.toml"
design = "designs/lpm_slice.json"

[files]
synth = "build/lpm_slice/synth/lpm_slice.v"
def = "build/lpm_slice/lpm_slice_final.def"
gds = "build/lpm_slice/lpm_slice.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/lpm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_slice_shift.sdc"]

# Port budgets, derived in the specification's budget table
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["lookup_req_valid", "lookup_req_addr", "lookup_req_tag"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["lookup_req_ready", "lookup_rsp_valid", "lookup_rsp_hop", "lookup_rsp_tag"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["bank_req_valid", "bank_req_bank", "bank_req_row"]
output_ns = [0.0, 0.770]

[[timing.port]]
name = ["bank_grant"]
input_ns = [0.020, 0.700]

[[timing.port]]
name = ["range_en", "range_we", "range_row"]
input_ns = [0.020, 0.600]

[[timing.port]]
name = ["range_rdata"]
output_ns = [0.0, 0.760]

[[timing.port]]
name = ["line_data"]
input_ns = [0.020, 0.420]

[[timing.port]]
name = ["update_wdata"]
input_ns = [0.020, 0.520]

[[timing.port]]
name = ["table_we", "table_word", "rst_n"]
input_ns = [0.020, 0.650]

[[timing.port]]
name = ["drain_busy"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.020, 0.650]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.750]

# Shift at 100 MHz
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.020, 3.000]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 3.000]

# Scan flops and chains come after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
