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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
