set env(STAGE_CORNERS) $env(TREE_CORNERS)
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set_dont_use $env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $env(RC_SCRIPT)
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set reports [file join [file dirname $env(STAGE_OUTPUT)] reports]
file mkdir $reports

# SIZING ECO ON THE ROUTED DATABASE
# After the threshold swaps, the core clock's last setup misses at SS run through weak cells that drive
# long wires: an x1 inverter or an x1 OA332 with output slews of 170 to 230 ps, each slowing its own stage
# and the next (layout N3 after the threshold ECO). Every logic cell on a failing path whose output slew
# exceeds ECO_SIZE_SLEW takes the next larger drive of its own function and flavour. The resized cells are
# legalised with all other cells locked, the nets on their pins lose their wires, and those nets are
# routed again around the wires that stand. The modem lanes' cells and everything that the threshold
# ECO leaves alone are left alone here too.
set stem [file rootname $env(STAGE_OUTPUT)]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
proc extract_corners {stem} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stem.eco.spef
  foreach corner $::corners {
    read_spef -corner $corner $stem.eco.spef
  }
}

proc modem_port {name} {
  return [regexp {^(laser|eb)_(rx|tx)_} $name]
}
proc swappable {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# The drive sizes of each function and flavour that the kit has and the flow allows
proc size_value {size} {
  regsub {f$} $size {} size
  set size [string map {p .} $size]
  if {[string match .* $size]} { set size 0$size }
  return [expr {double($size)}]
}
set ladder [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> function size vt]} continue
    # A cell keeps its flavour, so the placement's bar on new SLVT cells does not apply here
    set barred 0
    foreach pattern $env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    if {[get_lib_cells -quiet */$name] eq ""} continue
    dict lappend ladder "$function $vt" [list [size_value $size] $master]
  }
}
proc next_size {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> function size vt]} { return NULL }
  set now [size_value $size]
  set best NULL
  set best_value 1e9
  if {![dict exists $::ladder "$function $vt"]} { return NULL }
  foreach entry [dict get $::ladder "$function $vt"] {
    lassign $entry value master
    if {$value > $now && $value < $best_value} {
      set best $master
      set best_value $value
    }
  }
  return $best
}

proc worst_core {} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 1]
  if {![llength $paths]} { return 0 }
  return [get_property [lindex $paths 0] slack]
}
proc summary {label} {
  puts [format "%s: SS setup %.1f ps (core_clk %.1f ps), FF hold %.1f ps, SS hold %.1f ps" $label \
    [sta::worst_slack -max -corner slow] [worst_core] [sta::worst_slack -min -corner fast] \
    [sta::worst_slack -min -corner slow]]
}

extract_corners $stem
summary "before"
set before_worst [worst_core]
set log [open $reports/size_eco.rpt w]
puts $log "# Cells resized by the sizing ECO, written by flow/size_eco.tcl: round, cell, from, to, output slew (ps)"

global_route -start_incremental
set resized {}

