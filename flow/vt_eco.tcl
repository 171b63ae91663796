set env(STAGE_CORNERS) $env(TREE_CORNERS)
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $env(RC_SCRIPT)
set reports [file join [file dirname $env(STAGE_OUTPUT)] reports]
file mkdir $reports

# THRESHOLD ECO ON THE ROUTED DATABASE
# The last setup and hold misses are mended by threshold swaps alone. A cell and its LVT, RVT and SLVT
# flavours have one footprint and the same pin shapes, so a swap moves no cell and no wire, and the routed
# database stays clean. Setup misses of the core clock at SS get faster flavours of the logic cells on
# their paths; hold misses at FF get slower flavours of the cells on theirs where setup at SS keeps its
# margin. Flops, clock gates, clock tree cells, port buffers and the modem lanes' cells (dont_touch, or
# on a path that starts or ends at a modem port) are left as they are: the lanes are matched to their
# clocks by structure, and the forwarded clocks are their own references.
set stem [file rootname $env(STAGE_OUTPUT)]
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
proc extract_corners {stem} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stem.eco.spef
  foreach corner $::corners {
    read_spef -corner $corner $stem.eco.spef
  }
}
extract_corners $stem

set block [ord::get_db_block]
set db [ord::get_db]

# A flavour's twin: the same cell name with another threshold suffix, or NULL where the kit has none or it
# is barred (DONT_USE_CELLS bars the SLVT flops and clock gates, and the weakest sizes of every flavour).
proc twin {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem have]} { return NULL }
  if {$have eq $vt} { return NULL }
  set name $stem$vt
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return NULL }
  }
  return [$::db findMaster $name]
}

# Cells that the ECO may change: standard logic cells that are not sequential, not on a clock network and
# not kept from repair.
proc swappable {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAPCELL|FILLER|DECAP)} $name]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc modem_port {name} {
  return [regexp {^(laser|eb)_(rx|tx)_} $name]
}

# The instances on a path's data part, as pairs of the timer's instance and the database's
proc path_insts {path} {
  set insts {}
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin instance]
    if {$inst eq "" || [dict exists $seen [get_full_name $inst]]} continue
    dict set seen [get_full_name $inst] 1
    set dbinst [sta::sta_to_db_inst $inst]
    if {$dbinst eq "NULL" || $dbinst eq ""} continue
    lappend insts [list $inst $dbinst]
  }
  return $insts
}

# The worst setup slack through a cell's outputs, over all corners (SS is the slow one)
proc output_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc endpoint_name {path} {
  return [get_full_name [get_property $path endpoint]]
}
proc startpoint_name {path} {
  return [get_full_name [get_property $path startpoint]]
}

proc worst {kind corner} {
  return [format %.1f [sta::worst_slack -$kind -corner $corner]]
}
proc summary {label} {
  puts [format "%s: SS setup %s ps (core_clk %s ps), FF hold %s ps, SS hold %s ps" $label [worst max slow] \
    [format %.1f [sta::worst_slack_group core_clk max slow]] [worst min fast] [worst min slow]]
}
proc sta::worst_slack_group {group kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -path_group $group -group_path_count 1]
  if {![llength $paths]} { return 0 }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

summary "before"
set log [open $reports/vt_eco.rpt w]
puts $log "# Threshold swaps of the ECO stage, written by flow/vt_eco.tcl: round, kind, cell, from, to"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_cap [expr {int($cells * $env(ECO_SLVT_PCT) / 100.0)}]

