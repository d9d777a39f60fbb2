# Top level: implementation side of the sign-off configuration
include = "signoff/cavy_rf.limits.toml"
design = "designs/cavy_rf.json"

# The timing audit of the top's first routed database did not finish within
# the time-outs of patience 3 (top-release-1), so every time-out is doubled.
patience = 6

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

[[allow]]
what = "unread_input"
names = ["disp_clause[126]", "disp_clause[127]", "reg_addr[0]", "reg_addr[1]"]
reason = "clause word bits 127:126 are reserved in the ALU bundle and used by no other word type, and the register port takes byte addresses of 32-bit registers, so it ignores reg_addr bits 1:0 (Cavy-RF specification, \"Clause words\"; Cavy-RF interface, \"Top ports\")"

# clock domain crossings
# The register port hands each access between clk_reg and clk_core by a
# four-phase request and acknowledge (Cavy-RF specification, "Register
# port"), and each domain's reset enters through its own synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_abort", "u_core_regs.core_acknowledge", "u_reg_port.abort_acknowledge", "u_reg_port.core_request"]
reason = "request, acknowledge, abort and the abort's acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_address", "u_reg_port.core_write", "u_reg_port.core_wdata"]
reason = "held stable by the register side while its request is up; the core loads them only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_rdata"]
reason = "held stable by the core while its acknowledge is up; the register side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n", "rst_reg_n"]
reason = "each domain's reset pin into the first stage of its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data, shifted only in mode shift; in func scan_en is 0, so the slices' first scan flops take their functional input and ignore scan_in"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# The flow's KLayout deck, which drc runs on ASAP7, leaves out M2 and M3 gaps
# under 18 nm where an edge is 36 nm or shorter (line ends, corners); this
# deck of our own marks them over the whole GDS (Cavy-RF target checks, "M2
# and M3 spacing at line ends").
[decks]
own = ["signoff/rules/metal_space.drc"]

