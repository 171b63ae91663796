source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set out $env(REPORT_DIR)
set block [ord::get_db_block]

# CELLS
set cells 0
set scan 0
set gates 0
array set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP} || [string match TAPCELL* [$master getName]]} continue
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  incr vt($flavour)
  if {[string match SDF* [$master getName]]} { incr scan }
  if {[string match ICG* [$master getName]]} { incr gates }
}

# TIMING AT PLACEMENT
# Clocks are ideal, with the uncertainties and derates of the constraints.
estimate_parasitics -placement
set report [open $out/place.rpt w]
puts $report [format "cells %d (scan flops %d, clock gates %d), LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells $scan $gates \
  [expr {100.0 * $vt(L) / $cells}] [expr {100.0 * $vt(R) / $cells}] [expr {100.0 * $vt(SL) / $cells}]]
# The stage reads one corner, which labels the figures
foreach {kind bound} {setup -max hold -min} {
  puts $report [format "%s %s wns %.1f ps tns %.1f ps" $corners $kind [sta::worst_slack $bound] \
    [sta::total_negative_slack $bound]]
}
with_output_to_variable worst {report_checks -path_delay max -group_path_count 1 -format end}
puts $report $worst
close $report

report_checks -path_delay max -group_path_count 20 -format end > $out/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $out/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out/place_electrical.rpt
check_setup -verbose > $out/place_check_setup.rpt
report_design_area > $out/place_area.rpt

# CONGESTION
# The last table of the global router gives each layer's demand and its overflow.
with_output_to_variable route_log {
  global_route -allow_congestion -verbose -congestion_report_file $out/place_congestion.rpt
}
set report [open $out/place.rpt a]
set in_table 0
foreach line [split $route_log \n] {
  if {[string match "Layer *Resource*Demand*" $line]} {
    set in_table 1
    set table {}
  }
  if {$in_table} { lappend table $line }
  if {$in_table && [string match "Total *" $line]} { set in_table 0 }
}
puts $report [join $table \n]
close $report
