# TEST PORTS
# Each scan port is timed against the clock and edge of its own chain.
source [file join [file dirname [info script]] scan_chains.tcl]
set test_share 0.4
foreach chain [lsort -unique [lmap entry $scan_chains { lindex $entry 0 }]] {
  set chain_outside($chain) [at_mean_arrival $chain]
}
set bit 0
foreach entry $scan_chains {
  lassign $entry clock edge
  set budget [expr {$test_share * $period($clock)}]
  set reference [concat $chain_outside($clock) [expr {$edge eq "fall" ? "-clock_fall" : ""}]]
  set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$bit\]"]
  incr bit
}

# The test controls are static within a mode and are held by case analysis, but keep a budget on core_clk.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$chain_outside(core_clk) -max [expr {$test_share * $period(core_clk)}] $test_controls
set_input_delay {*}$chain_outside(core_clk) -min 0 $test_controls