# SLEW
# Window flops drive up to twelve loads over long wires, and on layout N8 their routed slews reached
# 487 ps at SS against the 320 ps limit (run S16), where the threshold swaps, which leave flops alone,
# cannot reach. The driver of every pin within ECO_SLEW_MARGIN of the limit at SS takes the next drive of
# its function. A flop keeps its size and gets a buffer (ECO_SLEW_BUFFER) in front of its loads instead,
# since a larger flop has its clock pin elsewhere and its leaf net would be routed again: resized flops
# cost layout N11 52 ps of core_clk setup through their clock nets' new routes. Clock cells, kept cells
# and modem lanes are left alone.
proc slew_resizable {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(ICG|DHL|DLL|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[modem_port [$bterm getName]]} { return 0 }
    }
  }
  return 1
}
set slew_rpt $reports/size_eco_slew.rpt
for {set round 1} {$round <= $env(ECO_SIZE_ROUNDS)} {incr round} {
  set_max_transition [expr {$env(ECO_SLEW_LIMIT) - $env(ECO_SLEW_MARGIN)}] [current_design]
  report_check_types -max_slew -violators -corner slow > $slew_rpt
  set changed 0
  set listed 0
  set seen {}
  set report [open $slew_rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    incr listed
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} { error "slew report names an unknown cell: $inst_name" }
    set net [[$inst findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[dict exists $seen [$cell getName]] || ![slew_resizable $cell]} continue
    dict set seen [$cell getName] 1
    if {[regexp {^SDF} [[$cell getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell $env(ECO_SLEW_BUFFER) -buffer_name slew_buffer \
        -net_name slew_net
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq ""} { error "no slew buffer on [$net getName]" }
      puts $log [format "%d slew %s buffer %s" $round [$cell getName] [$buffer getName]]
      dict set resized [$buffer getName] $buffer
      incr changed
      continue
    }
    set master [next_size $cell]
    if {$master eq "NULL"} continue
    set from [[$cell getMaster] getName]
    $cell swapMaster $master
    puts $log [format "%d slew %s %s %s" $round [$cell getName] $from [$master getName]]
    dict set resized [$cell getName] $cell
    incr changed
  }
  close $report
  puts "slew round $round: $listed pins within $env(ECO_SLEW_MARGIN) ps of the limit, $changed drivers one size up"
  if {$changed == 0} break
}

set margin $env(ECO_SETUP_MARGIN)
for {set round 1} {$round <= $env(ECO_SIZE_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set changed 0
  set seen {}
  foreach path $paths {
    if {[modem_port [get_full_name [get_property $path startpoint]]] \
        || [modem_port [get_full_name [get_property $path endpoint]]]} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set sta_inst [get_property $pin instance]
      if {$sta_inst eq "" || [dict exists $seen [get_full_name $sta_inst]]} continue
      dict set seen [get_full_name $sta_inst] 1
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || $inst eq "" || ![swappable $inst]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew < $env(ECO_SIZE_SLEW)} continue
      set master [next_size $inst]
      if {$master eq "NULL"} continue
      set from [[$inst getMaster] getName]
      $inst swapMaster $master
      puts $log [format "%d %s %s %s %.1f" $round [$inst getName] $from [$master getName] $slew]
      dict set resized [$inst getName] $inst
      incr changed
    }
  }
  summary "sizing round $round: $changed cells one size up ([llength $paths] paths within $margin ps, estimated on the old wires)"
  if {$changed == 0} break
}

# USEFUL SKEW
# Some of the last misses are clock skew more than logic: a window's state flop is clocked up to 50 ps
# before the flops that feed it (layout N3). A flop at the end of a failing path whose own paths onward
# and whose hold at every input can spare it gets its clock later, through buffers between its leaf net
# and its clock pin, one at a time while its path still fails. Clock gates are left alone, since a later
# gate clocks its registers later too.
set skew_cell $env(ECO_SKEW_BUFFER)
set skewed 0
set skew_nets {}
for {set step 1} {$step <= $env(ECO_SKEW_STEPS)} {incr step} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set changed 0
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[modem_port [get_full_name [get_property $path startpoint]]]} continue
    if {[get_property $end direction] ne "input" || [get_property $end lib_pin_name] ne "D"} continue
    set sta_inst [get_property $end instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set need [expr {$margin - [get_property $path slack]}]
    set onward 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $sta_inst] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $onward} { set onward $slack }
      } elseif {[get_property $pin lib_pin_name] ne "CLK"} {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
      }
    }
    set spare [expr {min($onward - $env(ECO_SETUP_KEEP), $hold - $env(ECO_HOLD_MARGIN))}]
    if {$spare < $env(ECO_SKEW_STEP_PS)} continue
    set clock_pin [get_full_name [get_pins -of_objects $sta_inst -filter "lib_pin_name == CLK"]]
    set leaf [[$inst findITerm CLK] getNet]
    insert_buffer -buffer_cell $skew_cell -load_pins [list $clock_pin] -buffer_name skew_buffer -net_name skew_net
    set new [[$inst findITerm CLK] getNet]
    $new setSigType CLOCK
    dict set skew_nets [$leaf getName] $leaf
    dict set skew_nets [$new getName] $new
    set buffer [[$new getFirstOutput] getInst]
    dict set resized [$buffer getName] $buffer
    puts $log [format "%d skew %s %s need %.1f spare %.1f" $step [$inst getName] [$buffer getName] $need $spare]
    incr skewed
    incr changed
  }
  summary "useful skew step $step: $changed clock pins one buffer later"
  if {$changed == 0} break
}
close $log

# LEGALISE AND ROUTE AGAIN
# Only the resized cells may move. Each net on a resized cell's pins, or on a cell that legalisation moved,
# loses its wire and is routed again.
if {[dict size $resized]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    lassign [dict get $before [$inst getName]] location status
    if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
    if {[dict exists $resized [$inst getName]] || [$inst getLocation] ne $location} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
      }
    }
  }
  set touched [dict merge $touched $skew_nets]
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  global_route -end_incremental
  check_placement
  puts "sizing ECO: [dict size $resized] cells resized or added ($skewed clock buffers), wires of $cleared nets cleared"
  detailed_route -output_drc $reports/size_eco_drc.rpt -droute_end_iter $env(ROUTE_ITERATIONS) \
    -droute_time_limit $env(ROUTE_TIME_LIMIT)
  set markers [finish_route]
  puts "sizing ECO route: $markers markers"
  global_connect
  extract_corners $stem
  summary "after the route"
  # A round that ends worse than it began is taken back: the route around the changed nets can detour a
  # long net (on layout N6 one such net cost a window's state flop 62 ps, and the core clock went from
  # -13.1 to -36.9 ps). The stage then hands on its input unchanged.
  set after [worst_core]
  if {$after < $before_worst - $env(ECO_SIZE_KEEP)} {
    puts [format "sizing ECO taken back: core_clk %.1f ps after the route against %.1f ps before" $after $before_worst]
    file delete $stem.eco.spef
    file copy -force $env(STAGE_INPUT) $env(STAGE_OUTPUT)
    exit 0
  }
  puts "router violations left: $markers"
} else {
  global_route -end_incremental
}
file delete $stem.eco.spef
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/size_eco_setup.rpt

write_db $env(STAGE_OUTPUT)
