# SCAN CHAINS
# One entry per scan_in/scan_out bit: the clock and active edge of every flop on that chain. core_clk holds
# about nine tenths of the flops and takes 17 chains of about 1,000.
set scan_chains {
  {core_clk rise} {core_clk rise} {core_clk rise} {core_clk rise}
  {core_clk rise} {core_clk rise} {core_clk rise} {core_clk rise}
  {core_clk rise} {core_clk rise} {core_clk rise} {core_clk rise}
  {core_clk rise} {core_clk rise} {core_clk rise} {core_clk rise}
  {core_clk rise} {hclk rise}
  {laser_rxc rise} {laser_rxc fall}
  {laser_txc rise} {laser_txc fall}
  {eb_rxc rise} {eb_txc rise}
}
