kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# POWER FOR IR DROP
[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x128 = 3.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.0215]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
