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
input_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "gm_req_*"
modes = ["func"]
output_ns = [0.0, 0.140]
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

# The flow's KLayout deck, which drc runs on ASAP7, leaves out M2 and M3 gaps
# under 18 nm where an edge is 36 nm or shorter (line ends, corners); this
# deck of our own marks them over the whole GDS (Cavy-RF target checks, "M2
# and M3 spacing at line ends").
[decks]
own = ["signoff/rules/metal_space.drc"]

# Supply feed points for static drop: where the top's via stacks land on the
# slice's M5 straps (Cavy-RF top implementation, "Power grid"). Over the
# slices the top has seven M8 straps of each rail in every 40 um, one every
# 5.68 or 5.76 um, VSS from 3.52 um and VDD from 6.32 um above the slice's
# south edge, so each of the 25 straps of either rail is fed at 39 heights.
[power]
sources.VDD = [
  ["M5", 2.772, 6.32], ["M5", 8.172, 6.32], ["M5", 13.572, 6.32], ["M5", 18.972, 6.32], ["M5", 24.372, 6.32], ["M5", 29.772, 6.32], ["M5", 35.172, 6.32], ["M5", 40.572, 6.32], ["M5", 45.972, 6.32], ["M5", 51.372, 6.32], ["M5", 56.772, 6.32], ["M5", 62.172, 6.32], ["M5", 67.572, 6.32], ["M5", 72.972, 6.32], ["M5", 78.372, 6.32], ["M5", 83.772, 6.32], ["M5", 89.172, 6.32], ["M5", 94.572, 6.32], ["M5", 99.972, 6.32], ["M5", 105.372, 6.32], ["M5", 110.772, 6.32], ["M5", 116.172, 6.32], ["M5", 121.572, 6.32], ["M5", 126.972, 6.32], ["M5", 132.372, 6.32],
  ["M5", 2.772, 12.08], ["M5", 8.172, 12.08], ["M5", 13.572, 12.08], ["M5", 18.972, 12.08], ["M5", 24.372, 12.08], ["M5", 29.772, 12.08], ["M5", 35.172, 12.08], ["M5", 40.572, 12.08], ["M5", 45.972, 12.08], ["M5", 51.372, 12.08], ["M5", 56.772, 12.08], ["M5", 62.172, 12.08], ["M5", 67.572, 12.08], ["M5", 72.972, 12.08], ["M5", 78.372, 12.08], ["M5", 83.772, 12.08], ["M5", 89.172, 12.08], ["M5", 94.572, 12.08], ["M5", 99.972, 12.08], ["M5", 105.372, 12.08], ["M5", 110.772, 12.08], ["M5", 116.172, 12.08], ["M5", 121.572, 12.08], ["M5", 126.972, 12.08], ["M5", 132.372, 12.08],
  ["M5", 2.772, 17.76], ["M5", 8.172, 17.76], ["M5", 13.572, 17.76], ["M5", 18.972, 17.76], ["M5", 24.372, 17.76], ["M5", 29.772, 17.76], ["M5", 35.172, 17.76], ["M5", 40.572, 17.76], ["M5", 45.972, 17.76], ["M5", 51.372, 17.76], ["M5", 56.772, 17.76], ["M5", 62.172, 17.76], ["M5", 67.572, 17.76], ["M5", 72.972, 17.76], ["M5", 78.372, 17.76], ["M5", 83.772, 17.76], ["M5", 89.172, 17.76], ["M5", 94.572, 17.76], ["M5", 99.972, 17.76], ["M5", 105.372, 17.76], ["M5", 110.772, 17.76], ["M5", 116.172, 17.76], ["M5", 121.572, 17.76], ["M5", 126.972, 17.76], ["M5", 132.372, 17.76],
  ["M5", 2.772, 23.52], ["M5", 8.172, 23.52], ["M5", 13.572, 23.52], ["M5", 18.972, 23.52], ["M5", 24.372, 23.52], ["M5", 29.772, 23.52], ["M5", 35.172, 23.52], ["M5", 40.572, 23.52], ["M5", 45.972, 23.52], ["M5", 51.372, 23.52], ["M5", 56.772, 23.52], ["M5", 62.172, 23.52], ["M5", 67.572, 23.52], ["M5", 72.972, 23.52], ["M5", 78.372, 23.52], ["M5", 83.772, 23.52], ["M5", 89.172, 23.52], ["M5", 94.572, 23.52], ["M5", 99.972, 23.52], ["M5", 105.372, 23.52], ["M5", 110.772, 23.52], ["M5", 116.172, 23.52], ["M5", 121.572, 23.52], ["M5", 126.972, 23.52], ["M5", 132.372, 23.52],
  ["M5", 2.772, 29.2], ["M5", 8.172, 29.2], ["M5", 13.572, 29.2], ["M5", 18.972, 29.2], ["M5", 24.372, 29.2], ["M5", 29.772, 29.2], ["M5", 35.172, 29.2], ["M5", 40.572, 29.2], ["M5", 45.972, 29.2], ["M5", 51.372, 29.2], ["M5", 56.772, 29.2], ["M5", 62.172, 29.2], ["M5", 67.572, 29.2], ["M5", 72.972, 29.2], ["M5", 78.372, 29.2], ["M5", 83.772, 29.2], ["M5", 89.172, 29.2], ["M5", 94.572, 29.2], ["M5", 99.972, 29.2], ["M5", 105.372, 29.2], ["M5", 110.772, 29.2], ["M5", 116.172, 29.2], ["M5", 121.572, 29.2], ["M5", 126.972, 29.2], ["M5", 132.372, 29.2],
  ["M5", 2.772, 34.88], ["M5", 8.172, 34.88], ["M5", 13.572, 34.88], ["M5", 18.972, 34.88], ["M5", 24.372, 34.88], ["M5", 29.772, 34.88], ["M5", 35.172, 34.88], ["M5", 40.572, 34.88], ["M5", 45.972, 34.88], ["M5", 51.372, 34.88], ["M5", 56.772, 34.88], ["M5", 62.172, 34.88], ["M5", 67.572, 34.88], ["M5", 72.972, 34.88], ["M5", 78.372, 34.88], ["M5", 83.772, 34.88], ["M5", 89.172, 34.88], ["M5", 94.572, 34.88], ["M5", 99.972, 34.88], ["M5", 105.372, 34.88], ["M5", 110.772, 34.88], ["M5", 116.172, 34.88], ["M5", 121.572, 34.88], ["M5", 126.972, 34.88], ["M5", 132.372, 34.88],
  ["M5", 2.772, 40.64], ["M5", 8.172, 40.64], ["M5", 13.572, 40.64], ["M5", 18.972, 40.64], ["M5", 24.372, 40.64], ["M5", 29.772, 40.64], ["M5", 35.172, 40.64], ["M5", 40.572, 40.64], ["M5", 45.972, 40.64], ["M5", 51.372, 40.64], ["M5", 56.772, 40.64], ["M5", 62.172, 40.64], ["M5", 67.572, 40.64], ["M5", 72.972, 40.64], ["M5", 78.372, 40.64], ["M5", 83.772, 40.64], ["M5", 89.172, 40.64], ["M5", 94.572, 40.64], ["M5", 99.972, 40.64], ["M5", 105.372, 40.64], ["M5", 110.772, 40.64], ["M5", 116.172, 40.64], ["M5", 121.572, 40.64], ["M5", 126.972, 40.64], ["M5", 132.372, 40.64],
  ["M5", 2.772, 46.32], ["M5", 8.172, 46.32], ["M5", 13.572, 46.32], ["M5", 18.972, 46.32], ["M5", 24.372, 46.32], ["M5", 29.772, 46.32], ["M5", 35.172, 46.32], ["M5", 40.572, 46.32], ["M5", 45.972, 46.32], ["M5", 51.372, 46.32], ["M5", 56.772, 46.32], ["M5", 62.172, 46.32], ["M5", 67.572, 46.32], ["M5", 72.972, 46.32], ["M5", 78.372, 46.32], ["M5", 83.772, 46.32], ["M5", 89.172, 46.32], ["M5", 94.572, 46.32], ["M5", 99.972, 46.32], ["M5", 105.372, 46.32], ["M5", 110.772, 46.32], ["M5", 116.172, 46.32], ["M5", 121.572, 46.32], ["M5", 126.972, 46.32], ["M5", 132.372, 46.32],
  ["M5", 2.772, 52.08], ["M5", 8.172, 52.08], ["M5", 13.572, 52.08], ["M5", 18.972, 52.08], ["M5", 24.372, 52.08], ["M5", 29.772, 52.08], ["M5", 35.172, 52.08], ["M5", 40.572, 52.08], ["M5", 45.972, 52.08], ["M5", 51.372, 52.08], ["M5", 56.772, 52.08], ["M5", 62.172, 52.08], ["M5", 67.572, 52.08], ["M5", 72.972, 52.08], ["M5", 78.372, 52.08], ["M5", 83.772, 52.08], ["M5", 89.172, 52.08], ["M5", 94.572, 52.08], ["M5", 99.972, 52.08], ["M5", 105.372, 52.08], ["M5", 110.772, 52.08], ["M5", 116.172, 52.08], ["M5", 121.572, 52.08], ["M5", 126.972, 52.08], ["M5", 132.372, 52.08],
  ["M5", 2.772, 57.76], ["M5", 8.172, 57.76], ["M5", 13.572, 57.76], ["M5", 18.972, 57.76], ["M5", 24.372, 57.76], ["M5", 29.772, 57.76], ["M5", 35.172, 57.76], ["M5", 40.572, 57.76], ["M5", 45.972, 57.76], ["M5", 51.372, 57.76], ["M5", 56.772, 57.76], ["M5", 62.172, 57.76], ["M5", 67.572, 57.76], ["M5", 72.972, 57.76], ["M5", 78.372, 57.76], ["M5", 83.772, 57.76], ["M5", 89.172, 57.76], ["M5", 94.572, 57.76], ["M5", 99.972, 57.76], ["M5", 105.372, 57.76], ["M5", 110.772, 57.76], ["M5", 116.172, 57.76], ["M5", 121.572, 57.76], ["M5", 126.972, 57.76], ["M5", 132.372, 57.76],
  ["M5", 2.772, 63.52], ["M5", 8.172, 63.52], ["M5", 13.572, 63.52], ["M5", 18.972, 63.52], ["M5", 24.372, 63.52], ["M5", 29.772, 63.52], ["M5", 35.172, 63.52], ["M5", 40.572, 63.52], ["M5", 45.972, 63.52], ["M5", 51.372, 63.52], ["M5", 56.772, 63.52], ["M5", 62.172, 63.52], ["M5", 67.572, 63.52], ["M5", 72.972, 63.52], ["M5", 78.372, 63.52], ["M5", 83.772, 63.52], ["M5", 89.172, 63.52], ["M5", 94.572, 63.52], ["M5", 99.972, 63.52], ["M5", 105.372, 63.52], ["M5", 110.772, 63.52], ["M5", 116.172, 63.52], ["M5", 121.572, 63.52], ["M5", 126.972, 63.52], ["M5", 132.372, 63.52],
  ["M5", 2.772, 69.2], ["M5", 8.172, 69.2], ["M5", 13.572, 69.2], ["M5", 18.972, 69.2], ["M5", 24.372, 69.2], ["M5", 29.772, 69.2], ["M5", 35.172, 69.2], ["M5", 40.572, 69.2], ["M5", 45.972, 69.2], ["M5", 51.372, 69.2], ["M5", 56.772, 69.2], ["M5", 62.172, 69.2], ["M5", 67.572, 69.2], ["M5", 72.972, 69.2], ["M5", 78.372, 69.2], ["M5", 83.772, 69.2], ["M5", 89.172, 69.2], ["M5", 94.572, 69.2], ["M5", 99.972, 69.2], ["M5", 105.372, 69.2], ["M5", 110.772, 69.2], ["M5", 116.172, 69.2], ["M5", 121.572, 69.2], ["M5", 126.972, 69.2], ["M5", 132.372, 69.2],
  ["M5", 2.772, 74.88], ["M5", 8.172, 74.88], ["M5", 13.572, 74.88], ["M5", 18.972, 74.88], ["M5", 24.372, 74.88], ["M5", 29.772, 74.88], ["M5", 35.172, 74.88], ["M5", 40.572, 74.88], ["M5", 45.972, 74.88], ["M5", 51.372, 74.88], ["M5", 56.772, 74.88], ["M5", 62.172, 74.88], ["M5", 67.572, 74.88], ["M5", 72.972, 74.88], ["M5", 78.372, 74.88], ["M5", 83.772, 74.88], ["M5", 89.172, 74.88], ["M5", 94.572, 74.88], ["M5", 99.972, 74.88], ["M5", 105.372, 74.88], ["M5", 110.772, 74.88], ["M5", 116.172, 74.88], ["M5", 121.572, 74.88], ["M5", 126.972, 74.88], ["M5", 132.372, 74.88],
  ["M5", 2.772, 80.64], ["M5", 8.172, 80.64], ["M5", 13.572, 80.64], ["M5", 18.972, 80.64], ["M5", 24.372, 80.64], ["M5", 29.772, 80.64], ["M5", 35.172, 80.64], ["M5", 40.572, 80.64], ["M5", 45.972, 80.64], ["M5", 51.372, 80.64], ["M5", 56.772, 80.64], ["M5", 62.172, 80.64], ["M5", 67.572, 80.64], ["M5", 72.972, 80.64], ["M5", 78.372, 80.64], ["M5", 83.772, 80.64], ["M5", 89.172, 80.64], ["M5", 94.572, 80.64], ["M5", 99.972, 80.64], ["M5", 105.372, 80.64], ["M5", 110.772, 80.64], ["M5", 116.172, 80.64], ["M5", 121.572, 80.64], ["M5", 126.972, 80.64], ["M5", 132.372, 80.64],
  ["M5", 2.772, 86.32], ["M5", 8.172, 86.32], ["M5", 13.572, 86.32], ["M5", 18.972, 86.32], ["M5", 24.372, 86.32], ["M5", 29.772, 86.32], ["M5", 35.172, 86.32], ["M5", 40.572, 86.32], ["M5", 45.972, 86.32], ["M5", 51.372, 86.32], ["M5", 56.772, 86.32], ["M5", 62.172, 86.32], ["M5", 67.572, 86.32], ["M5", 72.972, 86.32], ["M5", 78.372, 86.32], ["M5", 83.772, 86.32], ["M5", 89.172, 86.32], ["M5", 94.572, 86.32], ["M5", 99.972, 86.32], ["M5", 105.372, 86.32], ["M5", 110.772, 86.32], ["M5", 116.172, 86.32], ["M5", 121.572, 86.32], ["M5", 126.972, 86.32], ["M5", 132.372, 86.32],
  ["M5", 2.772, 92.08], ["M5", 8.172, 92.08], ["M5", 13.572, 92.08], ["M5", 18.972, 92.08], ["M5", 24.372, 92.08], ["M5", 29.772, 92.08], ["M5", 35.172, 92.08], ["M5", 40.572, 92.08], ["M5", 45.972, 92.08], ["M5", 51.372, 92.08], ["M5", 56.772, 92.08], ["M5", 62.172, 92.08], ["M5", 67.572, 92.08], ["M5", 72.972, 92.08], ["M5", 78.372, 92.08], ["M5", 83.772, 92.08], ["M5", 89.172, 92.08], ["M5", 94.572, 92.08], ["M5", 99.972, 92.08], ["M5", 105.372, 92.08], ["M5", 110.772, 92.08], ["M5", 116.172, 92.08], ["M5", 121.572, 92.08], ["M5", 126.972, 92.08], ["M5", 132.372, 92.08],
  ["M5", 2.772, 97.76], ["M5", 8.172, 97.76], ["M5", 13.572, 97.76], ["M5", 18.972, 97.76], ["M5", 24.372, 97.76], ["M5", 29.772, 97.76], ["M5", 35.172, 97.76], ["M5", 40.572, 97.76], ["M5", 45.972, 97.76], ["M5", 51.372, 97.76], ["M5", 56.772, 97.76], ["M5", 62.172, 97.76], ["M5", 67.572, 97.76], ["M5", 72.972, 97.76], ["M5", 78.372, 97.76], ["M5", 83.772, 97.76], ["M5", 89.172, 97.76], ["M5", 94.572, 97.76], ["M5", 99.972, 97.76], ["M5", 105.372, 97.76], ["M5", 110.772, 97.76], ["M5", 116.172, 97.76], ["M5", 121.572, 97.76], ["M5", 126.972, 97.76], ["M5", 132.372, 97.76],
  ["M5", 2.772, 103.52], ["M5", 8.172, 103.52], ["M5", 13.572, 103.52], ["M5", 18.972, 103.52], ["M5", 24.372, 103.52], ["M5", 29.772, 103.52], ["M5", 35.172, 103.52], ["M5", 40.572, 103.52], ["M5", 45.972, 103.52], ["M5", 51.372, 103.52], ["M5", 56.772, 103.52], ["M5", 62.172, 103.52], ["M5", 67.572, 103.52], ["M5", 72.972, 103.52], ["M5", 78.372, 103.52], ["M5", 83.772, 103.52], ["M5", 89.172, 103.52], ["M5", 94.572, 103.52], ["M5", 99.972, 103.52], ["M5", 105.372, 103.52], ["M5", 110.772, 103.52], ["M5", 116.172, 103.52], ["M5", 121.572, 103.52], ["M5", 126.972, 103.52], ["M5", 132.372, 103.52],
  ["M5", 2.772, 109.2], ["M5", 8.172, 109.2], ["M5", 13.572, 109.2], ["M5", 18.972, 109.2], ["M5", 24.372, 109.2], ["M5", 29.772, 109.2], ["M5", 35.172, 109.2], ["M5", 40.572, 109.2], ["M5", 45.972, 109.2], ["M5", 51.372, 109.2], ["M5", 56.772, 109.2], ["M5", 62.172, 109.2], ["M5", 67.572, 109.2], ["M5", 72.972, 109.2], ["M5", 78.372, 109.2], ["M5", 83.772, 109.2], ["M5", 89.172, 109.2], ["M5", 94.572, 109.2], ["M5", 99.972, 109.2], ["M5", 105.372, 109.2], ["M5", 110.772, 109.2], ["M5", 116.172, 109.2], ["M5", 121.572, 109.2], ["M5", 126.972, 109.2], ["M5", 132.372, 109.2],
  ["M5", 2.772, 114.88], ["M5", 8.172, 114.88], ["M5", 13.572, 114.88], ["M5", 18.972, 114.88], ["M5", 24.372, 114.88], ["M5", 29.772, 114.88], ["M5", 35.172, 114.88], ["M5", 40.572, 114.88], ["M5", 45.972, 114.88], ["M5", 51.372, 114.88], ["M5", 56.772, 114.88], ["M5", 62.172, 114.88], ["M5", 67.572, 114.88], ["M5", 72.972, 114.88], ["M5", 78.372, 114.88], ["M5", 83.772, 114.88], ["M5", 89.172, 114.88], ["M5", 94.572, 114.88], ["M5", 99.972, 114.88], ["M5", 105.372, 114.88], ["M5", 110.772, 114.88], ["M5", 116.172, 114.88], ["M5", 121.572, 114.88], ["M5", 126.972, 114.88], ["M5", 132.372, 114.88],
  ["M5", 2.772, 120.64], ["M5", 8.172, 120.64], ["M5", 13.572, 120.64], ["M5", 18.972, 120.64], ["M5", 24.372, 120.64], ["M5", 29.772, 120.64], ["M5", 35.172, 120.64], ["M5", 40.572, 120.64], ["M5", 45.972, 120.64], ["M5", 51.372, 120.64], ["M5", 56.772, 120.64], ["M5", 62.172, 120.64], ["M5", 67.572, 120.64], ["M5", 72.972, 120.64], ["M5", 78.372, 120.64], ["M5", 83.772, 120.64], ["M5", 89.172, 120.64], ["M5", 94.572, 120.64], ["M5", 99.972, 120.64], ["M5", 105.372, 120.64], ["M5", 110.772, 120.64], ["M5", 116.172, 120.64], ["M5", 121.572, 120.64], ["M5", 126.972, 120.64], ["M5", 132.372, 120.64],
  ["M5", 2.772, 126.32], ["M5", 8.172, 126.32], ["M5", 13.572, 126.32], ["M5", 18.972, 126.32], ["M5", 24.372, 126.32], ["M5", 29.772, 126.32], ["M5", 35.172, 126.32], ["M5", 40.572, 126.32], ["M5", 45.972, 126.32], ["M5", 51.372, 126.32], ["M5", 56.772, 126.32], ["M5", 62.172, 126.32], ["M5", 67.572, 126.32], ["M5", 72.972, 126.32], ["M5", 78.372, 126.32], ["M5", 83.772, 126.32], ["M5", 89.172, 126.32], ["M5", 94.572, 126.32], ["M5", 99.972, 126.32], ["M5", 105.372, 126.32], ["M5", 110.772, 126.32], ["M5", 116.172, 126.32], ["M5", 121.572, 126.32], ["M5", 126.972, 126.32], ["M5", 132.372, 126.32],
  ["M5", 2.772, 132.08], ["M5", 8.172, 132.08], ["M5", 13.572, 132.08], ["M5", 18.972, 132.08], ["M5", 24.372, 132.08], ["M5", 29.772, 132.08], ["M5", 35.172, 132.08], ["M5", 40.572, 132.08], ["M5", 45.972, 132.08], ["M5", 51.372, 132.08], ["M5", 56.772, 132.08], ["M5", 62.172, 132.08], ["M5", 67.572, 132.08], ["M5", 72.972, 132.08], ["M5", 78.372, 132.08], ["M5", 83.772, 132.08], ["M5", 89.172, 132.08], ["M5", 94.572, 132.08], ["M5", 99.972, 132.08], ["M5", 105.372, 132.08], ["M5", 110.772, 132.08], ["M5", 116.172, 132.08], ["M5", 121.572, 132.08], ["M5", 126.972, 132.08], ["M5", 132.372, 132.08],
  ["M5", 2.772, 137.76], ["M5", 8.172, 137.76], ["M5", 13.572, 137.76], ["M5", 18.972, 137.76], ["M5", 24.372, 137.76], ["M5", 29.772, 137.76], ["M5", 35.172, 137.76], ["M5", 40.572, 137.76], ["M5", 45.972, 137.76], ["M5", 51.372, 137.76], ["M5", 56.772, 137.76], ["M5", 62.172, 137.76], ["M5", 67.572, 137.76], ["M5", 72.972, 137.76], ["M5", 78.372, 137.76], ["M5", 83.772, 137.76], ["M5", 89.172, 137.76], ["M5", 94.572, 137.76], ["M5", 99.972, 137.76], ["M5", 105.372, 137.76], ["M5", 110.772, 137.76], ["M5", 116.172, 137.76], ["M5", 121.572, 137.76], ["M5", 126.972, 137.76], ["M5", 132.372, 137.76],
  ["M5", 2.772, 143.52], ["M5", 8.172, 143.52], ["M5", 13.572, 143.52], ["M5", 18.972, 143.52], ["M5", 24.372, 143.52], ["M5", 29.772, 143.52], ["M5", 35.172, 143.52], ["M5", 40.572, 143.52], ["M5", 45.972, 143.52], ["M5", 51.372, 143.52], ["M5", 56.772, 143.52], ["M5", 62.172, 143.52], ["M5", 67.572, 143.52], ["M5", 72.972, 143.52], ["M5", 78.372, 143.52], ["M5", 83.772, 143.52], ["M5", 89.172, 143.52], ["M5", 94.572, 143.52], ["M5", 99.972, 143.52], ["M5", 105.372, 143.52], ["M5", 110.772, 143.52], ["M5", 116.172, 143.52], ["M5", 121.572, 143.52], ["M5", 126.972, 143.52], ["M5", 132.372, 143.52],
  ["M5", 2.772, 149.2], ["M5", 8.172, 149.2], ["M5", 13.572, 149.2], ["M5", 18.972, 149.2], ["M5", 24.372, 149.2], ["M5", 29.772, 149.2], ["M5", 35.172, 149.2], ["M5", 40.572, 149.2], ["M5", 45.972, 149.2], ["M5", 51.372, 149.2], ["M5", 56.772, 149.2], ["M5", 62.172, 149.2], ["M5", 67.572, 149.2], ["M5", 72.972, 149.2], ["M5", 78.372, 149.2], ["M5", 83.772, 149.2], ["M5", 89.172, 149.2], ["M5", 94.572, 149.2], ["M5", 99.972, 149.2], ["M5", 105.372, 149.2], ["M5", 110.772, 149.2], ["M5", 116.172, 149.2], ["M5", 121.572, 149.2], ["M5", 126.972, 149.2], ["M5", 132.372, 149.2],
  ["M5", 2.772, 154.88], ["M5", 8.172, 154.88], ["M5", 13.572, 154.88], ["M5", 18.972, 154.88], ["M5", 24.372, 154.88], ["M5", 29.772, 154.88], ["M5", 35.172, 154.88], ["M5", 40.572, 154.88], ["M5", 45.972, 154.88], ["M5", 51.372, 154.88], ["M5", 56.772, 154.88], ["M5", 62.172, 154.88], ["M5", 67.572, 154.88], ["M5", 72.972, 154.88], ["M5", 78.372, 154.88], ["M5", 83.772, 154.88], ["M5", 89.172, 154.88], ["M5", 94.572, 154.88], ["M5", 99.972, 154.88], ["M5", 105.372, 154.88], ["M5", 110.772, 154.88], ["M5", 116.172, 154.88], ["M5", 121.572, 154.88], ["M5", 126.972, 154.88], ["M5", 132.372, 154.88],
  ["M5", 2.772, 160.64], ["M5", 8.172, 160.64], ["M5", 13.572, 160.64], ["M5", 18.972, 160.64], ["M5", 24.372, 160.64], ["M5", 29.772, 160.64], ["M5", 35.172, 160.64], ["M5", 40.572, 160.64], ["M5", 45.972, 160.64], ["M5", 51.372, 160.64], ["M5", 56.772, 160.64], ["M5", 62.172, 160.64], ["M5", 67.572, 160.64], ["M5", 72.972, 160.64], ["M5", 78.372, 160.64], ["M5", 83.772, 160.64], ["M5", 89.172, 160.64], ["M5", 94.572, 160.64], ["M5", 99.972, 160.64], ["M5", 105.372, 160.64], ["M5", 110.772, 160.64], ["M5", 116.172, 160.64], ["M5", 121.572, 160.64], ["M5", 126.972, 160.64], ["M5", 132.372, 160.64],
  ["M5", 2.772, 166.32], ["M5", 8.172, 166.32], ["M5", 13.572, 166.32], ["M5", 18.972, 166.32], ["M5", 24.372, 166.32], ["M5", 29.772, 166.32], ["M5", 35.172, 166.32], ["M5", 40.572, 166.32], ["M5", 45.972, 166.32], ["M5", 51.372, 166.32], ["M5", 56.772, 166.32], ["M5", 62.172, 166.32], ["M5", 67.572, 166.32], ["M5", 72.972, 166.32], ["M5", 78.372, 166.32], ["M5", 83.772, 166.32], ["M5", 89.172, 166.32], ["M5", 94.572, 166.32], ["M5", 99.972, 166.32], ["M5", 105.372, 166.32], ["M5", 110.772, 166.32], ["M5", 116.172, 166.32], ["M5", 121.572, 166.32], ["M5", 126.972, 166.32], ["M5", 132.372, 166.32],
  ["M5", 2.772, 172.08], ["M5", 8.172, 172.08], ["M5", 13.572, 172.08], ["M5", 18.972, 172.08], ["M5", 24.372, 172.08], ["M5", 29.772, 172.08], ["M5", 35.172, 172.08], ["M5", 40.572, 172.08], ["M5", 45.972, 172.08], ["M5", 51.372, 172.08], ["M5", 56.772, 172.08], ["M5", 62.172, 172.08], ["M5", 67.572, 172.08], ["M5", 72.972, 172.08], ["M5", 78.372, 172.08], ["M5", 83.772, 172.08], ["M5", 89.172, 172.08], ["M5", 94.572, 172.08], ["M5", 99.972, 172.08], ["M5", 105.372, 172.08], ["M5", 110.772, 172.08], ["M5", 116.172, 172.08], ["M5", 121.572, 172.08], ["M5", 126.972, 172.08], ["M5", 132.372, 172.08],
  ["M5", 2.772, 177.76], ["M5", 8.172, 177.76], ["M5", 13.572, 177.76], ["M5", 18.972, 177.76], ["M5", 24.372, 177.76], ["M5", 29.772, 177.76], ["M5", 35.172, 177.76], ["M5", 40.572, 177.76], ["M5", 45.972, 177.76], ["M5", 51.372, 177.76], ["M5", 56.772, 177.76], ["M5", 62.172, 177.76], ["M5", 67.572, 177.76], ["M5", 72.972, 177.76], ["M5", 78.372, 177.76], ["M5", 83.772, 177.76], ["M5", 89.172, 177.76], ["M5", 94.572, 177.76], ["M5", 99.972, 177.76], ["M5", 105.372, 177.76], ["M5", 110.772, 177.76], ["M5", 116.172, 177.76], ["M5", 121.572, 177.76], ["M5", 126.972, 177.76], ["M5", 132.372, 177.76],
  ["M5", 2.772, 183.52], ["M5", 8.172, 183.52], ["M5", 13.572, 183.52], ["M5", 18.972, 183.52], ["M5", 24.372, 183.52], ["M5", 29.772, 183.52], ["M5", 35.172, 183.52], ["M5", 40.572, 183.52], ["M5", 45.972, 183.52], ["M5", 51.372, 183.52], ["M5", 56.772, 183.52], ["M5", 62.172, 183.52], ["M5", 67.572, 183.52], ["M5", 72.972, 183.52], ["M5", 78.372, 183.52], ["M5", 83.772, 183.52], ["M5", 89.172, 183.52], ["M5", 94.572, 183.52], ["M5", 99.972, 183.52], ["M5", 105.372, 183.52], ["M5", 110.772, 183.52], ["M5", 116.172, 183.52], ["M5", 121.572, 183.52], ["M5", 126.972, 183.52], ["M5", 132.372, 183.52],
  ["M5", 2.772, 189.2], ["M5", 8.172, 189.2], ["M5", 13.572, 189.2], ["M5", 18.972, 189.2], ["M5", 24.372, 189.2], ["M5", 29.772, 189.2], ["M5", 35.172, 189.2], ["M5", 40.572, 189.2], ["M5", 45.972, 189.2], ["M5", 51.372, 189.2], ["M5", 56.772, 189.2], ["M5", 62.172, 189.2], ["M5", 67.572, 189.2], ["M5", 72.972, 189.2], ["M5", 78.372, 189.2], ["M5", 83.772, 189.2], ["M5", 89.172, 189.2], ["M5", 94.572, 189.2], ["M5", 99.972, 189.2], ["M5", 105.372, 189.2], ["M5", 110.772, 189.2], ["M5", 116.172, 189.2], ["M5", 121.572, 189.2], ["M5", 126.972, 189.2], ["M5", 132.372, 189.2],
  ["M5", 2.772, 194.88], ["M5", 8.172, 194.88], ["M5", 13.572, 194.88], ["M5", 18.972, 194.88], ["M5", 24.372, 194.88], ["M5", 29.772, 194.88], ["M5", 35.172, 194.88], ["M5", 40.572, 194.88], ["M5", 45.972, 194.88], ["M5", 51.372, 194.88], ["M5", 56.772, 194.88], ["M5", 62.172, 194.88], ["M5", 67.572, 194.88], ["M5", 72.972, 194.88], ["M5", 78.372, 194.88], ["M5", 83.772, 194.88], ["M5", 89.172, 194.88], ["M5", 94.572, 194.88], ["M5", 99.972, 194.88], ["M5", 105.372, 194.88], ["M5", 110.772, 194.88], ["M5", 116.172, 194.88], ["M5", 121.572, 194.88], ["M5", 126.972, 194.88], ["M5", 132.372, 194.88],
  ["M5", 2.772, 200.64], ["M5", 8.172, 200.64], ["M5", 13.572, 200.64], ["M5", 18.972, 200.64], ["M5", 24.372, 200.64], ["M5", 29.772, 200.64], ["M5", 35.172, 200.64], ["M5", 40.572, 200.64], ["M5", 45.972, 200.64], ["M5", 51.372, 200.64], ["M5", 56.772, 200.64], ["M5", 62.172, 200.64], ["M5", 67.572, 200.64], ["M5", 72.972, 200.64], ["M5", 78.372, 200.64], ["M5", 83.772, 200.64], ["M5", 89.172, 200.64], ["M5", 94.572, 200.64], ["M5", 99.972, 200.64], ["M5", 105.372, 200.64], ["M5", 110.772, 200.64], ["M5", 116.172, 200.64], ["M5", 121.572, 200.64], ["M5", 126.972, 200.64], ["M5", 132.372, 200.64],
  ["M5", 2.772, 206.32], ["M5", 8.172, 206.32], ["M5", 13.572, 206.32], ["M5", 18.972, 206.32], ["M5", 24.372, 206.32], ["M5", 29.772, 206.32], ["M5", 35.172, 206.32], ["M5", 40.572, 206.32], ["M5", 45.972, 206.32], ["M5", 51.372, 206.32], ["M5", 56.772, 206.32], ["M5", 62.172, 206.32], ["M5", 67.572, 206.32], ["M5", 72.972, 206.32], ["M5", 78.372, 206.32], ["M5", 83.772, 206.32], ["M5", 89.172, 206.32], ["M5", 94.572, 206.32], ["M5", 99.972, 206.32], ["M5", 105.372, 206.32], ["M5", 110.772, 206.32], ["M5", 116.172, 206.32], ["M5", 121.572, 206.32], ["M5", 126.972, 206.32], ["M5", 132.372, 206.32],
  ["M5", 2.772, 212.08], ["M5", 8.172, 212.08], ["M5", 13.572, 212.08], ["M5", 18.972, 212.08], ["M5", 24.372, 212.08], ["M5", 29.772, 212.08], ["M5", 35.172, 212.08], ["M5", 40.572, 212.08], ["M5", 45.972, 212.08], ["M5", 51.372, 212.08], ["M5", 56.772, 212.08], ["M5", 62.172, 212.08], ["M5", 67.572, 212.08], ["M5", 72.972, 212.08], ["M5", 78.372, 212.08], ["M5", 83.772, 212.08], ["M5", 89.172, 212.08], ["M5", 94.572, 212.08], ["M5", 99.972, 212.08], ["M5", 105.372, 212.08], ["M5", 110.772, 212.08], ["M5", 116.172, 212.08], ["M5", 121.572, 212.08], ["M5", 126.972, 212.08], ["M5", 132.372, 212.08],
  ["M5", 2.772, 217.76], ["M5", 8.172, 217.76], ["M5", 13.572, 217.76], ["M5", 18.972, 217.76], ["M5", 24.372, 217.76], ["M5", 29.772, 217.76], ["M5", 35.172, 217.76], ["M5", 40.572, 217.76], ["M5", 45.972, 217.76], ["M5", 51.372, 217.76], ["M5", 56.772, 217.76], ["M5", 62.172, 217.76], ["M5", 67.572, 217.76], ["M5", 72.972, 217.76], ["M5", 78.372, 217.76], ["M5", 83.772, 217.76], ["M5", 89.172, 217.76], ["M5", 94.572, 217.76], ["M5", 99.972, 217.76], ["M5", 105.372, 217.76], ["M5", 110.772, 217.76], ["M5", 116.172, 217.76], ["M5", 121.572, 217.76], ["M5", 126.972, 217.76], ["M5", 132.372, 217.76],
  ["M5", 2.772, 223.52], ["M5", 8.172, 223.52], ["M5", 13.572, 223.52], ["M5", 18.972, 223.52], ["M5", 24.372, 223.52], ["M5", 29.772, 223.52], ["M5", 35.172, 223.52], ["M5", 40.572, 223.52], ["M5", 45.972, 223.52], ["M5", 51.372, 223.52], ["M5", 56.772, 223.52], ["M5", 62.172, 223.52], ["M5", 67.572, 223.52], ["M5", 72.972, 223.52], ["M5", 78.372, 223.52], ["M5", 83.772, 223.52], ["M5", 89.172, 223.52], ["M5", 94.572, 223.52], ["M5", 99.972, 223.52], ["M5", 105.372, 223.52], ["M5", 110.772, 223.52], ["M5", 116.172, 223.52], ["M5", 121.572, 223.52], ["M5", 126.972, 223.52], ["M5", 132.372, 223.52],
]
sources.VSS = [
  ["M5", 2.58, 3.52], ["M5", 7.98, 3.52], ["M5", 13.38, 3.52], ["M5", 18.78, 3.52], ["M5", 24.18, 3.52], ["M5", 29.58, 3.52], ["M5", 34.98, 3.52], ["M5", 40.38, 3.52], ["M5", 45.78, 3.52], ["M5", 51.18, 3.52], ["M5", 56.58, 3.52], ["M5", 61.98, 3.52], ["M5", 67.38, 3.52], ["M5", 72.78, 3.52], ["M5", 78.18, 3.52], ["M5", 83.58, 3.52], ["M5", 88.98, 3.52], ["M5", 94.38, 3.52], ["M5", 99.78, 3.52], ["M5", 105.18, 3.52], ["M5", 110.58, 3.52], ["M5", 115.98, 3.52], ["M5", 121.38, 3.52], ["M5", 126.78, 3.52], ["M5", 132.18, 3.52],
  ["M5", 2.58, 9.2], ["M5", 7.98, 9.2], ["M5", 13.38, 9.2], ["M5", 18.78, 9.2], ["M5", 24.18, 9.2], ["M5", 29.58, 9.2], ["M5", 34.98, 9.2], ["M5", 40.38, 9.2], ["M5", 45.78, 9.2], ["M5", 51.18, 9.2], ["M5", 56.58, 9.2], ["M5", 61.98, 9.2], ["M5", 67.38, 9.2], ["M5", 72.78, 9.2], ["M5", 78.18, 9.2], ["M5", 83.58, 9.2], ["M5", 88.98, 9.2], ["M5", 94.38, 9.2], ["M5", 99.78, 9.2], ["M5", 105.18, 9.2], ["M5", 110.58, 9.2], ["M5", 115.98, 9.2], ["M5", 121.38, 9.2], ["M5", 126.78, 9.2], ["M5", 132.18, 9.2],
  ["M5", 2.58, 14.88], ["M5", 7.98, 14.88], ["M5", 13.38, 14.88], ["M5", 18.78, 14.88], ["M5", 24.18, 14.88], ["M5", 29.58, 14.88], ["M5", 34.98, 14.88], ["M5", 40.38, 14.88], ["M5", 45.78, 14.88], ["M5", 51.18, 14.88], ["M5", 56.58, 14.88], ["M5", 61.98, 14.88], ["M5", 67.38, 14.88], ["M5", 72.78, 14.88], ["M5", 78.18, 14.88], ["M5", 83.58, 14.88], ["M5", 88.98, 14.88], ["M5", 94.38, 14.88], ["M5", 99.78, 14.88], ["M5", 105.18, 14.88], ["M5", 110.58, 14.88], ["M5", 115.98, 14.88], ["M5", 121.38, 14.88], ["M5", 126.78, 14.88], ["M5", 132.18, 14.88],
  ["M5", 2.58, 20.64], ["M5", 7.98, 20.64], ["M5", 13.38, 20.64], ["M5", 18.78, 20.64], ["M5", 24.18, 20.64], ["M5", 29.58, 20.64], ["M5", 34.98, 20.64], ["M5", 40.38, 20.64], ["M5", 45.78, 20.64], ["M5", 51.18, 20.64], ["M5", 56.58, 20.64], ["M5", 61.98, 20.64], ["M5", 67.38, 20.64], ["M5", 72.78, 20.64], ["M5", 78.18, 20.64], ["M5", 83.58, 20.64], ["M5", 88.98, 20.64], ["M5", 94.38, 20.64], ["M5", 99.78, 20.64], ["M5", 105.18, 20.64], ["M5", 110.58, 20.64], ["M5", 115.98, 20.64], ["M5", 121.38, 20.64], ["M5", 126.78, 20.64], ["M5", 132.18, 20.64],
  ["M5", 2.58, 26.32], ["M5", 7.98, 26.32], ["M5", 13.38, 26.32], ["M5", 18.78, 26.32], ["M5", 24.18, 26.32], ["M5", 29.58, 26.32], ["M5", 34.98, 26.32], ["M5", 40.38, 26.32], ["M5", 45.78, 26.32], ["M5", 51.18, 26.32], ["M5", 56.58, 26.32], ["M5", 61.98, 26.32], ["M5", 67.38, 26.32], ["M5", 72.78, 26.32], ["M5", 78.18, 26.32], ["M5", 83.58, 26.32], ["M5", 88.98, 26.32], ["M5", 94.38, 26.32], ["M5", 99.78, 26.32], ["M5", 105.18, 26.32], ["M5", 110.58, 26.32], ["M5", 115.98, 26.32], ["M5", 121.38, 26.32], ["M5", 126.78, 26.32], ["M5", 132.18, 26.32],
  ["M5", 2.58, 32.08], ["M5", 7.98, 32.08], ["M5", 13.38, 32.08], ["M5", 18.78, 32.08], ["M5", 24.18, 32.08], ["M5", 29.58, 32.08], ["M5", 34.98, 32.08], ["M5", 40.38, 32.08], ["M5", 45.78, 32.08], ["M5", 51.18, 32.08], ["M5", 56.58, 32.08], ["M5", 61.98, 32.08], ["M5", 67.38, 32.08], ["M5", 72.78, 32.08], ["M5", 78.18, 32.08], ["M5", 83.58, 32.08], ["M5", 88.98, 32.08], ["M5", 94.38, 32.08], ["M5", 99.78, 32.08], ["M5", 105.18, 32.08], ["M5", 110.58, 32.08], ["M5", 115.98, 32.08], ["M5", 121.38, 32.08], ["M5", 126.78, 32.08], ["M5", 132.18, 32.08],
  ["M5", 2.58, 37.76], ["M5", 7.98, 37.76], ["M5", 13.38, 37.76], ["M5", 18.78, 37.76], ["M5", 24.18, 37.76], ["M5", 29.58, 37.76], ["M5", 34.98, 37.76], ["M5", 40.38, 37.76], ["M5", 45.78, 37.76], ["M5", 51.18, 37.76], ["M5", 56.58, 37.76], ["M5", 61.98, 37.76], ["M5", 67.38, 37.76], ["M5", 72.78, 37.76], ["M5", 78.18, 37.76], ["M5", 83.58, 37.76], ["M5", 88.98, 37.76], ["M5", 94.38, 37.76], ["M5", 99.78, 37.76], ["M5", 105.18, 37.76], ["M5", 110.58, 37.76], ["M5", 115.98, 37.76], ["M5", 121.38, 37.76], ["M5", 126.78, 37.76], ["M5", 132.18, 37.76],
  ["M5", 2.58, 43.52], ["M5", 7.98, 43.52], ["M5", 13.38, 43.52], ["M5", 18.78, 43.52], ["M5", 24.18, 43.52], ["M5", 29.58, 43.52], ["M5", 34.98, 43.52], ["M5", 40.38, 43.52], ["M5", 45.78, 43.52], ["M5", 51.18, 43.52], ["M5", 56.58, 43.52], ["M5", 61.98, 43.52], ["M5", 67.38, 43.52], ["M5", 72.78, 43.52], ["M5", 78.18, 43.52], ["M5", 83.58, 43.52], ["M5", 88.98, 43.52], ["M5", 94.38, 43.52], ["M5", 99.78, 43.52], ["M5", 105.18, 43.52], ["M5", 110.58, 43.52], ["M5", 115.98, 43.52], ["M5", 121.38, 43.52], ["M5", 126.78, 43.52], ["M5", 132.18, 43.52],
  ["M5", 2.58, 49.2], ["M5", 7.98, 49.2], ["M5", 13.38, 49.2], ["M5", 18.78, 49.2], ["M5", 24.18, 49.2], ["M5", 29.58, 49.2], ["M5", 34.98, 49.2], ["M5", 40.38, 49.2], ["M5", 45.78, 49.2], ["M5", 51.18, 49.2], ["M5", 56.58, 49.2], ["M5", 61.98, 49.2], ["M5", 67.38, 49.2], ["M5", 72.78, 49.2], ["M5", 78.18, 49.2], ["M5", 83.58, 49.2], ["M5", 88.98, 49.2], ["M5", 94.38, 49.2], ["M5", 99.78, 49.2], ["M5", 105.18, 49.2], ["M5", 110.58, 49.2], ["M5", 115.98, 49.2], ["M5", 121.38, 49.2], ["M5", 126.78, 49.2], ["M5", 132.18, 49.2],
  ["M5", 2.58, 54.88], ["M5", 7.98, 54.88], ["M5", 13.38, 54.88], ["M5", 18.78, 54.88], ["M5", 24.18, 54.88], ["M5", 29.58, 54.88], ["M5", 34.98, 54.88], ["M5", 40.38, 54.88], ["M5", 45.78, 54.88], ["M5", 51.18, 54.88], ["M5", 56.58, 54.88], ["M5", 61.98, 54.88], ["M5", 67.38, 54.88], ["M5", 72.78, 54.88], ["M5", 78.18, 54.88], ["M5", 83.58, 54.88], ["M5", 88.98, 54.88], ["M5", 94.38, 54.88], ["M5", 99.78, 54.88], ["M5", 105.18, 54.88], ["M5", 110.58, 54.88], ["M5", 115.98, 54.88], ["M5", 121.38, 54.88], ["M5", 126.78, 54.88], ["M5", 132.18, 54.88],
  ["M5", 2.58, 60.64], ["M5", 7.98, 60.64], ["M5", 13.38, 60.64], ["M5", 18.78, 60.64], ["M5", 24.18, 60.64], ["M5", 29.58, 60.64], ["M5", 34.98, 60.64], ["M5", 40.38, 60.64], ["M5", 45.78, 60.64], ["M5", 51.18, 60.64], ["M5", 56.58, 60.64], ["M5", 61.98, 60.64], ["M5", 67.38, 60.64], ["M5", 72.78, 60.64], ["M5", 78.18, 60.64], ["M5", 83.58, 60.64], ["M5", 88.98, 60.64], ["M5", 94.38, 60.64], ["M5", 99.78, 60.64], ["M5", 105.18, 60.64], ["M5", 110.58, 60.64], ["M5", 115.98, 60.64], ["M5", 121.38, 60.64], ["M5", 126.78, 60.64], ["M5", 132.18, 60.64],
  ["M5", 2.58, 66.32], ["M5", 7.98, 66.32], ["M5", 13.38, 66.32], ["M5", 18.78, 66.32], ["M5", 24.18, 66.32], ["M5", 29.58, 66.32], ["M5", 34.98, 66.32], ["M5", 40.38, 66.32], ["M5", 45.78, 66.32], ["M5", 51.18, 66.32], ["M5", 56.58, 66.32], ["M5", 61.98, 66.32], ["M5", 67.38, 66.32], ["M5", 72.78, 66.32], ["M5", 78.18, 66.32], ["M5", 83.58, 66.32], ["M5", 88.98, 66.32], ["M5", 94.38, 66.32], ["M5", 99.78, 66.32], ["M5", 105.18, 66.32], ["M5", 110.58, 66.32], ["M5", 115.98, 66.32], ["M5", 121.38, 66.32], ["M5", 126.78, 66.32], ["M5", 132.18, 66.32],
  ["M5", 2.58, 72.08], ["M5", 7.98, 72.08], ["M5", 13.38, 72.08], ["M5", 18.78, 72.08], ["M5", 24.18, 72.08], ["M5", 29.58, 72.08], ["M5", 34.98, 72.08], ["M5", 40.38, 72.08], ["M5", 45.78, 72.08], ["M5", 51.18, 72.08], ["M5", 56.58, 72.08], ["M5", 61.98, 72.08], ["M5", 67.38, 72.08], ["M5", 72.78, 72.08], ["M5", 78.18, 72.08], ["M5", 83.58, 72.08], ["M5", 88.98, 72.08], ["M5", 94.38, 72.08], ["M5", 99.78, 72.08], ["M5", 105.18, 72.08], ["M5", 110.58, 72.08], ["M5", 115.98, 72.08], ["M5", 121.38, 72.08], ["M5", 126.78, 72.08], ["M5", 132.18, 72.08],
  ["M5", 2.58, 77.76], ["M5", 7.98, 77.76], ["M5", 13.38, 77.76], ["M5", 18.78, 77.76], ["M5", 24.18, 77.76], ["M5", 29.58, 77.76], ["M5", 34.98, 77.76], ["M5", 40.38, 77.76], ["M5", 45.78, 77.76], ["M5", 51.18, 77.76], ["M5", 56.58, 77.76], ["M5", 61.98, 77.76], ["M5", 67.38, 77.76], ["M5", 72.78, 77.76], ["M5", 78.18, 77.76], ["M5", 83.58, 77.76], ["M5", 88.98, 77.76], ["M5", 94.38, 77.76], ["M5", 99.78, 77.76], ["M5", 105.18, 77.76], ["M5", 110.58, 77.76], ["M5", 115.98, 77.76], ["M5", 121.38, 77.76], ["M5", 126.78, 77.76], ["M5", 132.18, 77.76],
  ["M5", 2.58, 83.52], ["M5", 7.98, 83.52], ["M5", 13.38, 83.52], ["M5", 18.78, 83.52], ["M5", 24.18, 83.52], ["M5", 29.58, 83.52], ["M5", 34.98, 83.52], ["M5", 40.38, 83.52], ["M5", 45.78, 83.52], ["M5", 51.18, 83.52], ["M5", 56.58, 83.52], ["M5", 61.98, 83.52], ["M5", 67.38, 83.52], ["M5", 72.78, 83.52], ["M5", 78.18, 83.52], ["M5", 83.58, 83.52], ["M5", 88.98, 83.52], ["M5", 94.38, 83.52], ["M5", 99.78, 83.52], ["M5", 105.18, 83.52], ["M5", 110.58, 83.52], ["M5", 115.98, 83.52], ["M5", 121.38, 83.52], ["M5", 126.78, 83.52], ["M5", 132.18, 83.52],
  ["M5", 2.58, 89.2], ["M5", 7.98, 89.2], ["M5", 13.38, 89.2], ["M5", 18.78, 89.2], ["M5", 24.18, 89.2], ["M5", 29.58, 89.2], ["M5", 34.98, 89.2], ["M5", 40.38, 89.2], ["M5", 45.78, 89.2], ["M5", 51.18, 89.2], ["M5", 56.58, 89.2], ["M5", 61.98, 89.2], ["M5", 67.38, 89.2], ["M5", 72.78, 89.2], ["M5", 78.18, 89.2], ["M5", 83.58, 89.2], ["M5", 88.98, 89.2], ["M5", 94.38, 89.2], ["M5", 99.78, 89.2], ["M5", 105.18, 89.2], ["M5", 110.58, 89.2], ["M5", 115.98, 89.2], ["M5", 121.38, 89.2], ["M5", 126.78, 89.2], ["M5", 132.18, 89.2],
  ["M5", 2.58, 94.88], ["M5", 7.98, 94.88], ["M5", 13.38, 94.88], ["M5", 18.78, 94.88], ["M5", 24.18, 94.88], ["M5", 29.58, 94.88], ["M5", 34.98, 94.88], ["M5", 40.38, 94.88], ["M5", 45.78, 94.88], ["M5", 51.18, 94.88], ["M5", 56.58, 94.88], ["M5", 61.98, 94.88], ["M5", 67.38, 94.88], ["M5", 72.78, 94.88], ["M5", 78.18, 94.88], ["M5", 83.58, 94.88], ["M5", 88.98, 94.88], ["M5", 94.38, 94.88], ["M5", 99.78, 94.88], ["M5", 105.18, 94.88], ["M5", 110.58, 94.88], ["M5", 115.98, 94.88], ["M5", 121.38, 94.88], ["M5", 126.78, 94.88], ["M5", 132.18, 94.88],
  ["M5", 2.58, 100.64], ["M5", 7.98, 100.64], ["M5", 13.38, 100.64], ["M5", 18.78, 100.64], ["M5", 24.18, 100.64], ["M5", 29.58, 100.64], ["M5", 34.98, 100.64], ["M5", 40.38, 100.64], ["M5", 45.78, 100.64], ["M5", 51.18, 100.64], ["M5", 56.58, 100.64], ["M5", 61.98, 100.64], ["M5", 67.38, 100.64], ["M5", 72.78, 100.64], ["M5", 78.18, 100.64], ["M5", 83.58, 100.64], ["M5", 88.98, 100.64], ["M5", 94.38, 100.64], ["M5", 99.78, 100.64], ["M5", 105.18, 100.64], ["M5", 110.58, 100.64], ["M5", 115.98, 100.64], ["M5", 121.38, 100.64], ["M5", 126.78, 100.64], ["M5", 132.18, 100.64],
  ["M5", 2.58, 106.32], ["M5", 7.98, 106.32], ["M5", 13.38, 106.32], ["M5", 18.78, 106.32], ["M5", 24.18, 106.32], ["M5", 29.58, 106.32], ["M5", 34.98, 106.32], ["M5", 40.38, 106.32], ["M5", 45.78, 106.32], ["M5", 51.18, 106.32], ["M5", 56.58, 106.32], ["M5", 61.98, 106.32], ["M5", 67.38, 106.32], ["M5", 72.78, 106.32], ["M5", 78.18, 106.32], ["M5", 83.58, 106.32], ["M5", 88.98, 106.32], ["M5", 94.38, 106.32], ["M5", 99.78, 106.32], ["M5", 105.18, 106.32], ["M5", 110.58, 106.32], ["M5", 115.98, 106.32], ["M5", 121.38, 106.32], ["M5", 126.78, 106.32], ["M5", 132.18, 106.32],
  ["M5", 2.58, 112.08], ["M5", 7.98, 112.08], ["M5", 13.38, 112.08], ["M5", 18.78, 112.08], ["M5", 24.18, 112.08], ["M5", 29.58, 112.08], ["M5", 34.98, 112.08], ["M5", 40.38, 112.08], ["M5", 45.78, 112.08], ["M5", 51.18, 112.08], ["M5", 56.58, 112.08], ["M5", 61.98, 112.08], ["M5", 67.38, 112.08], ["M5", 72.78, 112.08], ["M5", 78.18, 112.08], ["M5", 83.58, 112.08], ["M5", 88.98, 112.08], ["M5", 94.38, 112.08], ["M5", 99.78, 112.08], ["M5", 105.18, 112.08], ["M5", 110.58, 112.08], ["M5", 115.98, 112.08], ["M5", 121.38, 112.08], ["M5", 126.78, 112.08], ["M5", 132.18, 112.08],
  ["M5", 2.58, 117.76], ["M5", 7.98, 117.76], ["M5", 13.38, 117.76], ["M5", 18.78, 117.76], ["M5", 24.18, 117.76], ["M5", 29.58, 117.76], ["M5", 34.98, 117.76], ["M5", 40.38, 117.76], ["M5", 45.78, 117.76], ["M5", 51.18, 117.76], ["M5", 56.58, 117.76], ["M5", 61.98, 117.76], ["M5", 67.38, 117.76], ["M5", 72.78, 117.76], ["M5", 78.18, 117.76], ["M5", 83.58, 117.76], ["M5", 88.98, 117.76], ["M5", 94.38, 117.76], ["M5", 99.78, 117.76], ["M5", 105.18, 117.76], ["M5", 110.58, 117.76], ["M5", 115.98, 117.76], ["M5", 121.38, 117.76], ["M5", 126.78, 117.76], ["M5", 132.18, 117.76],
  ["M5", 2.58, 123.52], ["M5", 7.98, 123.52], ["M5", 13.38, 123.52], ["M5", 18.78, 123.52], ["M5", 24.18, 123.52], ["M5", 29.58, 123.52], ["M5", 34.98, 123.52], ["M5", 40.38, 123.52], ["M5", 45.78, 123.52], ["M5", 51.18, 123.52], ["M5", 56.58, 123.52], ["M5", 61.98, 123.52], ["M5", 67.38, 123.52], ["M5", 72.78, 123.52], ["M5", 78.18, 123.52], ["M5", 83.58, 123.52], ["M5", 88.98, 123.52], ["M5", 94.38, 123.52], ["M5", 99.78, 123.52], ["M5", 105.18, 123.52], ["M5", 110.58, 123.52], ["M5", 115.98, 123.52], ["M5", 121.38, 123.52], ["M5", 126.78, 123.52], ["M5", 132.18, 123.52],
  ["M5", 2.58, 129.2], ["M5", 7.98, 129.2], ["M5", 13.38, 129.2], ["M5", 18.78, 129.2], ["M5", 24.18, 129.2], ["M5", 29.58, 129.2], ["M5", 34.98, 129.2], ["M5", 40.38, 129.2], ["M5", 45.78, 129.2], ["M5", 51.18, 129.2], ["M5", 56.58, 129.2], ["M5", 61.98, 129.2], ["M5", 67.38, 129.2], ["M5", 72.78, 129.2], ["M5", 78.18, 129.2], ["M5", 83.58, 129.2], ["M5", 88.98, 129.2], ["M5", 94.38, 129.2], ["M5", 99.78, 129.2], ["M5", 105.18, 129.2], ["M5", 110.58, 129.2], ["M5", 115.98, 129.2], ["M5", 121.38, 129.2], ["M5", 126.78, 129.2], ["M5", 132.18, 129.2],
  ["M5", 2.58, 134.88], ["M5", 7.98, 134.88], ["M5", 13.38, 134.88], ["M5", 18.78, 134.88], ["M5", 24.18, 134.88], ["M5", 29.58, 134.88], ["M5", 34.98, 134.88], ["M5", 40.38, 134.88], ["M5", 45.78, 134.88], ["M5", 51.18, 134.88], ["M5", 56.58, 134.88], ["M5", 61.98, 134.88], ["M5", 67.38, 134.88], ["M5", 72.78, 134.88], ["M5", 78.18, 134.88], ["M5", 83.58, 134.88], ["M5", 88.98, 134.88], ["M5", 94.38, 134.88], ["M5", 99.78, 134.88], ["M5", 105.18, 134.88], ["M5", 110.58, 134.88], ["M5", 115.98, 134.88], ["M5", 121.38, 134.88], ["M5", 126.78, 134.88], ["M5", 132.18, 134.88],
  ["M5", 2.58, 140.64], ["M5", 7.98, 140.64], ["M5", 13.38, 140.64], ["M5", 18.78, 140.64], ["M5", 24.18, 140.64], ["M5", 29.58, 140.64], ["M5", 34.98, 140.64], ["M5", 40.38, 140.64], ["M5", 45.78, 140.64], ["M5", 51.18, 140.64], ["M5", 56.58, 140.64], ["M5", 61.98, 140.64], ["M5", 67.38, 140.64], ["M5", 72.78, 140.64], ["M5", 78.18, 140.64], ["M5", 83.58, 140.64], ["M5", 88.98, 140.64], ["M5", 94.38, 140.64], ["M5", 99.78, 140.64], ["M5", 105.18, 140.64], ["M5", 110.58, 140.64], ["M5", 115.98, 140.64], ["M5", 121.38, 140.64], ["M5", 126.78, 140.64], ["M5", 132.18, 140.64],
  ["M5", 2.58, 146.32], ["M5", 7.98, 146.32], ["M5", 13.38, 146.32], ["M5", 18.78, 146.32], ["M5", 24.18, 146.32], ["M5", 29.58, 146.32], ["M5", 34.98, 146.32], ["M5", 40.38, 146.32], ["M5", 45.78, 146.32], ["M5", 51.18, 146.32], ["M5", 56.58, 146.32], ["M5", 61.98, 146.32], ["M5", 67.38, 146.32], ["M5", 72.78, 146.32], ["M5", 78.18, 146.32], ["M5", 83.58, 146.32], ["M5", 88.98, 146.32], ["M5", 94.38, 146.32], ["M5", 99.78, 146.32], ["M5", 105.18, 146.32], ["M5", 110.58, 146.32], ["M5", 115.98, 146.32], ["M5", 121.38, 146.32], ["M5", 126.78, 146.32], ["M5", 132.18, 146.32],
  ["M5", 2.58, 152.08], ["M5", 7.98, 152.08], ["M5", 13.38, 152.08], ["M5", 18.78, 152.08], ["M5", 24.18, 152.08], ["M5", 29.58, 152.08], ["M5", 34.98, 152.08], ["M5", 40.38, 152.08], ["M5", 45.78, 152.08], ["M5", 51.18, 152.08], ["M5", 56.58, 152.08], ["M5", 61.98, 152.08], ["M5", 67.38, 152.08], ["M5", 72.78, 152.08], ["M5", 78.18, 152.08], ["M5", 83.58, 152.08], ["M5", 88.98, 152.08], ["M5", 94.38, 152.08], ["M5", 99.78, 152.08], ["M5", 105.18, 152.08], ["M5", 110.58, 152.08], ["M5", 115.98, 152.08], ["M5", 121.38, 152.08], ["M5", 126.78, 152.08], ["M5", 132.18, 152.08],
  ["M5", 2.58, 157.76], ["M5", 7.98, 157.76], ["M5", 13.38, 157.76], ["M5", 18.78, 157.76], ["M5", 24.18, 157.76], ["M5", 29.58, 157.76], ["M5", 34.98, 157.76], ["M5", 40.38, 157.76], ["M5", 45.78, 157.76], ["M5", 51.18, 157.76], ["M5", 56.58, 157.76], ["M5", 61.98, 157.76], ["M5", 67.38, 157.76], ["M5", 72.78, 157.76], ["M5", 78.18, 157.76], ["M5", 83.58, 157.76], ["M5", 88.98, 157.76], ["M5", 94.38, 157.76], ["M5", 99.78, 157.76], ["M5", 105.18, 157.76], ["M5", 110.58, 157.76], ["M5", 115.98, 157.76], ["M5", 121.38, 157.76], ["M5", 126.78, 157.76], ["M5", 132.18, 157.76],
  ["M5", 2.58, 163.52], ["M5", 7.98, 163.52], ["M5", 13.38, 163.52], ["M5", 18.78, 163.52], ["M5", 24.18, 163.52], ["M5", 29.58, 163.52], ["M5", 34.98, 163.52], ["M5", 40.38, 163.52], ["M5", 45.78, 163.52], ["M5", 51.18, 163.52], ["M5", 56.58, 163.52], ["M5", 61.98, 163.52], ["M5", 67.38, 163.52], ["M5", 72.78, 163.52], ["M5", 78.18, 163.52], ["M5", 83.58, 163.52], ["M5", 88.98, 163.52], ["M5", 94.38, 163.52], ["M5", 99.78, 163.52], ["M5", 105.18, 163.52], ["M5", 110.58, 163.52], ["M5", 115.98, 163.52], ["M5", 121.38, 163.52], ["M5", 126.78, 163.52], ["M5", 132.18, 163.52],
  ["M5", 2.58, 169.2], ["M5", 7.98, 169.2], ["M5", 13.38, 169.2], ["M5", 18.78, 169.2], ["M5", 24.18, 169.2], ["M5", 29.58, 169.2], ["M5", 34.98, 169.2], ["M5", 40.38, 169.2], ["M5", 45.78, 169.2], ["M5", 51.18, 169.2], ["M5", 56.58, 169.2], ["M5", 61.98, 169.2], ["M5", 67.38, 169.2], ["M5", 72.78, 169.2], ["M5", 78.18, 169.2], ["M5", 83.58, 169.2], ["M5", 88.98, 169.2], ["M5", 94.38, 169.2], ["M5", 99.78, 169.2], ["M5", 105.18, 169.2], ["M5", 110.58, 169.2], ["M5", 115.98, 169.2], ["M5", 121.38, 169.2], ["M5", 126.78, 169.2], ["M5", 132.18, 169.2],
  ["M5", 2.58, 174.88], ["M5", 7.98, 174.88], ["M5", 13.38, 174.88], ["M5", 18.78, 174.88], ["M5", 24.18, 174.88], ["M5", 29.58, 174.88], ["M5", 34.98, 174.88], ["M5", 40.38, 174.88], ["M5", 45.78, 174.88], ["M5", 51.18, 174.88], ["M5", 56.58, 174.88], ["M5", 61.98, 174.88], ["M5", 67.38, 174.88], ["M5", 72.78, 174.88], ["M5", 78.18, 174.88], ["M5", 83.58, 174.88], ["M5", 88.98, 174.88], ["M5", 94.38, 174.88], ["M5", 99.78, 174.88], ["M5", 105.18, 174.88], ["M5", 110.58, 174.88], ["M5", 115.98, 174.88], ["M5", 121.38, 174.88], ["M5", 126.78, 174.88], ["M5", 132.18, 174.88],
  ["M5", 2.58, 180.64], ["M5", 7.98, 180.64], ["M5", 13.38, 180.64], ["M5", 18.78, 180.64], ["M5", 24.18, 180.64], ["M5", 29.58, 180.64], ["M5", 34.98, 180.64], ["M5", 40.38, 180.64], ["M5", 45.78, 180.64], ["M5", 51.18, 180.64], ["M5", 56.58, 180.64], ["M5", 61.98, 180.64], ["M5", 67.38, 180.64], ["M5", 72.78, 180.64], ["M5", 78.18, 180.64], ["M5", 83.58, 180.64], ["M5", 88.98, 180.64], ["M5", 94.38, 180.64], ["M5", 99.78, 180.64], ["M5", 105.18, 180.64], ["M5", 110.58, 180.64], ["M5", 115.98, 180.64], ["M5", 121.38, 180.64], ["M5", 126.78, 180.64], ["M5", 132.18, 180.64],
  ["M5", 2.58, 186.32], ["M5", 7.98, 186.32], ["M5", 13.38, 186.32], ["M5", 18.78, 186.32], ["M5", 24.18, 186.32], ["M5", 29.58, 186.32], ["M5", 34.98, 186.32], ["M5", 40.38, 186.32], ["M5", 45.78, 186.32], ["M5", 51.18, 186.32], ["M5", 56.58, 186.32], ["M5", 61.98, 186.32], ["M5", 67.38, 186.32], ["M5", 72.78, 186.32], ["M5", 78.18, 186.32], ["M5", 83.58, 186.32], ["M5", 88.98, 186.32], ["M5", 94.38, 186.32], ["M5", 99.78, 186.32], ["M5", 105.18, 186.32], ["M5", 110.58, 186.32], ["M5", 115.98, 186.32], ["M5", 121.38, 186.32], ["M5", 126.78, 186.32], ["M5", 132.18, 186.32],
  ["M5", 2.58, 192.08], ["M5", 7.98, 192.08], ["M5", 13.38, 192.08], ["M5", 18.78, 192.08], ["M5", 24.18, 192.08], ["M5", 29.58, 192.08], ["M5", 34.98, 192.08], ["M5", 40.38, 192.08], ["M5", 45.78, 192.08], ["M5", 51.18, 192.08], ["M5", 56.58, 192.08], ["M5", 61.98, 192.08], ["M5", 67.38, 192.08], ["M5", 72.78, 192.08], ["M5", 78.18, 192.08], ["M5", 83.58, 192.08], ["M5", 88.98, 192.08], ["M5", 94.38, 192.08], ["M5", 99.78, 192.08], ["M5", 105.18, 192.08], ["M5", 110.58, 192.08], ["M5", 115.98, 192.08], ["M5", 121.38, 192.08], ["M5", 126.78, 192.08], ["M5", 132.18, 192.08],
  ["M5", 2.58, 197.76], ["M5", 7.98, 197.76], ["M5", 13.38, 197.76], ["M5", 18.78, 197.76], ["M5", 24.18, 197.76], ["M5", 29.58, 197.76], ["M5", 34.98, 197.76], ["M5", 40.38, 197.76], ["M5", 45.78, 197.76], ["M5", 51.18, 197.76], ["M5", 56.58, 197.76], ["M5", 61.98, 197.76], ["M5", 67.38, 197.76], ["M5", 72.78, 197.76], ["M5", 78.18, 197.76], ["M5", 83.58, 197.76], ["M5", 88.98, 197.76], ["M5", 94.38, 197.76], ["M5", 99.78, 197.76], ["M5", 105.18, 197.76], ["M5", 110.58, 197.76], ["M5", 115.98, 197.76], ["M5", 121.38, 197.76], ["M5", 126.78, 197.76], ["M5", 132.18, 197.76],
  ["M5", 2.58, 203.52], ["M5", 7.98, 203.52], ["M5", 13.38, 203.52], ["M5", 18.78, 203.52], ["M5", 24.18, 203.52], ["M5", 29.58, 203.52], ["M5", 34.98, 203.52], ["M5", 40.38, 203.52], ["M5", 45.78, 203.52], ["M5", 51.18, 203.52], ["M5", 56.58, 203.52], ["M5", 61.98, 203.52], ["M5", 67.38, 203.52], ["M5", 72.78, 203.52], ["M5", 78.18, 203.52], ["M5", 83.58, 203.52], ["M5", 88.98, 203.52], ["M5", 94.38, 203.52], ["M5", 99.78, 203.52], ["M5", 105.18, 203.52], ["M5", 110.58, 203.52], ["M5", 115.98, 203.52], ["M5", 121.38, 203.52], ["M5", 126.78, 203.52], ["M5", 132.18, 203.52],
  ["M5", 2.58, 209.2], ["M5", 7.98, 209.2], ["M5", 13.38, 209.2], ["M5", 18.78, 209.2], ["M5", 24.18, 209.2], ["M5", 29.58, 209.2], ["M5", 34.98, 209.2], ["M5", 40.38, 209.2], ["M5", 45.78, 209.2], ["M5", 51.18, 209.2], ["M5", 56.58, 209.2], ["M5", 61.98, 209.2], ["M5", 67.38, 209.2], ["M5", 72.78, 209.2], ["M5", 78.18, 209.2], ["M5", 83.58, 209.2], ["M5", 88.98, 209.2], ["M5", 94.38, 209.2], ["M5", 99.78, 209.2], ["M5", 105.18, 209.2], ["M5", 110.58, 209.2], ["M5", 115.98, 209.2], ["M5", 121.38, 209.2], ["M5", 126.78, 209.2], ["M5", 132.18, 209.2],
  ["M5", 2.58, 214.88], ["M5", 7.98, 214.88], ["M5", 13.38, 214.88], ["M5", 18.78, 214.88], ["M5", 24.18, 214.88], ["M5", 29.58, 214.88], ["M5", 34.98, 214.88], ["M5", 40.38, 214.88], ["M5", 45.78, 214.88], ["M5", 51.18, 214.88], ["M5", 56.58, 214.88], ["M5", 61.98, 214.88], ["M5", 67.38, 214.88], ["M5", 72.78, 214.88], ["M5", 78.18, 214.88], ["M5", 83.58, 214.88], ["M5", 88.98, 214.88], ["M5", 94.38, 214.88], ["M5", 99.78, 214.88], ["M5", 105.18, 214.88], ["M5", 110.58, 214.88], ["M5", 115.98, 214.88], ["M5", 121.38, 214.88], ["M5", 126.78, 214.88], ["M5", 132.18, 214.88],
  ["M5", 2.58, 220.64], ["M5", 7.98, 220.64], ["M5", 13.38, 220.64], ["M5", 18.78, 220.64], ["M5", 24.18, 220.64], ["M5", 29.58, 220.64], ["M5", 34.98, 220.64], ["M5", 40.38, 220.64], ["M5", 45.78, 220.64], ["M5", 51.18, 220.64], ["M5", 56.58, 220.64], ["M5", 61.98, 220.64], ["M5", 67.38, 220.64], ["M5", 72.78, 220.64], ["M5", 78.18, 220.64], ["M5", 83.58, 220.64], ["M5", 88.98, 220.64], ["M5", 94.38, 220.64], ["M5", 99.78, 220.64], ["M5", 105.18, 220.64], ["M5", 110.58, 220.64], ["M5", 115.98, 220.64], ["M5", 121.38, 220.64], ["M5", 126.78, 220.64], ["M5", 132.18, 220.64],
]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only bypasses reset synchronizers, and the slice has none: its rst_core_n comes from a register of the top, and the top itself selects its reset port for that register in test mode. The port stays so that the slice keeps the test ports of the interface"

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
