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
# falling.
set block [ord::get_db_block]
set markers -1
for {set round 1} {$round <= $env(ECO_ROUNDS)} {incr round} {
  detailed_route -check_only -output_drc $reports/eco_markers.rpt
  set nets {}
  set report [open $reports/eco_markers.rpt]
  while {[gets $report line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets [string map {\\ {}} $name] 1
    }
  }
  close $report
  set cleared 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {$cleared == 0} break

  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $env(ROUTE_ITERATIONS) \
    -droute_time_limit $env(ROUTE_TIME_LIMIT)
  set before $markers
  set markers [finish_route]
  puts "eco round $round: wires of $cleared nets cleared, $markers markers left"
  if {$markers == 0 || ($before >= 0 && $markers >= $before)} break
}
if {$markers < 0} { set markers [finish_route] }
puts "router violations left: $markers"

write_db $env(STAGE_OUTPUT)
