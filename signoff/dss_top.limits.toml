# dss_top: line banks, header store, fill engine, requests, results, registers and return bus
kind = "block"
kit = "asap7"
cells = 34000                       # ceiling: twice the top's own 17,000-cell estimate

[timing]
max_delay_ns = 0.943                # a crossing or asynchronous input within one core period

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.028]     # hold, setup

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                     # AHB-Lite fabric, 400 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.377]             # address unit adjacent
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["fill_*", "hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.472]             # L1 control farther away
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rb_*"]
modes = ["func"]
input_ns = [0.0, 0.472]             # texture filter return bus, both sides
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]             # any other port: half its clock's period outside
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Port budgets, scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"             # M8 and M9 carry power only

[limits]
ir_drop_pct = 2.4                   # the top's share of 3% per rail; each tile holds 0.6%

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 3.0

# Goals read from the testbench's workload run

[[goal]]
figure = "samples_per_cycle_per_read"
value = "bench_samples_per_cycle / bench_line_reads"
min = 4.0                           # four samples per clock for each line read

[[goal]]
figure = "bench_fill_blocks_per_cycle"
min = 0.5                           # one fill block per two clocks

[[goal]]
figure = "bench_latency_cycles"
max = 9                             # request to result without contention

[[goal]]
figure = "bench_crossing_cycles"
min = 2
max = 2                             # return bus, exactly two cycles

# Outline, fixed at RTL freeze

[[goal]]
figure = "die_area_um2"
max = 52000.0                       # outline at 46% utilization of the area left by tiles, macros and halos

[[goal]]
figure = "die_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
min = 1.52
max = 1.68                          # about 1.6:1, either way round