# SLEW: the drivers of pins whose slew at SS comes within ECO_SLEW_MARGIN of the limit take their SLVT
# flavour, which drives harder on the same footprint. The report lists pins by their plain names, and the
# database keeps brackets escaped.
set slew_limit [expr {$env(ECO_SLEW_LIMIT) - $env(ECO_SLEW_MARGIN)}]
set slew_rpt $reports/vt_eco_slew.rpt
set swapped_slew 0
for {set round 1} {$round <= $env(ECO_VT_ROUNDS)} {incr round} {
  set_max_transition $slew_limit [current_design]
  report_check_types -max_slew -violators -corner slow > $slew_rpt
  set changed 0
  set listed 0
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
    if {![swappable $cell]} continue
    set master [twin $cell SL]
    if {$master eq "NULL" || $slvt >= $slvt_cap} continue
    set from [[$cell getMaster] getName]
    $cell swapMaster $master
    puts $log "$round slew [$cell getName] $from [$master getName]"
    incr slvt
    incr changed
  }
  close $report
  incr swapped_slew $changed
  puts "slew round $round: $listed pins within $env(ECO_SLEW_MARGIN) ps of the limit, $changed drivers to SLVT"
  if {$changed == 0} break
}
# SETUP: faster flavours on the core clock's failing paths at SS. SLVT stays within its share: the
# requirements allow 25% of the cells, and the ECO stops at ECO_SLVT_PCT of them. Times are in ps, as
# the constraints give them.
set margin $env(ECO_SETUP_MARGIN)
set swapped_up 0
for {set round 1} {$round <= $env(ECO_VT_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set changed 0
  foreach path $paths {
    if {[modem_port [startpoint_name $path]] || [modem_port [endpoint_name $path]]} continue
    foreach pair [path_insts $path] {
      set inst [lindex $pair 1]
      if {![swappable $inst]} continue
      set master [twin $inst SL]
      if {$master eq "NULL" || $slvt >= $slvt_cap} continue
      set from [[$inst getMaster] getName]
      $inst swapMaster $master
      puts $log "$round setup [$inst getName] $from [$master getName]"
      incr slvt
      incr changed
    }
  }
  incr swapped_up $changed
  summary "setup round $round: $changed cells to SLVT ([llength $paths] paths within $margin ps)"
  if {$changed == 0} break
}

# HOLD: slower flavours on the paths that miss hold at FF by less than the margin, where the cell's
# paths keep ECO_SETUP_KEEP of setup slack at SS after the swap. A swap that costs more setup than that,
# or that leaves the hold slack of the path no better, is taken back.
set hold_margin $env(ECO_HOLD_MARGIN)
set keep $env(ECO_SETUP_KEEP)
set swapped_down 0
for {set round 1} {$round <= $env(ECO_VT_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  set changed 0
  foreach path $paths {
    if {[modem_port [startpoint_name $path]] || [modem_port [endpoint_name $path]]} continue
    set end [get_property $path endpoint]
    foreach pair [path_insts $path] {
      lassign $pair sta_inst inst
      if {![swappable $inst]} continue
      set now [[$inst getMaster] getName]
      regexp {_ASAP7_75t_(L|R|SL)$} $now -> vt
      set slower [dict get {SL L L R R NONE} $vt]
      if {$slower eq "NONE"} continue
      set master [twin $inst $slower]
      if {$master eq "NULL"} continue
      set before_hold [get_property $end slack_min]
      set old [$inst getMaster]
      $inst swapMaster $master
      if {[output_setup_slack $sta_inst] < $keep || [get_property $end slack_min] <= $before_hold} {
        $inst swapMaster $old
        continue
      }
      puts $log "$round hold [$inst getName] [$old getName] [$master getName]"
      incr changed
      if {[get_property $end slack_min] >= $hold_margin} break
    }
  }
  incr swapped_down $changed
  summary "hold round $round: $changed cells to slower flavours ([llength $paths] paths within $hold_margin ps)"
  if {$changed == 0} break
}
close $log
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports/vt_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/vt_eco_hold.rpt
puts "threshold ECO: $swapped_slew drivers for slew, $swapped_up cells faster, $swapped_down slower; SLVT $slvt of $cells cells (cap $slvt_cap)"
file delete $stem.eco.spef

write_db $env(STAGE_OUTPUT)
