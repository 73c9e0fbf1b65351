# Mosbach-MRE slice partition, three-lane derivative: revision D at three copy lanes a slice, in an outline of its own
include = "signoff/mre_slice_l3.limits.toml"
design = "designs/mre_slice_l3.json"

[files]
synth = "build/l3/slice/1_synth.v"
def = "build/l3/slice/6_final.def"
gds = "build/l3/slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_func.sdc"]
vars = { MRE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]
vars = { MRE_PERIOD = "1000" }

# Partition budgets: 600 ps outside on every port to the top's spine and strip
[[timing.port]]
name = ["rst", "slice_id", "spn_*", "lst_*", "ctl_valid", "ctl_write", "ctl_addr", "ctl_wdata"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["crd_return", "tok_done", "ctl_rvalid", "ctl_rdata"]
output_ns = [0.0, 0.6]

# Copies: the block's 500 ps plus 100 ps for the top's route to the south pins
[[timing.port]]
name = ["cpy_*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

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

