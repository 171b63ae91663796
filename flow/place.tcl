source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

# SLVT is kept from the first round of setup repair and from the placer's own repairs, and given only to
# the paths that LVT and RVT leave short, within its 25% share of the cells.
set_dont_use [concat $env(DONT_USE_CELLS) $env(PLACE_DONT_USE)]

# PADDING
# The receive path's windows, queues and deframers need more wire than their cells leave room for. Their
# registers get free sites on each side, which spreads the logic between them too.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $env(PLACE_PAD_PATTERN) [$inst getName]]} { lappend padded [$inst getName] }
}
puts "padded registers: [llength $padded]"
set_placement_padding -instances $padded -left $env(PLACE_PAD_SITES) -right $env(PLACE_PAD_SITES)

# GLOBAL PLACEMENT
# Clocks are ideal until the tree is built. Cells swell where the global routes crowd.
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# PORT BUFFERS
# Every port but the clocks and the scan ports meets one buffer at its pin (scan_out gets its own when the
# chains are stitched). The transmit lanes and their
# forwarded clocks get the same cell, so that they stay matched by structure, and the receive lanes'
# buffers join their hold padding. Every port buffer is kept from repair. Sign-off found ports meeting
# logic at the pin where they had none: 97 switch data inputs and resets (run S4), sw_out_ready (run S12)
# and sw_in_valid (run S14). The buffers go in after global placement, since with them in the netlist the
# placer put the windows in the east strip.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in $env(CLOCK_PORTS) || ![regexp $env(PORT_BUFFER_PATTERN) $name] || [llength [$net getITerms]] == 0} continue
  insert_buffer -net [$net getName] -buffer_cell $env(PORT_BUFFER) -buffer_name port_buffer -net_name port_net
  if {[$bterm getIoType] eq "OUTPUT"} {
    set pins [list [[$bterm getNet] getFirstOutput]]
  } else {
    set pins [[$bterm getNet] getITerms]
  }
  if {[llength $pins] != 1 || [lindex $pins 0] eq "NULL" \
      || [[[[lindex $pins 0] getInst] getMaster] getName] ne $env(PORT_BUFFER)} {
    error "port $name has no buffer of its own"
  }
  [[lindex $pins 0] getInst] setDoNotTouch 1
  incr buffered
}
puts "port buffers: $buffered"

