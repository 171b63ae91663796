source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# MEASURED AREA
# Scan flops replace the plain ones after the floorplan, so their extra area is counted in now.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + ([um [$twin getWidth]] - [um [$master getWidth]]) * [um [$master getHeight]]}]
  }
}

# OUTLINE
# The core holds cells and macros at the planned utilization, 1.6 times as tall as it is wide.
set site_width 0.054
set row_height 0.27
# The outline is fixed once it is handed to integration: CORE_WIDTH and CORE_HEIGHT hold it, and the floorplan
# check holds the utilization that the netlist then reaches. Left empty, both follow from the netlist's area.
if {$env(CORE_WIDTH) ne "" && $env(CORE_HEIGHT) ne ""} {
  set core_width [expr {$site_width * round($env(CORE_WIDTH) / $site_width)}]
  set core_height [expr {$row_height * round($env(CORE_HEIGHT) / $row_height)}]
} else {
  set core_area [expr {($cell_area + $macro_area) / ($env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {$site_width * round(sqrt($core_area / $env(CORE_ASPECT)) / $site_width)}]
  set core_height [expr {$row_height * round($core_width * $env(CORE_ASPECT) / $row_height)}]
}
set margin $env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(TRACKS_SCRIPT)

# MACRO GROUPS
# Macros are told apart by their master, and the modem FIFOs by the clock port that drives each side.
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }
}

foreach inst $macros {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram7_256x256 { lappend banks $inst }
    fakeram7_256x34 { lappend descriptors $inst }
    fakeram7_256x32 { lappend links $inst }
    fakeregfile_128x64 {
      set write_clock [lindex [clock_source [$inst findITerm wclk]] 0]
      set read_clock [lindex [clock_source [$inst findITerm rclk]] 0]
      set side [expr {$write_clock eq "core_clk" ? $read_clock : $write_clock}]
      lappend fifos($side) $inst
    }
    default { error "no place is planned for macro [$inst getName] ($master)" }
  }
}

# Each read channel of the store owns eight banks, which share one pin channel. The banks are grouped by the
# channel instance above them.
foreach inst $banks {
  lappend store_channel([regsub {g_bank.*$} [$inst getName] ""]) $inst
}
if {[array size store_channel] != 2} { error "expected the banks of two store channels, found [array names store_channel]" }
set banks {}
foreach channel [lsort -dictionary [array names store_channel]] {
  lappend banks {*}[by_name $store_channel($channel)]
}
set descriptors [by_name $descriptors]
set links [by_name $links]
set fifo_column {}
foreach side {eb_rxc laser_rxc laser_txc eb_txc} {
  if {![info exists fifos($side)]} { error "no modem FIFO found on $side" }
  lappend fifo_column {*}[by_name $fifos($side)]
}
foreach {name list count} [list banks $banks 16 links $links 4 fifos $fifo_column 10] {
  if {[llength $list] != $count} { error "expected $count $name, found [llength $list]" }
}
if {[llength $descriptors] < 2 || [llength $descriptors] % 2} {
  error "expected two descriptor macros a context, found [llength $descriptors]"
}

