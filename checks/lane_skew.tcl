source [file join [file dirname [info script]] clock_tree_setup.tcl]
set corner $env(CHECK_CORNER)
set failures {}
set misses {}
set report [open $env(CHECK_REPORT) w]
proc record {line} {
  global report
  puts $report $line
}
proc say {line} {
  puts $line
  record $line
}
proc ps {seconds} { expr {$seconds * 1e12} }

say "Lane skew of bnd at $corner, times in ps"
say "Database $env(CHECK_DB), parasitics $parasitics, 5% OCV derates of the constraints"
foreach clock {laser_rxc laser_txc eb_rxc eb_txc} {
  if {![tree_built $clock]} { say "note: $clock drives its sinks with no tree, so these figures stand for unbuffered wires" }
}

# RECEIVE LANES
# A lane's delay runs from its pin to the D pin of its capture flop, and the clock's from its pin to that
# flop's clock pin. Skew is the larger of late lane against early clock and late clock against early lane.
proc receive_lanes {title lanes clock limit} {
  global failures misses
  record ""
  record $title
  record [format "%-18s %-4s %8s %8s %8s %8s %7s %6s  %s" lane edge "lane min" "lane max" "clk min" "clk max" skew limit "capture flop"]
  set worst {-Inf none}
  foreach {lane edges} $lanes {
    set captures [dict create]
    foreach delay {max min} {
      foreach end [find_timing_paths -from [get_ports $lane] -path_delay $delay -group_path_count 64 -endpoint_path_count 8] {
        set edge [[$end target_clk_edge] transition]
        set clock_name [get_full_name [[$end target_clk_edge] clock]]
        set flop [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
        if {$clock_name ne $clock} {
          lappend failures "$lane reaches $flop on $clock_name"
          continue
        }
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set clock_delay [ps [$end target_clk_delay]]
        set key [list $edge $flop]
        if {![dict exists $captures $key]} { dict set captures $key [list Inf -Inf Inf -Inf] }
        lassign [dict get $captures $key] data_min data_max clock_min clock_max
        if {$delay eq "max"} {
          set data_max [expr {max($data_max, $data)}]
          set clock_min [expr {min($clock_min, $clock_delay)}]
        } else {
          set data_min [expr {min($data_min, $data)}]
          set clock_max [expr {max($clock_max, $clock_delay)}]
        }
        dict set captures $key [list $data_min $data_max $clock_min $clock_max]
      }
    }
    set seen [lsort [lmap key [dict keys $captures] { lindex $key 0 }]]
    if {$seen ne [lsort $edges]} {
      lappend failures "$lane has capture edges {$seen}, expected {$edges}"
    }
    foreach key [lsort -index 0 [dict keys $captures]] {
      lassign $key edge flop
      set figures [dict get $captures $key]
      lassign $figures data_min data_max clock_min clock_max
      if {$data_max == -Inf || $data_min == Inf} {
        lappend failures "$lane to $flop lacks a setup or hold path"
        continue
      }
      set skew [expr {max($data_max - $clock_min, $clock_max - $data_min)}]
      if {$skew > [lindex $worst 0]} { set worst [list $skew "$lane $edge"] }
      set mark [expr {$skew > $limit ? "FAIL" : ""}]
      record [format "%-18s %-4s %8.1f %8.1f %8.1f %8.1f %7.1f %6.0f  %s %s" $lane [expr {$edge eq "^" ? "rise" : "fall"}] \
        $data_min $data_max $clock_min $clock_max $skew $limit $flop $mark]
      if {$skew > $limit} { lappend misses [list $skew [format "%s %s skew %.1f ps, limit %.0f" $lane $edge $skew $limit]] }
    }
  }
  return $worst
}

# TRANSMIT LANES
# A lane's clock-to-pin time runs from an edge of the modem clock at its pin to the lane pin, over every
# arc into the output cell (the select too). The forwarded clock's runs from the same edge to its own pin.
# Both come from the timer's checks of the lane against the forwarded clock, so the common part of the
# two clock paths is credited (CRPR). Skew is the larger of late lane against early clock and late clock
# against early lane.
proc transmit_lanes {title lanes forwarded edges limit} {
  global failures misses
  set fall_time [ps [lindex [sta::Clock_waveform [get_clocks $forwarded]] 1]]
  record ""
  record $title
  record [format "%-18s %-4s %8s %8s %8s %8s %6s %7s %6s" lane edge "lane min" "lane max" "clk min" "clk max" crpr skew limit]
  set worst {-Inf none}
  foreach lane $lanes {
    set figures [dict create]
    foreach end [find_timing_paths -to [get_ports $lane] -path_delay min_max -group_path_count 64 -endpoint_path_count 32] {
      if {[get_full_name [[$end target_clk_edge] clock]] ne $forwarded} {
        lappend failures "$lane is timed against [get_full_name [[$end target_clk_edge] clock]]"
        continue
      }
      set edge [[$end target_clk_edge] transition]
      set edge_time [expr {$edge eq "^" ? 0.0 : $fall_time}]
      set lane_time [expr {[get_property $end arrival] - $edge_time}]
      set clock_time [expr {[ps [$end target_clk_arrival]] - $edge_time}]
      set crpr [ps [$end crpr]]
      if {![dict exists $figures $edge]} { dict set figures $edge [list Inf -Inf Inf -Inf 0.0 -Inf -Inf] }
      lassign [dict get $figures $edge] lane_min lane_max clock_min clock_max credit late early
      if {[$end min_max] eq "max"} {
        set lane_max [expr {max($lane_max, $lane_time)}]
        set clock_min [expr {min($clock_min, $clock_time)}]
        set late [expr {max($late, $lane_time - $clock_time - $crpr)}]
      } else {
        set lane_min [expr {min($lane_min, $lane_time)}]
        set clock_max [expr {max($clock_max, $clock_time)}]
        set early [expr {max($early, $clock_time + $crpr - $lane_time)}]
      }
      set credit [expr {max($credit, abs($crpr))}]
      dict set figures $edge [list $lane_min $lane_max $clock_min $clock_max $credit $late $early]
    }
    foreach edge $edges {
      if {![dict exists $figures $edge]} {
        lappend failures "$lane has no check against the $edge edge of $forwarded"
        continue
      }
      lassign [dict get $figures $edge] lane_min lane_max clock_min clock_max credit late early
      if {$late == -Inf || $early == -Inf} {
        lappend failures "$lane lacks a setup or hold check against the $edge edge of $forwarded"
        continue
      }
      set skew [expr {max($late, $early)}]
      if {$skew > [lindex $worst 0]} { set worst [list $skew "$lane $edge"] }
      set mark [expr {$skew > $limit ? "FAIL" : ""}]
      record [format "%-18s %-4s %8.1f %8.1f %8.1f %8.1f %6.1f %7.1f %6.0f  %s" $lane [expr {$edge eq "^" ? "rise" : "fall"}] \
        $lane_min $lane_max $clock_min $clock_max $credit $skew $limit $mark]
      if {$skew > $limit} { lappend misses [list $skew [format "%s %s skew %.1f ps, limit %.0f" $lane $edge $skew $limit]] }
    }
  }
  return $worst
}

proc lanes {prefix width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "${prefix}_data\[$bit\]" }
  for {set bit 0} {$bit < 4} {incr bit} { lappend names "${prefix}_ctl\[$bit\]" }
  return $names
}

