# Channelbill-USP, flat block: the specification's limits

kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signal routing on M1 to M7

[power]
macro_mw.fakeram7_256x256 = 2.5
macro_mw.fakeram_256x128 = 1.0

# CLOCKS, FUNCTIONAL MODE

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.9765625          # 1.024 GHz root
uncertainty_ns = [0.010, 0.029296875]

[[timing.clock]]
name = "clk_est"
modes = ["func"]
period_ns = 1.953125           # clk_dsp / 2
uncertainty_ns = [0.010, 0.05859375]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 3.90625            # clk_dsp / 4
uncertainty_ns = [0.010, 0.1171875]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 9.765625           # 102.4 MHz converter clock
uncertainty_ns = [0.010, 0.29296875]

# CLOCKS, SCAN SHIFT MODE

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz shift, dividers bypassed
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "ds_in*"
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = "ds_out*"
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "bur_*"
modes = ["func"]
input_ns = [0.0, 0.88]         # bur_ready
output_ns = [0.0, 0.78]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.49]

# PORT BUDGETS, SCAN SHIFT MODE

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]          # tester budget, a quarter of the shift period
output_ns = [0.0, 2.5]

# DRIVERS AND LOADS, EVERY MODE

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# GOALS

[[goal]]
figure = "macro_area_um2"
min = 64254                    # 22 x 256x256 and 2 x 256x128 macros

[[goal]]
figure = "bench_four_channel_cycles"
max = 40960                    # four channels within one 40 us symbol

[[goal]]
figure = "bench_transform_cycles"
max = 6400                     # 6,144 butterfly cycles and 256 of latency

[[goal]]
figure = "bench_update_cycles"
max = 4160                     # 4,096 / 1 lane and 64 of latency

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"
min = 90870                    # 352.08 x 258.12 um for 52% starting utilization
max = 90890
