read_db $env(CHECK_DB)
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set failures 0

# OUTLINE
# The die is a 1.6 to 1 rectangle with its long edges east and west. Height over width may miss 1.6 by the
# 1% that the site and track grid take.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$die_height / $die_width}]
set target 1.6
puts [format "die %.3f x %.3f um, height over width %.4f (target %s, long edges %s)" $die_width $die_height $aspect \
  $target [expr {$die_height > $die_width ? "east and west" : "north and south"}]]
puts [format "core %.3f x %.3f um, height over width %.4f" $core_width $core_height [expr {$core_height / $core_width}]]
if {abs($aspect / $target - 1) > 0.01 || $die_height <= $die_width} {
  puts "failed: outline"
  incr failures
}

# UTILIZATION
# Standard cells, well taps and macros over the core area. Fill and decap cells are left out.
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
set limit 63.0
puts [format "core %.0f um2: standard cells %.0f, taps %.0f, macros %.0f um2" $core_area $cells $taps $macros]
puts [format "utilization %.2f%% (limit %.0f%%)" $utilization $limit]
if {$utilization > $limit} {
  puts "failed: utilization"
  incr failures
}

if {$failures} {
  puts "FAIL"
  exit 1
}
puts "PASS"