# Supply feed points: the chip grid feeds each rail where its own M8 and M9
# straps cross, on a 40 um pitch both ways (flow/top/pdn.tcl), up to the
# die's east edge (VSS at x = 569.2 um).
[power]
sources.VDD = [
  ["M9", 29.2, 29.2], ["M9", 69.2, 29.2], ["M9", 109.2, 29.2], ["M9", 149.2, 29.2], ["M9", 189.2, 29.2], ["M9", 229.2, 29.2], ["M9", 269.2, 29.2], ["M9", 309.2, 29.2], ["M9", 349.2, 29.2], ["M9", 389.2, 29.2], ["M9", 429.2, 29.2], ["M9", 469.2, 29.2], ["M9", 509.2, 29.2], ["M9", 549.2, 29.2],
  ["M9", 29.2, 69.2], ["M9", 69.2, 69.2], ["M9", 109.2, 69.2], ["M9", 149.2, 69.2], ["M9", 189.2, 69.2], ["M9", 229.2, 69.2], ["M9", 269.2, 69.2], ["M9", 309.2, 69.2], ["M9", 349.2, 69.2], ["M9", 389.2, 69.2], ["M9", 429.2, 69.2], ["M9", 469.2, 69.2], ["M9", 509.2, 69.2], ["M9", 549.2, 69.2],
  ["M9", 29.2, 109.2], ["M9", 69.2, 109.2], ["M9", 109.2, 109.2], ["M9", 149.2, 109.2], ["M9", 189.2, 109.2], ["M9", 229.2, 109.2], ["M9", 269.2, 109.2], ["M9", 309.2, 109.2], ["M9", 349.2, 109.2], ["M9", 389.2, 109.2], ["M9", 429.2, 109.2], ["M9", 469.2, 109.2], ["M9", 509.2, 109.2], ["M9", 549.2, 109.2],
  ["M9", 29.2, 149.2], ["M9", 69.2, 149.2], ["M9", 109.2, 149.2], ["M9", 149.2, 149.2], ["M9", 189.2, 149.2], ["M9", 229.2, 149.2], ["M9", 269.2, 149.2], ["M9", 309.2, 149.2], ["M9", 349.2, 149.2], ["M9", 389.2, 149.2], ["M9", 429.2, 149.2], ["M9", 469.2, 149.2], ["M9", 509.2, 149.2], ["M9", 549.2, 149.2],
  ["M9", 29.2, 189.2], ["M9", 69.2, 189.2], ["M9", 109.2, 189.2], ["M9", 149.2, 189.2], ["M9", 189.2, 189.2], ["M9", 229.2, 189.2], ["M9", 269.2, 189.2], ["M9", 309.2, 189.2], ["M9", 349.2, 189.2], ["M9", 389.2, 189.2], ["M9", 429.2, 189.2], ["M9", 469.2, 189.2], ["M9", 509.2, 189.2], ["M9", 549.2, 189.2],
  ["M9", 29.2, 229.2], ["M9", 69.2, 229.2], ["M9", 109.2, 229.2], ["M9", 149.2, 229.2], ["M9", 189.2, 229.2], ["M9", 229.2, 229.2], ["M9", 269.2, 229.2], ["M9", 309.2, 229.2], ["M9", 349.2, 229.2], ["M9", 389.2, 229.2], ["M9", 429.2, 229.2], ["M9", 469.2, 229.2], ["M9", 509.2, 229.2], ["M9", 549.2, 229.2],
  ["M9", 29.2, 269.2], ["M9", 69.2, 269.2], ["M9", 109.2, 269.2], ["M9", 149.2, 269.2], ["M9", 189.2, 269.2], ["M9", 229.2, 269.2], ["M9", 269.2, 269.2], ["M9", 309.2, 269.2], ["M9", 349.2, 269.2], ["M9", 389.2, 269.2], ["M9", 429.2, 269.2], ["M9", 469.2, 269.2], ["M9", 509.2, 269.2], ["M9", 549.2, 269.2],
]
sources.VSS = [
  ["M9", 9.2, 9.2], ["M9", 49.2, 9.2], ["M9", 89.2, 9.2], ["M9", 129.2, 9.2], ["M9", 169.2, 9.2], ["M9", 209.2, 9.2], ["M9", 249.2, 9.2], ["M9", 289.2, 9.2], ["M9", 329.2, 9.2], ["M9", 369.2, 9.2], ["M9", 409.2, 9.2], ["M9", 449.2, 9.2], ["M9", 489.2, 9.2], ["M9", 529.2, 9.2], ["M9", 569.2, 9.2],
  ["M9", 9.2, 49.2], ["M9", 49.2, 49.2], ["M9", 89.2, 49.2], ["M9", 129.2, 49.2], ["M9", 169.2, 49.2], ["M9", 209.2, 49.2], ["M9", 249.2, 49.2], ["M9", 289.2, 49.2], ["M9", 329.2, 49.2], ["M9", 369.2, 49.2], ["M9", 409.2, 49.2], ["M9", 449.2, 49.2], ["M9", 489.2, 49.2], ["M9", 529.2, 49.2], ["M9", 569.2, 49.2],
  ["M9", 9.2, 89.2], ["M9", 49.2, 89.2], ["M9", 89.2, 89.2], ["M9", 129.2, 89.2], ["M9", 169.2, 89.2], ["M9", 209.2, 89.2], ["M9", 249.2, 89.2], ["M9", 289.2, 89.2], ["M9", 329.2, 89.2], ["M9", 369.2, 89.2], ["M9", 409.2, 89.2], ["M9", 449.2, 89.2], ["M9", 489.2, 89.2], ["M9", 529.2, 89.2], ["M9", 569.2, 89.2],
  ["M9", 9.2, 129.2], ["M9", 49.2, 129.2], ["M9", 89.2, 129.2], ["M9", 129.2, 129.2], ["M9", 169.2, 129.2], ["M9", 209.2, 129.2], ["M9", 249.2, 129.2], ["M9", 289.2, 129.2], ["M9", 329.2, 129.2], ["M9", 369.2, 129.2], ["M9", 409.2, 129.2], ["M9", 449.2, 129.2], ["M9", 489.2, 129.2], ["M9", 529.2, 129.2], ["M9", 569.2, 129.2],
  ["M9", 9.2, 169.2], ["M9", 49.2, 169.2], ["M9", 89.2, 169.2], ["M9", 129.2, 169.2], ["M9", 169.2, 169.2], ["M9", 209.2, 169.2], ["M9", 249.2, 169.2], ["M9", 289.2, 169.2], ["M9", 329.2, 169.2], ["M9", 369.2, 169.2], ["M9", 409.2, 169.2], ["M9", 449.2, 169.2], ["M9", 489.2, 169.2], ["M9", 529.2, 169.2], ["M9", 569.2, 169.2],
  ["M9", 9.2, 209.2], ["M9", 49.2, 209.2], ["M9", 89.2, 209.2], ["M9", 129.2, 209.2], ["M9", 169.2, 209.2], ["M9", 209.2, 209.2], ["M9", 249.2, 209.2], ["M9", 289.2, 209.2], ["M9", 329.2, 209.2], ["M9", 369.2, 209.2], ["M9", 409.2, 209.2], ["M9", 449.2, 209.2], ["M9", 489.2, 209.2], ["M9", 529.2, 209.2], ["M9", 569.2, 209.2],
  ["M9", 9.2, 249.2], ["M9", 49.2, 249.2], ["M9", 89.2, 249.2], ["M9", 129.2, 249.2], ["M9", 169.2, 249.2], ["M9", 209.2, 249.2], ["M9", 249.2, 249.2], ["M9", 289.2, 249.2], ["M9", 329.2, 249.2], ["M9", 369.2, 249.2], ["M9", 409.2, 249.2], ["M9", 449.2, 249.2], ["M9", 489.2, 249.2], ["M9", 529.2, 249.2], ["M9", 569.2, 249.2],
]

# coverage exclusions
[[coverage.exclude]]
module = "cavy_seq_queue"
text = ["assign ring_read_wait = (read_pointer"]
reason = "the ring has QUEUE_DEPTH - 1 (3) entries and both pointers wrap from 2 to 0, so the read pointer never holds 3 and the zero arm of the guard is never taken"
