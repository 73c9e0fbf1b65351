# Mosbach-MRE slice partition, 1.1 GHz grade: revision A laid out again for a 909 ps core clock
include = "signoff/mre_slice_1100.limits.toml"
design = "designs/mre_slice_1100.json"

[files]
synth = "build/grade/slice/1_synth.v"
def = "build/grade/slice/6_final.def"
gds = "build/grade/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]
vars = { MRE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]
vars = { MRE_PERIOD = "909" }

# Partition budgets: the top's share of each pin group, from the flat paths (plan, Partition budgets)
[[timing.port]]
name = ["rst", "slice_id", "spn_*"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["lst_*"]
input_ns = [0.0, 0.585]

[[timing.port]]
name = ["ctl_valid", "ctl_write", "ctl_addr", "ctl_wdata"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = ["crd_return", "tok_done", "ctl_rvalid", "ctl_rdata"]
output_ns = [0.0, 0.6]

# Copies: the block's 500 ps and the top's route to the south pins; the outputs
# also carry the top's clock skew against its port registers (flat timing)
[[timing.port]]
name = ["cpy_ready"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = ["cpy_valid", "cpy_data"]
output_ns = [0.0, 0.66]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

# Scan in shift: the tester's 4 ns plus 0.5 ns for the top's route from the west edge
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Either grade drops into the same slot of the block
[frozen]
start = "build/slice/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade keeps revision A's outline and pins, so that a chip can take either grade into the same floorplan"