# MACRO PLACEMENT
# Every macro has its pins on its west edge (R0). MY turns them to the east.
set bank_width 33.25
set bank_height 84.0
set descriptor_width 8.93
set descriptor_height 42.0
set link_width 8.36
set link_height 42.0
set fifo_width 8.36
set fifo_height 33.6
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
# The placer puts a macro's origin on the 48 nm track grid of M4, where its pins lie. Rounding down first
# keeps a macro that is flush with the north edge inside the core.
proc place {inst x y orientation} {
  global core_left core_right core_bottom core_top
  set track 0.048
  set y [expr {$track * floor($y / $track + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[um [$box xMin]] < $core_left || [um [$box xMax]] > $core_right || [um [$box yMin]] < $core_bottom
      || [um [$box yMax]] > $core_top} {
    error "macro [$inst getName] does not fit inside the core at $x $y"
  }
}

# Packet store: four columns of four banks along the north edge. Columns A and C face east and B and D
# west, so that A and B share one pin channel and C and D the other, each holding the eight banks of one
# read channel. B and C abut back to back.
set column_x(A) [expr {$core_left + $env(RELEASE_STRIP)}]
set column_x(B) [expr {$column_x(A) + $bank_width + $env(STORE_CHANNEL)}]
set column_x(C) [expr {$column_x(B) + $bank_width}]
set column_x(D) [expr {$column_x(C) + $bank_width + $env(STORE_CHANNEL)}]
# The bottom edge sits on a row boundary that is also on the M4 track grid (every 2.16 um), which leaves
# at most 2.16 um of long rows above the store.
set row_grid 2.16
# Stacked macros stand one M4 track apart. The first and last pins lie 48 nm inside a macro's edge, and a wire
# there needs 72 nm to the next macro's obstruction, which is wide metal (19 markers in run F10).
set stack_gap $env(MACRO_STACK_GAP)
set store_bottom [expr {$row_grid * floor(($core_top - 4 * $bank_height - 3 * $stack_gap) / $row_grid + 1e-6)}]
set index 0
foreach column {A B C D} orientation {MY R0 MY R0} {
  for {set row 0} {$row < 4} {incr row} {
    set y [expr {$store_bottom + (3 - $row) * ($bank_height + $stack_gap)}]
    place [lindex $banks $index] $column_x($column) $y $orientation
    incr index
  }
}

# Descriptors: one column against the store's east edge, pins east to the arrival logic, centred on the
# store's height next to the receive FIFOs. The arrival region east of it is then one strip, free of macros up
# to the FIFO column.
set descriptor_x [expr {$column_x(D) + $bank_width}]
set descriptor_pitch [expr {$descriptor_height + $stack_gap}]
set descriptor_bottom [expr {$row_grid * round(($store_bottom + 2 * $bank_height - [llength $descriptors] * $descriptor_pitch / 2) / $row_grid)}]
set index 0
foreach inst $descriptors {
  place $inst $descriptor_x [expr {$descriptor_bottom + ([llength $descriptors] - 1 - $index) * $descriptor_pitch}] MY
  incr index
}

# Modem FIFOs: one column with one cell strip east of it, centred on the die's height, receive FIFOs north
# and transmit FIFOs south in the order of the east pins. Their pins face west, to the core_clk logic.
# The column's west edge, where the pins are, keeps one phase on the 0.432 um grid that the site and the M3 and
# M5 tracks share. Pin access into these 24 nm pins depends on where the tracks cross them: moved by 0.108 um
# off that phase, the column left 2,863 router markers at its pins (run A1).
set fifo_phase 0.426
set fifo_grid 0.432
set fifo_x [expr {$fifo_grid * floor(($core_right - $env(LANE_STRIP) - $fifo_width - $fifo_phase) / $fifo_grid + 1e-6) + $fifo_phase}]
set fifo_bottom [expr {$row_grid * round(($core_bottom + ($core_height - 10 * $fifo_height) / 2) / $row_grid)}]
set fifo_top [expr {$fifo_bottom + 10 * $fifo_height}]
set index 0
foreach inst $fifo_column {
  place $inst $fifo_x [expr {$fifo_top - ($index + 1) * $fifo_height}] R0
  incr index
}

# Cell links: two pairs in the south band, one track under the store. The first pair faces the continuation of the
# C-D store channel. The second pair stands under the descriptor column and faces a channel of its own, open
# to the arrival logic.
set link_y [expr {$store_bottom - $stack_gap - $link_height}]
set store_channel_west [expr {$column_x(C) + $bank_width}]
set link_x [list [expr {$store_channel_west - $link_width}] $column_x(D) $descriptor_x \
  [expr {$descriptor_x + $link_width + $env(DESCRIPTOR_CHANNEL)}]]
foreach inst $links x $link_x orientation {MY R0 MY R0} {
  place $inst $x $link_y $orientation
}

# WIDTH BUDGET
# Every strip of rows beside a macro must be wide enough to hold taps.
set strips [list \
  release [expr {$column_x(A) - $core_left}] \
  arrival [expr {$fifo_x - $descriptor_x - $descriptor_width}] \
  lanes [expr {$core_right - $fifo_x - $fifo_width}] \
  south [expr {$link_y - $core_bottom}] \
  links [expr {[lindex $link_x 2] - [lindex $link_x 1] - $link_width}] \
  fifo_north [expr {$core_top - $fifo_top}] \
  fifo_south [expr {$fifo_top - 10 * $fifo_height - $core_bottom}]]
foreach {name width} $strips {
  puts [format "strip %-10s %7.2f um" $name $width]
  if {$width < $env(STRIP_MIN) - 1e-3} { error "strip $name is [format %.2f $width] um, under $env(STRIP_MIN) um" }
}

# PIN KEEP-OUTS
# A strip along each pin edge of a macro is kept free in global placement, to leave room for the pin vias,
# and only repair buffers may enter it later. It starts beyond the tap column that ends the rows there,
# which sits on the site grid up to one site off the macro edge.
set tap_width [expr {[um [[$db findMaster $env(TAP_CELL)] getWidth]] + 2 * $site_width}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {$x1 + $tap_width}] $y0 [expr {$x1 + $tap_width + $env(PIN_KEEPOUT)}] $y1]
  } else {
    set region [list [expr {$x0 - $tap_width - $env(PIN_KEEPOUT)}] $y0 [expr {$x0 - $tap_width}] $y1]
  }
  create_blockage -region $region -soft
}

