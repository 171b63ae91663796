# CLOCK PORTS
create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
create_clock -name hclk -period $period(hclk) [get_ports hclk]
create_clock -name laser_rxc -period $period(laser_rxc) [get_ports laser_rxc]
create_clock -name laser_txc -period $period(laser_txc) [get_ports laser_txc]
create_clock -name eb_rxc -period $period(eb_rxc) [get_ports eb_rxc]
create_clock -name eb_txc -period $period(eb_txc) [get_ports eb_txc]

# FORWARDED TRANSMIT CLOCKS
create_generated_clock -name laser_tx_clk -source [get_ports laser_txc] -master_clock laser_txc \
  -divide_by 1 [get_ports laser_tx_clk]
create_generated_clock -name eb_tx_clk -source [get_ports eb_txc] -master_clock eb_txc \
  -divide_by 1 [get_ports eb_tx_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
set modem_clocks [get_clocks {laser_rxc laser_txc eb_rxc eb_txc laser_tx_clk eb_tx_clk}]
set_clock_uncertainty -setup 30 $modem_clocks
set_clock_uncertainty -hold 10 $modem_clocks

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views exist at the typical corner only, so their arcs carry twice the margin.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x34 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
