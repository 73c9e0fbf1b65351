# Mosbach-MRE top level
include = "signoff/mre_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]

# Interface budgets in shift mode, as in the functional mode
[[timing.port]]
name = ["fab_*", "lnk_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cpy_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_req", "reg_wr", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports: a nominal budget in func, where they carry nothing, and the tester's 4 ns in shift
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The slice partition, hardened and placed eight times. The LEF is the run-time
# copy that the layout is made with, its obstructions clipped to the outline.
[[macro]]
name = "mre_slice"
lef = "build/top/slice/mre_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/slice/views/mre_slice_ss.lib", typical = "build/slice/views/mre_slice_tt.lib", fast = "build/slice/views/mre_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
