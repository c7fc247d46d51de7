# ibc_search_eco21: limits from the requirements, the same as those of ibc_search

kind = "block"
kit = "asap7"

# planned size: 50,000 cells first, corrected to 40,000 synthesized cells at 80 lanes;
# the ceiling is twice that
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# clocks in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

# every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# interfaces in the functional mode
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["north_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["east_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["sensor_code*"]
modes = ["func"]
output_ns = [0.0, 10.0]

# test ports, if timed in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: one 16x16 block every 512 cycles
[[goal]]
figure = "bench_block_cycles"
max = 512

# last predictor read to first refinement read
[[goal]]
figure = "bench_max_refine_latency"
max = 14

# winner into the next block's candidate list
[[goal]]
figure = "bench_max_winner_latency"
max = 8

# outline fixed at RTL freeze: core 274.266 x 196.02 um at 1.4:1 from 46% starting
# utilization, with 2.16 um around it, so the die is 278.586 x 200.34 um
[[goal]]
figure = "die_area_um2"
max = 55812
