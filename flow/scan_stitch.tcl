# Each chain takes the scan flops of one clock and edge, as constraints/scan_chains.tcl lists them, in an
# order that follows their places.
source [file join $env(CONSTRAINTS_DIR) scan_chains.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Location order: vertical bands of the die, walked up and down in turn.
set band [expr {round(20.0 * $dbu)}]
proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] { lindex $entry 3 }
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
  set chain_index 0
  set chains [lsearch -all -exact $scan_chains $group]
  set ordered [serpentine $flops($group)]
  set count [llength $chains]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  foreach bit $chains {
    set chain [lrange $ordered [expr {$chain_index * $size}] [expr {($chain_index + 1) * $size - 1}]]
    incr chain_index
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
    $port connect [output_net [lindex $chain end]]
    puts "scan chain $bit: [llength $chain] flops on $group"
  }
}
