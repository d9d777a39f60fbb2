# Slice partition: implementation side of the sign-off configuration
include = "signoff/cavy_slice.limits.toml"
design = "designs/cavy_slice.json"

[files]
synth = "build/cavy_slice/synth/cavy_slice.v"
def = "build/cavy_slice/final/cavy_slice.def"
gds = "build/cavy_slice/final/cavy_slice.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/cavy_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cavy_slice.shift.sdc"]

# Port budgets of the slice, derived from the top's paths (Cavy-RF
# implementation notes, "Slice port budgets")
[[timing.port]]
name = "alu_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cmd_word*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "gm_req_*"
modes = ["func"]
output_ns = [0.0, 0.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "exp_rd_data*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# coverage exclusions
[[coverage.exclude]]
module = "cavy_sync2"
text = ["if (reset) begin"]
reason = "the slice holds no synchronizer; the bench reaches this module only in the top's register port, where every instance ties reset to 0 so that it keeps running through a reset, and the top's own coverage drops the arm as constant"
