# FUNCTIONAL MODE
set period(core_clk) 680
set period(hclk) 2500
set period(laser_rxc) 1280
set period(laser_txc) 1280
set period(eb_rxc) 1280
set period(eb_txc) 1280

set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# Scan shift is off and the reset synchronisers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints boundary.sdc]
source [file join $constraints interfaces.sdc]
source [file join $constraints test.sdc]
source [file join $constraints crossings.sdc]
