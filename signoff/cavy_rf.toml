# Top level: implementation side of the sign-off configuration
include = "signoff/cavy_rf.limits.toml"
design = "designs/cavy_rf.json"

[files]
synth = "build/cavy_rf/synth/cavy_rf.v"
def = "build/cavy_rf/final/cavy_rf.def"
gds = "build/cavy_rf/final/cavy_rf.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cavy_slice"
lef = "build/cavy_rf/slice_views/cavy_slice.lef"
gds = "build/cavy_slice/final/cavy_slice.gds"
lib = { slow = "build/cavy_rf/slice_views/cavy_slice_SS.lib", typical = "build/cavy_rf/slice_views/cavy_slice_TT.lib", fast = "build/cavy_rf/slice_views/cavy_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cavy_rf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cavy_rf.shift.sdc"]

# The reset pins are asynchronous and bounded by set_max_delay; their input
# delay only ties them to their clocks.
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]

# Scan ports carry data only in shift; their functional budgets follow the
# slice's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

# drivers and loads of every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
