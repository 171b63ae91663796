kind = "block"
kit = "asap7"
cells = 162000                 # twice the planned 81,000, as a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Assumed SRAM power for the static drop
[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeregfile_128x64 = 3.0, fakeram7_256x34 = 2.0, fakeram7_256x32 = 2.0 }

# CLOCK UNCERTAINTY, ALL MODES
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["laser_rxc", "laser_txc", "eb_rxc", "eb_txc", "laser_tx_clk", "eb_tx_clk"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
uncertainty_ns = [0.010, 0.060]

# FUNCTIONAL PERIODS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680

[[timing.clock]]
name = ["laser_rxc", "laser_txc", "eb_rxc", "eb_txc", "laser_tx_clk", "eb_tx_clk"]
modes = ["func"]
period_ns = 1.280

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.500

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.000

# Any other clock, such as a virtual one
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.060]

# SWITCH, WEST
[[timing.port]]
name = ["sw_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# FADE PREDICTIONS, SOUTH
[[timing.port]]
name = ["fade_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-LITE, SOUTH
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# LASER RECEIVE, CENTRE-ALIGNED DDR
[[timing.port]]
name = ["laser_rx_*"]
modes = ["func"]
input_ns = [0.180, 0.460]
against = "pin"
both_edges = true
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# E-BAND RECEIVE
[[timing.port]]
name = ["eb_rx_*"]
modes = ["func"]
input_ns = [0.350, 0.930]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# LASER TRANSMIT, EDGE-ALIGNED DDR
[[timing.port]]
name = ["laser_tx_*"]
modes = ["func"]
output_ns = [0.090, -0.090]
against = "pin"
both_edges = true
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# E-BAND TRANSMIT, EDGE-ALIGNED
[[timing.port]]
name = ["eb_tx_*"]
modes = ["func"]
output_ns = [0.150, -0.150]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# TEST PORTS, AND EVERY PORT IN SHIFT
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT, ONE BEAT PER CORE CYCLE EACH WAY
[[goal]]
figure = "bench_accept_pct"
min = 99.0

[[goal]]
figure = "bench_release_pct"
min = 99.0

# OUTLINE AT RTL FREEZE
# 63% utilization of the frozen design's cells and macros (about 69,700 um2), a core of 1.6:1 (about
# 263 x 421 um) and its 1.08 um margin on every side
[[goal]]
figure = "die_area_um2"
max = 112200