# TRANSMIT OUTPUT CELLS AT THEIR PINS
# A transmit lane and its forwarded clock are matched by structure: one output cell and one port buffer
# each. In layout N3 the global placement left some laser output cells and the forwarded clock's port
# buffer away from their pins: laser_tx_clk's buffer drove 27.7 fF where the pin's load is 10 fF, and the
# repairs put chains of up to four inverters behind 68 of the 133 laser output cells, so that lanes
# spread over 120 ps at the pins and missed output setup and hold (sign-off run S12). Each port buffer of
# the transmit ports now stands at its pin and its output cell (with its select inverter) beside it, all
# kept from repair with the wire between cell and buffer, so that no repair lengthens one lane against
# the others. Legalisation moves them to the nearest free sites.
set tx_moved 0
set tx_unchained 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp $env(TX_PORT_PATTERN) [$bterm getName]]} continue
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  # The timing-driven placement may already have put buffers or inverter pairs between the output cell and
  # the port buffer. They are taken out, so that the output cell drives the port buffer alone.
  set chain {}
  set inverters 0
  set lane_net [[$buffer findITerm A] getNet]
  set cell [[$lane_net getFirstOutput] getInst]
  while {![regexp {u_(out|clock_out)\.u_mux$} [$cell getName]]} {
    set master [[$cell getMaster] getName]
    if {[llength [$lane_net getITerms]] != 2 || ![regexp {^(BUF|INV)} $master]} {
      error "[$bterm getName]: [$cell getName] ($master) stands between the output cell and the port buffer"
    }
    if {[string match INV* $master]} { incr inverters }
    lappend chain $cell
    set lane_net [[$cell findITerm A] getNet]
    set cell [[$lane_net getFirstOutput] getInst]
  }
  if {$inverters % 2} { error "[$bterm getName]: an odd number of inverters behind the output cell" }
  if {[llength $chain]} {
    set input [$buffer findITerm A]
    $buffer setDoNotTouch 0
    $input disconnect
    foreach link $chain {
      set out [[$link findITerm Y] getNet]
      odb::dbInst_destroy $link
      odb::dbNet_destroy $out
    }
    $input connect $lane_net
    $buffer setDoNotTouch 1
    incr tx_unchained [llength $chain]
  }
  set core [$block getCoreArea]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set x_buffer [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set x_cell [expr {$x_buffer - [[$cell getMaster] getWidth]}]
  if {[$pin_box xMin] < [$core xMin] + 1000} {
    set x_buffer [$core xMin]
    set x_cell [expr {$x_buffer + [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x_buffer $y
  $cell setLocation $x_cell $y
  $cell setDoNotTouch 1
  # The output cell's select inverter, where it has one, stands beside it too
  set inverter [$block findInst [regsub {u_mux$} [$cell getName] u_inv]]
  if {$inverter ne "NULL"} {
    $inverter setLocation [expr {$x_cell - [[$inverter getMaster] getWidth]}] $y
    $inverter setDoNotTouch 1
  }
  $lane_net setDoNotTouch 1
  incr tx_moved
}
puts "transmit output cells at their pins: $tx_moved, with $tx_unchained buffers and inverters taken from between cell and port buffer"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# ELECTRICAL REPAIR
# scan_en is held by case analysis in both modes, so it is buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# Sizes, buffers and LVT swaps against placement parasitics. Hold waits for the clock tree.
repair_timing -setup
# Paths that LVT and RVT cells leave short get SLVT twins of their logic cells in a second round, which
# changes only the threshold of cells on those paths. The barred cells are barred again after the release,
# since it frees their SLVT flavours too: flops, clock gates and the weakest cells stay out.
if {$env(PLACE_SLVT_REPAIR)} {
  unset_dont_use $env(PLACE_DONT_USE)
  set_dont_use $env(DONT_USE_CELLS)
  repair_timing -setup -sequence vt_swap
}

# SCAN ENABLE TREE
# The placer's timing repair buffers scan_en into a chain of up to 19 levels, and sign-off found scan enables
# among the pins over the slew limit (run S8). That chain is taken out. The SE pins are then split in halves
# across their longer extent until no group holds more than the level's fanout, each group gets a buffer at
# its centre, and the buffers of one level are grouped the same way for the next, up to a single root.
# The tree goes in after setup repair and its buffers are kept from later repair: built before it, the tree
# lost two thirds of its upper levels to the repair, and the core clock placed at -44.8 ps against -21.5 ps.
set scan_enable [$block findNet scan_en]
set enable_pins {}
set chain_cells {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
  lassign [lindex $nets end] net inverted
  set nets [lreplace $nets end end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {$inverted} { error "SE of [$cell getName] is behind an odd number of inverters" }
      lappend enable_pins $iterm
    } elseif {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      lappend chain_cells $cell
      lappend nets [list [[$cell findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} {
      lappend chain_cells $cell
      lappend nets [list [[$cell findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      error "scan_en reaches [$cell getName]/[[$iterm getMTerm] getName], which is no SE pin"
    }
  }
}
foreach iterm $enable_pins {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach cell $chain_cells {
  set net [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

proc halves {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [halves [lrange $points 0 $half-1] $size] [halves [lrange $points $half end] $size]]
}

set dbu [$block getDbUnitsPerMicron]
set cells $env(SCAN_ENABLE_BUFFERS)
set fanouts $env(SCAN_ENABLE_FANOUT)
set tree_buffers {}
set level 0
while {[llength $enable_pins] > 1} {
  set points [lmap iterm $enable_pins {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
  }]
  set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
  set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
  set inputs {}
  foreach group [halves $points $fanout] {
    set scale [expr {double([llength $group] * $dbu)}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / $scale}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / $scale}]
    set pins [lmap point $group {
      set iterm [lindex $point 2]
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name scan_enable_buffer -net_name scan_enable_net
    set buffer [[[[lindex $group 0 2] getNet] getFirstOutput] getInst]
    lappend tree_buffers $buffer
    lappend inputs [$buffer findITerm A]
  }
  puts "scan enable level $level: [llength $inputs] $cell for [llength $enable_pins] pins"
  set enable_pins $inputs
  incr level
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# LEGALISATION
detailed_placement
check_placement

# New buffers take their supplies
global_connect

write_db $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def
write_verilog [file rootname $env(STAGE_OUTPUT)].v
