# Slice partition: implementation side of the sign-off configuration
include = "signoff/cavy_slice.limits.toml"
design = "designs/cavy_slice.json"

# A run folder other than the flow's own is given with -D slice_build=PATH.
[vars]
slice_build = "build/cavy_slice"

[files]
synth = "$slice_build/synth/cavy_slice.v"
def = "$slice_build/final/cavy_slice.def"
gds = "$slice_build/final/cavy_slice.gds"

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

# Supply feed points for static drop: where the top's via stacks land on the
# slice's M5 straps (Cavy-RF top implementation, "Power grid"). The top's
# M8 straps run east to west, VSS at 9.2 um and VDD at 29.2 um and then
# every 40 um of each, and the slices stand at y = 0, so each of the 25 VDD
# straps of the slice is fed at five heights and each VSS strap at six.
[power]
sources.VDD = [
  ["M5", 2.772, 29.2], ["M5", 8.172, 29.2], ["M5", 13.572, 29.2], ["M5", 18.972, 29.2], ["M5", 24.372, 29.2], ["M5", 29.772, 29.2], ["M5", 35.172, 29.2], ["M5", 40.572, 29.2], ["M5", 45.972, 29.2], ["M5", 51.372, 29.2], ["M5", 56.772, 29.2], ["M5", 62.172, 29.2], ["M5", 67.572, 29.2], ["M5", 72.972, 29.2], ["M5", 78.372, 29.2], ["M5", 83.772, 29.2], ["M5", 89.172, 29.2], ["M5", 94.572, 29.2], ["M5", 99.972, 29.2], ["M5", 105.372, 29.2], ["M5", 110.772, 29.2], ["M5", 116.172, 29.2], ["M5", 121.572, 29.2], ["M5", 126.972, 29.2], ["M5", 132.372, 29.2],
  ["M5", 2.772, 69.2], ["M5", 8.172, 69.2], ["M5", 13.572, 69.2], ["M5", 18.972, 69.2], ["M5", 24.372, 69.2], ["M5", 29.772, 69.2], ["M5", 35.172, 69.2], ["M5", 40.572, 69.2], ["M5", 45.972, 69.2], ["M5", 51.372, 69.2], ["M5", 56.772, 69.2], ["M5", 62.172, 69.2], ["M5", 67.572, 69.2], ["M5", 72.972, 69.2], ["M5", 78.372, 69.2], ["M5", 83.772, 69.2], ["M5", 89.172, 69.2], ["M5", 94.572, 69.2], ["M5", 99.972, 69.2], ["M5", 105.372, 69.2], ["M5", 110.772, 69.2], ["M5", 116.172, 69.2], ["M5", 121.572, 69.2], ["M5", 126.972, 69.2], ["M5", 132.372, 69.2],
  ["M5", 2.772, 109.2], ["M5", 8.172, 109.2], ["M5", 13.572, 109.2], ["M5", 18.972, 109.2], ["M5", 24.372, 109.2], ["M5", 29.772, 109.2], ["M5", 35.172, 109.2], ["M5", 40.572, 109.2], ["M5", 45.972, 109.2], ["M5", 51.372, 109.2], ["M5", 56.772, 109.2], ["M5", 62.172, 109.2], ["M5", 67.572, 109.2], ["M5", 72.972, 109.2], ["M5", 78.372, 109.2], ["M5", 83.772, 109.2], ["M5", 89.172, 109.2], ["M5", 94.572, 109.2], ["M5", 99.972, 109.2], ["M5", 105.372, 109.2], ["M5", 110.772, 109.2], ["M5", 116.172, 109.2], ["M5", 121.572, 109.2], ["M5", 126.972, 109.2], ["M5", 132.372, 109.2],
  ["M5", 2.772, 149.2], ["M5", 8.172, 149.2], ["M5", 13.572, 149.2], ["M5", 18.972, 149.2], ["M5", 24.372, 149.2], ["M5", 29.772, 149.2], ["M5", 35.172, 149.2], ["M5", 40.572, 149.2], ["M5", 45.972, 149.2], ["M5", 51.372, 149.2], ["M5", 56.772, 149.2], ["M5", 62.172, 149.2], ["M5", 67.572, 149.2], ["M5", 72.972, 149.2], ["M5", 78.372, 149.2], ["M5", 83.772, 149.2], ["M5", 89.172, 149.2], ["M5", 94.572, 149.2], ["M5", 99.972, 149.2], ["M5", 105.372, 149.2], ["M5", 110.772, 149.2], ["M5", 116.172, 149.2], ["M5", 121.572, 149.2], ["M5", 126.972, 149.2], ["M5", 132.372, 149.2],
  ["M5", 2.772, 189.2], ["M5", 8.172, 189.2], ["M5", 13.572, 189.2], ["M5", 18.972, 189.2], ["M5", 24.372, 189.2], ["M5", 29.772, 189.2], ["M5", 35.172, 189.2], ["M5", 40.572, 189.2], ["M5", 45.972, 189.2], ["M5", 51.372, 189.2], ["M5", 56.772, 189.2], ["M5", 62.172, 189.2], ["M5", 67.572, 189.2], ["M5", 72.972, 189.2], ["M5", 78.372, 189.2], ["M5", 83.772, 189.2], ["M5", 89.172, 189.2], ["M5", 94.572, 189.2], ["M5", 99.972, 189.2], ["M5", 105.372, 189.2], ["M5", 110.772, 189.2], ["M5", 116.172, 189.2], ["M5", 121.572, 189.2], ["M5", 126.972, 189.2], ["M5", 132.372, 189.2],
]
sources.VSS = [
  ["M5", 2.58, 9.2], ["M5", 7.98, 9.2], ["M5", 13.38, 9.2], ["M5", 18.78, 9.2], ["M5", 24.18, 9.2], ["M5", 29.58, 9.2], ["M5", 34.98, 9.2], ["M5", 40.38, 9.2], ["M5", 45.78, 9.2], ["M5", 51.18, 9.2], ["M5", 56.58, 9.2], ["M5", 61.98, 9.2], ["M5", 67.38, 9.2], ["M5", 72.78, 9.2], ["M5", 78.18, 9.2], ["M5", 83.58, 9.2], ["M5", 88.98, 9.2], ["M5", 94.38, 9.2], ["M5", 99.78, 9.2], ["M5", 105.18, 9.2], ["M5", 110.58, 9.2], ["M5", 115.98, 9.2], ["M5", 121.38, 9.2], ["M5", 126.78, 9.2], ["M5", 132.18, 9.2],
  ["M5", 2.58, 49.2], ["M5", 7.98, 49.2], ["M5", 13.38, 49.2], ["M5", 18.78, 49.2], ["M5", 24.18, 49.2], ["M5", 29.58, 49.2], ["M5", 34.98, 49.2], ["M5", 40.38, 49.2], ["M5", 45.78, 49.2], ["M5", 51.18, 49.2], ["M5", 56.58, 49.2], ["M5", 61.98, 49.2], ["M5", 67.38, 49.2], ["M5", 72.78, 49.2], ["M5", 78.18, 49.2], ["M5", 83.58, 49.2], ["M5", 88.98, 49.2], ["M5", 94.38, 49.2], ["M5", 99.78, 49.2], ["M5", 105.18, 49.2], ["M5", 110.58, 49.2], ["M5", 115.98, 49.2], ["M5", 121.38, 49.2], ["M5", 126.78, 49.2], ["M5", 132.18, 49.2],
  ["M5", 2.58, 89.2], ["M5", 7.98, 89.2], ["M5", 13.38, 89.2], ["M5", 18.78, 89.2], ["M5", 24.18, 89.2], ["M5", 29.58, 89.2], ["M5", 34.98, 89.2], ["M5", 40.38, 89.2], ["M5", 45.78, 89.2], ["M5", 51.18, 89.2], ["M5", 56.58, 89.2], ["M5", 61.98, 89.2], ["M5", 67.38, 89.2], ["M5", 72.78, 89.2], ["M5", 78.18, 89.2], ["M5", 83.58, 89.2], ["M5", 88.98, 89.2], ["M5", 94.38, 89.2], ["M5", 99.78, 89.2], ["M5", 105.18, 89.2], ["M5", 110.58, 89.2], ["M5", 115.98, 89.2], ["M5", 121.38, 89.2], ["M5", 126.78, 89.2], ["M5", 132.18, 89.2],
  ["M5", 2.58, 129.2], ["M5", 7.98, 129.2], ["M5", 13.38, 129.2], ["M5", 18.78, 129.2], ["M5", 24.18, 129.2], ["M5", 29.58, 129.2], ["M5", 34.98, 129.2], ["M5", 40.38, 129.2], ["M5", 45.78, 129.2], ["M5", 51.18, 129.2], ["M5", 56.58, 129.2], ["M5", 61.98, 129.2], ["M5", 67.38, 129.2], ["M5", 72.78, 129.2], ["M5", 78.18, 129.2], ["M5", 83.58, 129.2], ["M5", 88.98, 129.2], ["M5", 94.38, 129.2], ["M5", 99.78, 129.2], ["M5", 105.18, 129.2], ["M5", 110.58, 129.2], ["M5", 115.98, 129.2], ["M5", 121.38, 129.2], ["M5", 126.78, 129.2], ["M5", 132.18, 129.2],
  ["M5", 2.58, 169.2], ["M5", 7.98, 169.2], ["M5", 13.38, 169.2], ["M5", 18.78, 169.2], ["M5", 24.18, 169.2], ["M5", 29.58, 169.2], ["M5", 34.98, 169.2], ["M5", 40.38, 169.2], ["M5", 45.78, 169.2], ["M5", 51.18, 169.2], ["M5", 56.58, 169.2], ["M5", 61.98, 169.2], ["M5", 67.38, 169.2], ["M5", 72.78, 169.2], ["M5", 78.18, 169.2], ["M5", 83.58, 169.2], ["M5", 88.98, 169.2], ["M5", 94.38, 169.2], ["M5", 99.78, 169.2], ["M5", 105.18, 169.2], ["M5", 110.58, 169.2], ["M5", 115.98, 169.2], ["M5", 121.38, 169.2], ["M5", 126.78, 169.2], ["M5", 132.18, 169.2],
  ["M5", 2.58, 209.2], ["M5", 7.98, 209.2], ["M5", 13.38, 209.2], ["M5", 18.78, 209.2], ["M5", 24.18, 209.2], ["M5", 29.58, 209.2], ["M5", 34.98, 209.2], ["M5", 40.38, 209.2], ["M5", 45.78, 209.2], ["M5", 51.18, 209.2], ["M5", 56.58, 209.2], ["M5", 61.98, 209.2], ["M5", 67.38, 209.2], ["M5", 72.78, 209.2], ["M5", 78.18, 209.2], ["M5", 83.58, 209.2], ["M5", 88.98, 209.2], ["M5", 94.38, 209.2], ["M5", 99.78, 209.2], ["M5", 105.18, 209.2], ["M5", 110.58, 209.2], ["M5", 115.98, 209.2], ["M5", 121.38, 209.2], ["M5", 126.78, 209.2], ["M5", 132.18, 209.2],
]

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