# PORTS
# Capture edges of each receive lane. Valid, group start and toggle are taken from the high phase only,
# so ctl[0], ctl[1] and ctl[3] have no falling-edge flop.
set laser_rx_lanes {}
foreach lane [lanes laser_rx 128] {
  lappend laser_rx_lanes $lane [expr {$lane in {laser_rx_ctl[0] laser_rx_ctl[1] laser_rx_ctl[3]} ? "^" : "^ v"}]
}
set eb_rx_lanes [concat {*}[lmap lane [lanes eb_rx 64] { list $lane "^" }]]
set worst(laser_rx) [receive_lanes "Laser receive: pin to capture flop against laser_rxc, both edges (ctl 0, 1, 3 rising only)" \
  $laser_rx_lanes laser_rxc 50.0]
set worst(eb_rx) [receive_lanes "E-band receive: pin to capture flop against eb_rxc, rising edge" $eb_rx_lanes eb_rxc 80.0]
set worst(laser_tx) [transmit_lanes "Laser transmit: laser_txc to the lane pin against laser_txc to laser_tx_clk, both edges" \
  [lanes laser_tx 128] laser_tx_clk {^ v} 90.0]
set worst(eb_tx) [transmit_lanes "E-band transmit: eb_txc to the lane pin against eb_txc to eb_tx_clk, rising edge" \
  [lanes eb_tx 64] eb_tx_clk {^} 150.0]

say ""
say "Worst skew per port at $corner:"
foreach {port limit} {laser_rx 50 eb_rx 80 laser_tx 90 eb_tx 150} {
  say [format "  %-9s %7.1f ps (limit %d), lane %s" $port [lindex $worst($port) 0] $limit [lindex $worst($port) 1]]
}
# Lanes that were not found come first, then the largest misses.
foreach failure [lrange $failures 0 9] { say "failed: $failure" }
foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 9] { say "failed: [lindex $miss 1]" }
if {[llength $failures] || [llength $misses]} {
  say "FAIL: [llength $misses] lane edges out of limit, [llength $failures] other faults"
  close $report
  exit 1
}
say "PASS"
close $report
