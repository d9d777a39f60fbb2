# Cavy-RF top: the specification's limits
kind = "block"
kit = "asap7"
cells = 90000                   # ceiling: twice the planned 45,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0               # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"                # the top routes to M7
top_supply_layer = "M9"         # power on M8 and M9

[power]
macro_mw.fakeram_256x64 = 3.0   # each 256x64 SRAM taken at 3 mW

[timing]
max_delay_ns = 0.74             # one core period bounds any crossing or asynchronous input

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407              # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # 100 MHz scan shift on every clock port
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "alu_*"                  # ALU edge: the lanes abut
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"                      # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[goal]]
figure = "bench_operand_rate_pct"        # FIGURE operand_rate_pct from the sustained workload
min = 100

[[goal]]
figure = "bench_clause_latency_cycles"   # FIGURE clause_latency_cycles: acceptance to operands at the ALU edge
max = 7

[[goal]]
figure = "bench_gm_load_latency_cycles"  # FIGURE gm_load_latency_cycles: load issue to register write
max = 9
