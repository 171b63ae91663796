source [file join [file dirname [info script]] setup.tcl]
source [file join $env(CONSTRAINTS_DIR) scan_chains.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set failures 0
proc result {name ok detail} {
  global failures
  puts [format "check %-12s %s  %s" $name [expr {$ok ? "ok  " : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# OUTLINE AND UTILIZATION
# The core is 1.6 times as tall as wide, and holds cells, taps and macros at the planned utilization with
# the growth that placement repair allows. The placed netlist has no clock tree and no hold buffers yet,
# which took run A3 from 60.6% at placement to 62.3% routed, so placement may lie up to 3 points below.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
result outline [expr {abs($aspect - $env(CORE_ASPECT)) < 0.01}] \
  [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $aspect]
result utilization [expr {$utilization >= $env(CORE_UTILIZATION) - 3 && $utilization <= $env(CORE_UTILIZATION) + 6}] \
  [format "%.1f%% of the core, planned %s%%" $utilization $env(CORE_UTILIZATION)]

# MACROS
# Every macro lies inside the core and faces its pins (west edge at R0, east edge at MY) into at least one
# strip width of free space, never into another macro or the core edge.
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set bad {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} { lappend bad "[$inst getName] turned $orient"; continue }
  if {$x0 < $core_left || $x1 > $core_right || $y0 < $core_bottom || $y1 > $core_top} {
    lappend bad "[$inst getName] outside the core"
    continue
  }
  if {$orient in {R0 MX}} {
    set front [list [expr {$x0 - $env(STRIP_MIN)}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $env(STRIP_MIN)}] $y1]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < $core_left - 1e-3 || $fx1 > $core_right + 1e-3} { lappend bad "[$inst getName] faces the core edge" }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$ox0 < $fx1 - 1e-3 && $ox1 > $fx0 + 1e-3 && $oy0 < $fy1 - 1e-3 && $oy1 > $fy0 + 1e-3} {
      lappend bad "[$inst getName] faces [$other getName]"
    }
  }
}
result macros [expr {![llength $bad]}] "[llength $macros] macros [join [lrange $bad 0 4] {; }]"

# KEEP-OUTS
# Each macro's pin edge has a soft placement blockage in front of it.
set bad {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set edge [expr {[$inst getOrient] in {R0 MX} ? $x0 : $x1}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box yMin]] <= $y0 + 1e-3 && [um [$box yMax]] >= $y1 - 1e-3 && [$blockage isSoft]
        && abs(([um [$box xMin]] + [um [$box xMax]]) / 2 - $edge) < $env(PIN_KEEPOUT) + 1} {
      set found 1
    }
  }
  if {!$found} { lappend bad [$inst getName] }
}
result keepouts [expr {![llength $bad]}] "macros without a pin keep-out: [llength $bad] [lrange $bad 0 4]"

# ROWS
# Every strip of rows is wide enough to hold taps.
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] - [um [$box xMin]] < $env(STRIP_MIN) - 1e-3} { incr short }
}
result rows [expr {$short == 0}] "$short rows under $env(STRIP_MIN) um"

# PIN SIDES AND ORDER
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  lindex [lsort -integer -stride 2 -index 1 $distance] 0
}
proc along {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [edge_of $bterm]
  um [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
}
set sides {
  west {sw_* core_clk rst_core_n}
  south {fade_* h* scan_*}
  east {laser_* eb_* rst_laser_* rst_eb_*}
}
set bad {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [edge_of $bterm]
  set planned ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set planned $edge } }
  }
  if {$side ne $planned} { lappend bad "$name on $side" }
}
result pin_sides [expr {![llength $bad]}] "[llength $bad] misplaced [lrange $bad 0 4]"

# East groups from north to south, each clock within the middle tenth of its group.
proc group_span {pattern} {
  set places [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [along $bterm] : [continue]}
  }]
  list [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]
}
set bad {}
set previous_low Inf
foreach {lanes clock} {eb_rx_* eb_rxc laser_rx_* laser_rxc laser_tx_* laser_tx_clk eb_tx_* eb_tx_clk} {
  lassign [group_span $lanes] low high
  if {$high >= $previous_low} { lappend bad "$lanes out of order" }
  set previous_low $low
  set centre [along [$block findBTerm $clock]]
  if {abs($centre - ($low + $high) / 2) > 0.05 * ($high - $low)} { lappend bad "$clock off centre" }
}
foreach {pattern low_half} {sw_in_* 1 sw_out_* 0} {
  lassign [group_span $pattern] low high
  set middle [expr {($core_bottom + $core_top) / 2}]
  if {$low_half ? $high > $middle : $low < $middle} { lappend bad "$pattern in the wrong half" }
}
set middle [expr {($core_bottom + $core_top) / 2}]
if {abs([along [$block findBTerm core_clk]] - $middle) > 5} { lappend bad "core_clk off the middle" }
result pin_order [expr {![llength $bad]}] [join $bad {; }]

