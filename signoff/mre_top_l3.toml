# Mosbach-MRE top level, three-lane derivative: revision D at three copy lanes a slice, in an outline of its own
include = "signoff/mre_top_l3.limits.toml"
design = "designs/mre_top_l3.json"
patience = 3

[files]
synth = "build/l3/top/1_synth.v"
def = "build/l3/top/6_final.def"
gds = "build/l3/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top_func.sdc"]
vars = { MRE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_top_shift.sdc"]
vars = { MRE_PERIOD = "1000" }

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

# The slice partition, hardened and placed eight times
[[macro]]
name = "mre_slice"
lef = "build/l3/slice/views/mre_slice.lef"
gds = "build/l3/slice/6_final.gds"
report = "build/signoff/mre_slice_l3/report.json"
lib = { slow = "build/l3/slice/views/mre_slice_ss.lib", typical = "build/l3/slice/views/mre_slice_tt.lib", fast = "build/l3/slice/views/mre_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Register port: the request, the answer and each side's reset state cross through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_core.answer", "u_reset_ctrl.core_rst", "u_reset_ctrl.reg_rst"]
reason = "request and answer of the four-phase handshake between reg_clk and clk, and each domain's reset state seen by the other"

# Address, write data and tag are held while the synchronized request is up, and captured behind it
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.request_tag"]
reason = "held in reg_clk flops from before the request rises until its answer is seen; the core captures them through a clock gate enabled by the synchronized request"

# Read data and answer tag are held while the synchronized answer is up
[[crossing]]
scheme = "qualified"
from = ["u_reg_core.answer_data", "u_reg_core.answer_tag"]
reason = "loaded before the answer rises and held until the request falls; the register side takes them only behind the synchronized answer"

# Asynchronous resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.u_stage1", "u_reset_ctrl.u_core_sync.u_stage2"]
modes = ["func"]
reason = "the core reset pin, asynchronous, asserts the synchronizer at once"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_ctrl.u_reg_sync.u_stage1", "u_reset_ctrl.u_reg_sync.u_stage2"]
modes = ["func"]
reason = "the register-port reset pin, asynchronous, asserts the synchronizer at once"

# Test-mode bypass of the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_reset_ctrl.core_stage", "u_reset_ctrl.reg_stage"]
reason = "with test_mode at 1 the tester drives each reset straight from its pin into the first retiming flop; in functional use test_mode is 0 and the synchronizer output takes that path"