# PINS
# Groups are listed in edge order (west and east from south to north, south from west to east) and spread
# evenly over their stretch. A clock sits at the centre of its group.
proc bits {name msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set names {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc centred {clocks lanes} {
  set half [expr {[llength $lanes] / 2}]
  concat [lrange $lanes 0 [expr {$half - 1}]] $clocks [lrange $lanes $half end]
}

proc place_group {edge from to names} {
  global die_width die_height
  set layer [expr {$edge eq "south" ? "M5" : "M4"}]
  set step [expr {($to - $from) / double([llength $names])}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# West: switch in on the south half, switch out on the north half, core_clk and its reset in the middle.
set middle [expr {$die_height / 2}]
set gap 4.0
place_group west $core_bottom [expr {$middle - $gap}] \
  [concat [bits sw_in_data 0 255] [bits sw_in_ctx 0 3] sw_in_valid sw_in_ready]
place_group west [expr {$middle - $gap}] [expr {$middle + $gap}] {rst_core_n core_clk}
place_group west [expr {$middle + $gap}] $core_top \
  [concat sw_out_ready sw_out_valid [bits sw_out_ctx 0 3] [bits sw_out_data 0 255]]

# South: fade predictions in the west part, AHB-Lite in the middle, test in the east part.
set third [expr {$core_width / 3}]
place_group south $core_left [expr {$core_left + $third}] [concat fade_valid [bits fade_data 0 63]]
place_group south [expr {$core_left + $third}] [expr {$core_left + 2 * $third}] \
  [centred {hclk hresetn} [concat hsel [bits haddr 0 11] [bits htrans 0 1] hwrite [bits hsize 0 2] \
    hready [bits hwdata 0 31] hreadyout hresp [bits hrdata 0 31]]]
place_group south [expr {$core_left + 2 * $third}] $core_right \
  [concat scan_en scan_mode [bits scan_in 0 23] [bits scan_out 0 23]]

# East, from north: E-band receive, laser receive, laser transmit, E-band transmit. Each group's stretch is in
# proportion to its pins, and its clocks sit at its centre.
set east_groups [list \
  [centred {rst_eb_tx_n eb_txc eb_tx_clk} [concat [bits eb_tx_data 0 63] [bits eb_tx_ctl 0 3]]] \
  [centred {rst_laser_tx_n laser_txc laser_tx_clk} [concat [bits laser_tx_data 0 127] [bits laser_tx_ctl 0 3]]] \
  [centred {laser_rxc rst_laser_rx_n} [concat [bits laser_rx_data 0 127] [bits laser_rx_ctl 0 3]]] \
  [centred {eb_rxc rst_eb_rx_n} [concat [bits eb_rx_data 0 63] [bits eb_rx_ctl 0 3]]]]
set east_pins [llength [concat {*}$east_groups]]
set from $core_bottom
foreach group $east_groups {
  set to [expr {$from + $core_height * [llength $group] / double($east_pins)}]
  place_group east $from $to $group
  set from $to
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place on the edges"
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x $env(MACRO_HALO_X) -halo_width_y $env(MACRO_HALO_Y)

write_db $env(STAGE_OUTPUT)
