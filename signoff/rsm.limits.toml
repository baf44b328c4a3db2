kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.017253
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_coder"
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_coder"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_symbol_cycles"
max = 18

[[goal]]
figure = "die_area_um2"
max = 36450
