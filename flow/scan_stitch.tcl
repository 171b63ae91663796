# Each chain takes the scan flops of one clock and edge, as constraints/scan_chains.tcl lists them, in an
# order that follows their places.
source [file join $env(CONSTRAINTS_DIR) scan_chains.tcl]
set block [ord::get_db_block]

# Scan flops by clock and edge
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} { error "scan flop [$inst getName] has no clock port" }
  lassign $source clock inverted
  set rising [expr {($edge eq "H") != $inverted}]
  lappend flops([list $clock [expr {$rising ? "rise" : "fall"}]]) $inst
}
foreach group [array names flops] {
  if {$group ni $scan_chains} { error "no scan chain is planned for [llength $flops($group)] flops on $group" }
}

# Location order: each chain takes a vertical strip of the die with an equal share of its group's flops, and
# runs up the strip's west half and down its east half. Both ends of every chain then lie at the south edge,
# where the scan ports are. Chains that ended anywhere on the die missed their port budgets by up to 206 ps
# (run F3).
proc strips {insts count} {
  set keyed [lmap inst $insts { concat [$inst getLocation] [list $inst] }]
  set keyed [lsort -integer -index 0 $keyed]
  set size [expr {int(ceil([llength $keyed] / double($count)))}]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $keyed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lappend result [lmap entry [concat $up $down] { lindex $entry 2 }]
  }
  return $result
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_out"]
    $pin connect $net
  }
  return $net
}

# Chains
foreach group [lsort -unique $scan_chains] {
  set chains [lsearch -all -exact $scan_chains $group]
  foreach bit $chains chain [strips $flops($group) [llength $chains]] {
    if {![llength $chain]} { error "scan chain $bit on $group is empty" }

    set last [llength $chain]
    while {$last > 0 && [first_stage [lindex $chain $last-1] [lindex $group 0]]} { incr last -1 }
    if {$last == 0} { error "scan chain $bit holds only synchroniser stages" }
    set chain [concat [lreplace $chain $last-1 $last-1] [list [lindex $chain $last-1]]]

    set scan_in [[$block findBTerm "scan_in\[$bit\]"] getNet]
    connect_pin [[lindex $chain 0] findITerm SI] $scan_in
    for {set i 1} {$i < [llength $chain]} {incr i} {
      connect_pin [[lindex $chain $i] findITerm SI] [output_net [lindex $chain $i-1]]
    }

    # The port was tied low until now. Its old net and tie cell go.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    set drivers [$old getITerms]
    if {![llength [$old getBTerms]] && [llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }

    # The last flop's output also drives its logic, so the port gets a buffer of its own at its pin, kept
    # from repair as the other port buffers are (sign-off run S16 found two chains' ports on logic nets).
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $env(PORT_BUFFER)] "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_net_$bit"]
    [$buffer findITerm A] connect [output_net [lindex $chain end]]
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    # The flop that now drives the port must be no synchroniser's first stage
    set end [lindex $chain end]
    if {[first_stage $end [lindex $group 0]]} { error "scan chain $bit ends on synchroniser [$end getName]" }
    puts "scan chain $bit: [llength $chain] flops on $group, last [$end getName]"
  }
}
