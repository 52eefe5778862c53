kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# POWER FOR IR DROP
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.tile_pll = 4.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.0215]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["apb_clk", "ref_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = ["atom_in_valid", "atom_in_data", "force_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["atom_in_ready", "force_out_valid", "force_out_data"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AT TWO LANES
[[goal]]
figure = "bench_cycles_per_atom"
max = 3.0
