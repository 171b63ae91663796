# CLOCK CROSSINGS
# Every crossing enters a synchroniser, or a FIFO word or configuration word that a synchronised pointer or
# toggle qualifies. Its setup is bounded by the shorter period without clock latency, and its hold is not
# checked, because the two clocks have no fixed phase.
set core_bound [expr {min($period(core_clk), $period(hclk))}]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Modem FIFOs: Gray pointers and reset handshakes both ways between core_clk and each modem clock.
foreach modem {laser_rxc laser_txc eb_rxc eb_txc} {
  set modem_bound [expr {min($period(core_clk), $period($modem))}]
  set_max_delay $modem_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $modem]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $modem]
  set_max_delay $modem_bound -ignore_clock_latency -from [get_clocks $modem] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $modem] -to [get_clocks core_clk]
}

# RESET PINS
# Each reset pin is asserted asynchronously and released through a synchroniser of its own clock, so it is
# bounded by that clock's period from the pin and has no hold check. Its zero input delay only places it on
# that clock.
foreach {pin clock} {
  rst_core_n core_clk
  hresetn hclk
  rst_laser_rx_n laser_rxc
  rst_laser_tx_n laser_txc
  rst_eb_rx_n eb_rxc
  rst_eb_tx_n eb_txc
} {
  set_input_delay -clock $clock 0 [get_ports $pin]
  set_max_delay $period($clock) -ignore_clock_latency -from [get_ports $pin]
  set_false_path -hold -from [get_ports $pin]
}
