# Cavy-RF slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 140000                  # ceiling: twice the planned 70,000 cells of one slice

[limits]
ir_drop_pct = 1.0               # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M5"                # slices route on M1 to M5
top_supply_layer = "M5"         # M6 and above belong to the top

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
name = "*"
modes = ["shift"]
period_ns = 10.0                # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]
