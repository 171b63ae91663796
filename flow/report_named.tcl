source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
estimate_parasitics -placement
set out $env(REPORT_DIR)/place_named.rpt

# NAMED PATHS
# The three paths that the requirements name as risks, each reported by its worst path at placement.
proc named_path {title args} {
  global out
  set report [open $out a]
  puts $report "== $title"
  close $report
  with_output_to_variable text {report_checks -path_delay max -format end {*}$args}
  set report [open $out a]
  puts $report $text
  close $report
}

file delete -force $out
named_path "release loop: window pointer registers" -to [get_pins -of_objects [get_cells {u_rx_path.g_window*ptr_bits*}] -filter "direction == input"]
named_path "descriptor read-modify-write: into the descriptor macros" -to [get_pins -of_objects [get_cells {u_rx_path.u_desc.g_ram*.u_ram.u_ram}] -filter "direction == input"]
named_path "descriptor read-modify-write: out of the descriptor macros" -from [get_cells {u_rx_path.u_desc.g_ram*.u_ram.u_ram}]
named_path "read crossbar: channel registers" -to [get_pins -of_objects [get_cells {u_pkt_store.u_ch*.rd_q*}] -filter "direction == input"]
named_path "read crossbar: spine register" -to [get_pins -of_objects [get_cells {u_pkt_store.spine_q*}] -filter "direction == input"]
named_path "read crossbar: sw_out registers" -to [get_pins -of_objects [get_cells {u_rx_path.u_release.sw_out*}] -filter "direction == input"]
