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

# GLOBAL ROUTE
# Overflow left here moves into the detailed route as violations. The route goes on, so that the layout
# reaches sign-off, and the router's count is held to the pending list.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -allow_congestion

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $env(MAX_WIRE_LENGTH)
repair_timing -setup
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
source [file join [file dirname [info script]] lane_vt.tcl]
detailed_placement
global_route -end_incremental
check_placement
global_connect

# DETAILED ROUTE
# The route is bounded in time, so that a layout that does not close still reaches sign-off with its count.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $env(ROUTE_ITERATIONS) \
  -droute_time_limit $env(ROUTE_TIME_LIMIT)
set markers [finish_route]
puts "router violations left: $markers"

write_db $env(STAGE_OUTPUT)
