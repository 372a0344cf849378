# Giewont-CET sign-off limits of the 1.2 GHz speed grade, from the specification

kind = "block"
kit = "asap7"
cells = 104000                          # ceiling: twice the planned 52,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM estimates at full rate, scaled from 1.06 to 1.2 GHz
macro_mw.fakeram7_256x256 = 4.53
macro_mw.fakeram7_2048x39 = 2.27
macro_mw.fakeram7_64x256 = 1.70

[timing]
max_delay_ns = 0.833                    # crossings between pclk and clk

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface

[[timing.port]]
name = ["s_tone_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["s_reenc_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["m_eq_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, turnaround and stall run

[[goal]]
figure = "symbol_cycles_at_four_lanes"
value = "bench_symbol_cycles * bench_lanes / 4"
max = 2068

[[goal]]
figure = "bench_turnaround_cycles"
max = 34

[[goal]]
figure = "bench_stall_cycles"
max = 50000

# Outline of the released block, kept by the speed grade: 311.04 x 196.02 um

[[goal]]
figure = "die_area_um2"
min = 60960
max = 60980
