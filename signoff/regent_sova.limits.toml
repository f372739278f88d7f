# Regent-SOVA limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 36000                  # planned size: about 36,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail, 5 mW per SRAM

[routing]
top_layer = "met4"             # signals on li1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

# Added to the clock-pin energy that each SRAM's Liberty view charges, so every SRAM counts at least 5 mW
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 12.0            # longest bound on a crossing or an asynchronous input

# Clocks, by mode
[[timing.clock]]
name = ["ch0_clk", "ch1_clk"]
modes = ["func"]
period_ns = 12.048             # 83 MHz
uncertainty_ns = [0.05, 0.362] # hold 50 ps, setup 3%

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333             # 75 MHz
uncertainty_ns = [0.05, 0.400]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

# Port budgets, by interface
[[timing.port]]
name = ["ch0_sample", "ch0_cw_start", "ch0_lock", "ch1_sample", "ch1_cw_start", "ch1_lock"]
modes = ["func"]
input_ns = [0.0, 4.8]          # read channel adjacent

[[timing.port]]
name = ["rpt_data", "rpt_type", "rpt_valid", "rpt_ready"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["hd_data", "hd_tag", "hd_valid", "hd_ready"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["rw_data", "rw_valid", "rw_ready"]
modes = ["func"]
input_ns = [0.0, 7.3]          # formatter across the die
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput and latency, from the workload run
[[goal]]
figure = "bench_throughput_permille"
min = 1000

[[goal]]
figure = "bench_max_rewrite_latency_cycles"
max = 12

# Outline, from RTL freeze: 1.2:1 at 46% starting utilization of the frozen
# netlist (381,272 um2 of cells and 1,710,291 um2 of SRAM over the core less
# the keep-out) gives 2,441.22 x 2,034.56 um, 4,966,809 um2. The bounds are
# 46.5% and 45.5%.
[[goal]]
figure = "die_area_um2"
min = 4913000
max = 5021000
