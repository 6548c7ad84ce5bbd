# Marsala-XBAR crossbar slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.05, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["egr_credit*"]
modes = ["func"]
input_ns = [0.05, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["gnt_*", "ing_credit*", "ing_ready"]
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.05, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.5, 40]
output_pct = [0.0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[goal]]
figure = "bench_sustained_pct"
min = 94

# Outline fixed at RTL freeze: 46% utilization of the frozen netlist, about 5:1
[[goal]]
figure = "die_area_um2"
max = 23650
