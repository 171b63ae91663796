# SCAN SHIFT MODE
foreach clock {core_clk hclk laser_rxc laser_txc eb_rxc eb_txc} {
  set period($clock) 5000
}

set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Scan shift is on, and scan_mode takes every reset straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints boundary.sdc]

# FUNCTIONAL PORTS
# In shift every functional port has 40% of its clock's period, against that clock's mean arrival.
source /opt/signoff/sdc.tcl
set shift_share 0.4
foreach {clock ports} {
  core_clk {sw_in_valid sw_in_ctx* sw_in_data* sw_out_ready fade_valid fade_data*}
  hclk {hsel haddr* htrans* hwrite hsize* hwdata* hready}
  laser_rxc {laser_rx_data* laser_rx_ctl*}
  eb_rxc {eb_rx_data* eb_rx_ctl*}
} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {$shift_share * $period($clock)}] [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}
foreach {clock ports} {
  core_clk {sw_in_ready sw_out_valid sw_out_ctx* sw_out_data*}
  hclk {hreadyout hrdata* hresp}
  laser_txc {laser_tx_data* laser_tx_ctl*}
  eb_txc {eb_tx_data* eb_tx_ctl*}
} {
  set outside [at_mean_arrival $clock]
  set_output_delay {*}$outside -max [expr {$shift_share * $period($clock)}] [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

source [file join $constraints test.sdc]
source [file join $constraints crossings.sdc]
