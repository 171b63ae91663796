# RECEIVE LANE BUFFERS
# Hold repair pads the receive lanes with RVT buffers, which slow down at SS by more than the SLVT buffers of
# the capture clocks: the laser lanes matched their clock within 33 ps at FF and trailed it by up to 160 ps
# at SS (run F3). The buffers and inverters between each receive pin and its capture flops, the port buffer
# included, take their SLVT twins, and hold repair pads again what that gave away. The last round only
# swaps, so that no lane ends on RVT padding. The lane windows of the layout are narrower than the pins',
# so a lane that is left short of them by the last swap still meets the pins' hold window.
set lane_block [ord::get_db_block]
set lane_rounds 3
for {set round 1} {$round <= $lane_rounds} {incr round} {
  set swapped 0
  foreach bterm [$lane_block getBTerms] {
    if {![regexp {^(laser|eb)_rx_(data|ctl)} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^((?:BUF|INV)x[0-9a-z]+_ASAP7_75t_)([LR]|SL)$} $master -> stem vt]} continue
        if {$vt ne "SL"} {
          set twin [[ord::get_db] findMaster ${stem}SL]
          if {$twin eq "NULL"} { error "no SLVT twin of $master" }
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster $twin
          $inst setDoNotTouch $kept
          incr swapped
        }
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "receive lanes, round $round: $swapped buffers and inverters to SLVT"
  if {$swapped == 0 || $round == $lane_rounds} break
  repair_timing -hold -hold_margin $env(HOLD_MARGIN)
}