# ROUTING LAYERS
# Signals and pins stay on M1 to M7; only the supplies use M8 and M9.
proc layer_number {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }
set bad {}
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {[layer_number [lindex [split $env($setting) -] 1]] > [layer_number M7]} { lappend bad "$setting $env($setting)" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number M7] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend bad "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { lappend bad "special wire on [$net getName]" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [layer_number M7]} { lappend bad "wire of [$net getName]" }
    }
  }
}
set mesh {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set mesh [[$box getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M1 M2 M5 M6 M8 M9} {
  if {![dict exists $mesh $layer]} { lappend bad "no supply straps on $layer" }
}
result layers [expr {![llength $bad]}] "[llength $bad] faults [lrange $bad 0 4]"

# SUPPLIES
# Every supply pin of every instance is on its supply net.
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend bad "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
result supplies [expr {![llength $bad]}] "[llength $bad] unconnected [lrange $bad 0 4]"

# SCAN CHAINS
# Each chain runs from its scan_in bit through scan flops of the clock and edge that the table gives to
# its scan_out bit, every scan flop is on one chain, and no chain ends on a synchroniser's first stage.
# Timing repair may put buffers or inverter pairs into a chain, so both are followed. A chain that starts
# at its port through an input buffer ends at that port.
proc driver_inst {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} { return $cell }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
set on_chain 0
set bad {}
for {set bit 0} {$bit < [llength $scan_chains]} {incr bit} {
  lassign [lindex $scan_chains $bit] clock edge
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set flop [driver_inst $net]
  set length 0
  set last 1
  set started 0
  while {$flop ne "" && [string match SDF* [[$flop getMaster] getName]]} {
    lassign [clock_source [$flop findITerm CLK]] source inverted
    set rising [expr {[string match SDFH* [[$flop getMaster] getName]] != $inverted}]
    if {$source ne $clock || $rising != ($edge eq "rise")} { lappend bad "scan_out\[$bit\]: [$flop getName] on $source" }
    if {$last && [first_stage $flop $clock]} { lappend bad "scan_out\[$bit\] ends on synchroniser [$flop getName]" }
    set last 0
    incr length
    set flop [driver_inst [[$flop findITerm SI] getNet]]
    if {[lindex $flop 0] eq "port"} {
      if {[lindex $flop 1] ne "scan_in\[$bit\]"} { lappend bad "chain $bit starts at [lindex $flop 1]" }
      set started 1
      break
    }
    if {$length > 100000} { lappend bad "chain $bit loops"; break }
  }
  if {$length == 0} { lappend bad "scan_out\[$bit\] is not driven by a scan flop" }
  if {$length && !$started} { lappend bad "chain $bit breaks after $length flops" }
  incr on_chain $length
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} { incr scan_flops }
  if {[regexp {^DFF[HL]Q} $name]} { incr plain_flops }
}
if {$on_chain != $scan_flops} { lappend bad "$on_chain flops on chains of $scan_flops" }
if {$plain_flops} { lappend bad "$plain_flops flops without scan" }
result chains [expr {![llength $bad]}] "[llength $scan_chains] chains, $on_chain flops [lrange $bad 0 4]"

# RECEIVE WINDOWS
# The reorder windows' registers lie in the south band, their median at most one bank height above the
# store's lowest edge. Placed along the east strip instead, they leave more nets than it has vertical tracks.
set store_bottom {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $env(STORE_MACRO)} continue
  lassign [box_of $inst] x0 y0 x1 y1
  lappend store_bottom $y0
  set bank_height [expr {$y1 - $y0}]
}
set heights {}
foreach inst [$block getInsts] {
  if {[regexp $env(WINDOW_PATTERN) [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend heights [um [[$inst getBBox] yMin]]
  }
}
if {[llength $heights] && [llength $store_bottom]} {
  set median [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
  set band_top [expr {[tcl::mathfunc::min {*}$store_bottom] + $bank_height}]
  result windows [expr {$median <= $band_top}] \
    [format "median height %.1f um of %d registers, band up to %.1f um" $median [llength $heights] $band_top]
} else {
  result windows 0 "no window registers or no store banks found"
}

if {$failures} {
  puts "FAIL: $failures checks"
  exit 1
}
puts "PASS"
