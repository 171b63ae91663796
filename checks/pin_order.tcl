read_db $env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  global units
  format %.3f [expr {$value / double($units)}]
}

# EAST EDGE
# A pin is on the east edge when the die's east side is the nearest to its centre. Every signal pin has
# exactly one shape.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $shapes] != 1} { error "[$bterm getName] has [llength $shapes] pin shapes" }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
  if {[lindex $distances 1] != [tcl::mathfunc::min {*}$distances]} continue
  lappend pins [list $y [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {![llength $pins]} { error "no pins on the east edge" }

# HAND-OFF FILE
set file [open $env(EAST_PINS) w]
puts $file "# East-edge pins of bnd, north to south. Generated from the layout database by checks/pin_order.tcl"
puts $file "# (make east-pins). Do not edit. Coordinates are in um from the lower left corner of the die, and each row"
puts $file "# gives the pin's rectangle."
puts $file "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $file [format "# %-5s %-20s %-9s %-5s %10s %10s %10s %10s" order pin direction layer x_low y_low x_high y_high]
set order 0
foreach pin [lsort -integer -decreasing -index 0 $pins] {
  lassign $pin y name direction layer x0 y0 x1 y1
  puts $file [format "  %-5d %-20s %-9s %-5s %10s %10s %10s %10s" [incr order] $name $direction $layer $x0 $y0 $x1 $y1]
}
close $file
puts "east edge pins: $order, written to $env(EAST_PINS)"
puts "PASS"
