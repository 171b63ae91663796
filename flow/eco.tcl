set env(STAGE_CORNERS) $env(TREE_CORNERS)
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use [concat $env(DONT_USE_CELLS) $env(PLACE_DONT_USE)]
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
source [file join [file dirname [info script]] lane_windows.tcl]
set_propagated_clock [all_clocks]
source $env(RC_SCRIPT)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set reports [file join [file dirname $env(STAGE_OUTPUT)] reports]
file mkdir $reports

# NETS WITH MARKERS
# The route leaves a few hundred markers where its last rounds stalled. In each round the signal nets that
# the check names lose their wires and are routed again around the wires that stand, until the count stops
# falling. If markers are then left, one last round also clears every signal net of the cells within
# ECO_WIDEN um of each marker on a signal net, so that the neighbours' wires can move too. Markers that
# name only a supply net and a macro are the macro's own pin edges, and are left out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc marker_report {path} {
  set nets {}
  set boxes {}
  set signal 0
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set signal 0
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set name [string map {\\ {}} $name]
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
          set signal 1
        }
      }
    } elseif {$signal && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $report
  return [list [dict keys $nets] $boxes]
}

# Signal nets of the cells that lie within the distance of any of the boxes (um)
proc nets_near {boxes distance} {
  global block units
  set grown [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {round(($x0 - $distance) * $units)}] [expr {round(($y0 - $distance) * $units)}] \
      [expr {round(($x1 + $distance) * $units)}] [expr {round(($y1 + $distance) * $units)}]
  }]
  set nets {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set cx0 [$cell xMin]; set cy0 [$cell yMin]; set cx1 [$cell xMax]; set cy1 [$cell yMax]
    foreach box $grown {
      lassign $box x0 y0 x1 y1
      if {$cx1 < $x0 || $cx0 > $x1 || $cy1 < $y0 || $cy0 > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
      }
      break
    }
  }
  return [dict keys $nets]
}

proc clear_wires {names} {
  global block
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

set markers -1
set widened 0
for {set round 1} {$round <= $env(ECO_ROUNDS) + 1} {incr round} {
  detailed_route -check_only -output_drc $reports/eco_markers.rpt
  lassign [marker_report $reports/eco_markers.rpt] nets boxes
  if {$round > $env(ECO_ROUNDS)} {
    if {![llength $boxes]} break
    set nets [lsort -unique [concat $nets [nets_near $boxes $env(ECO_WIDEN)]]]
    set widened 1
  }
  set cleared [clear_wires $nets]
  if {$cleared == 0} break

  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $env(ROUTE_ITERATIONS) \
    -droute_time_limit $env(ROUTE_TIME_LIMIT)
  set before $markers
  set markers [finish_route]
  puts "eco round $round[expr {$widened ? " (widened)" : ""}]: wires of $cleared nets cleared, $markers markers left"
  if {$markers == 0 || $widened} break
  if {$before >= 0 && $markers >= $before} { set round $env(ECO_ROUNDS) }
}
if {$markers < 0} { set markers [finish_route] }
puts "router violations left: $markers"

write_db $env(STAGE_OUTPUT)
