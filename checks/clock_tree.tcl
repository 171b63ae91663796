source [file join [file dirname [info script]] clock_tree_setup.tcl]
set corner $env(CHECK_CORNER)
set insertion_limit 380.0
set skew_limit 60.0
set failures {}
set report [open $env(CHECK_REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

say "Clock trees of bnd at $corner"
say "Database $env(CHECK_DB), parasitics $parasitics, 5% OCV derates of the constraints"
say "Latency is from the clock pin to each sink, for the edge that triggers it, in ps."
say "Skew is the spread of the late latencies. The OCV window beside it is late less early, without common path credit."

# MACROS
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [get_full_name [sta::db_inst_to_sta $inst]] 1 }
}

# CORE_CLK AND THE MODEM CLOCKS
# core_clk is held to both limits over every sink, SRAM clock pins included. Each modem clock is held to
# the insertion limit.
foreach clock {core_clk laser_rxc laser_txc eb_rxc eb_txc} {
  if {![tree_built $clock]} { say "note: $clock drives its sinks with no tree, so its figures stand for unbuffered wires" }
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    lappend failures "$clock has no sinks"
    continue
  }
  set macro_sinks {}
  set early_min Inf
  set late_min Inf
  set late_max -Inf
  foreach pin $sinks {
    lassign [sink_latency $pin $clock] early late
    if {$early < $early_min} { set early_min $early }
    if {$late < $late_min} { set late_min $late; set first $pin }
    if {$late > $late_max} { set late_max $late; set last $pin }
    if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} { lappend macro_sinks [list [get_full_name $pin] $early $late] }
  }
  set skew [expr {$late_max - $late_min}]
  set window [expr {$late_max - $early_min}]
  say ""
  say [format "%-10s sinks %6d (macro pins %2d)  insertion %7.1f (limit %.0f)  earliest %7.1f  skew %7.1f%s  OCV window %7.1f" \
    $clock [llength $sinks] [llength $macro_sinks] $late_max $insertion_limit $late_min $skew \
    [expr {$clock eq "core_clk" ? " (limit [format %.0f $skew_limit])" : ""}] $window]
  say "           latest at [get_full_name $last]"
  say "           earliest at [get_full_name $first]"
  if {$late_max > $insertion_limit} { lappend failures [format "%s insertion %.1f ps" $clock $late_max] }
  if {$clock eq "core_clk" && $skew > $skew_limit} { lappend failures [format "%s skew %.1f ps" $clock $skew] }
  if {$clock eq "core_clk"} { set core_macro_sinks $macro_sinks }
}

# SRAM CLOCK PINS ON CORE_CLK
# Every macro has exactly one pin on core_clk.
say ""
say [format "%-60s %8s %8s" "SRAM clock pin on core_clk" early late]
foreach entry [lsort -index 2 -real $core_macro_sinks] {
  say [format "%-60s %8.1f %8.1f" {*}$entry]
}
if {[llength $core_macro_sinks] != [dict size $macros]} {
  lappend failures "[llength $core_macro_sinks] SRAM clock pins on core_clk for [dict size $macros] macros"
}

say ""
foreach failure $failures { say "failed: $failure" }
if {[llength $failures]} {
  say "FAIL"
  close $report
  exit 1
}
say "PASS"
close $report
