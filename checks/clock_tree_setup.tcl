# VIEWS OF ONE CORNER
# Each corner is timed in a session of its own, because latencies from several loaded corners mix.
foreach lib [concat $env(CORNER_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $env(CHECK_DB)
read_sdc $env(FUNC_SDC)
source $env(RC_SCRIPT)

# PARASITICS
if {$env(CHECK_SPEF) ne ""} {
  read_spef $env(CHECK_SPEF)
  set parasitics "extracted ($env(CHECK_SPEF))"

  # A net that the file lacks keeps no wire at all, so every driver with loads must be annotated.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Found |\[)} $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} { error "unread annotation line: $line" }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics in $env(CHECK_SPEF), such as [lrange $missing 0 4]"
  }
} else {
  # Clock wires are estimated on the layer that the trees are routed on, as in the flow.
  if {[info exists env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# A clock port that drives its sinks straight, with no buffer between, has no tree yet.
proc tree_built {clock} {
  set net [get_nets -of_objects [get_ports $clock]]
  expr {[llength [get_pins -of_objects $net]] <= 64}
}

# SINKS
# Register clock pins and every clock pin of a macro. The write clock of a register file has no
# clock-to-output arc, so the timer does not count it as a register clock.
proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set clocks [lmap item [get_property $pin clocks] { get_full_name $item }]
      if {$clock in $clocks && $pin ni $sinks} { lappend sinks $pin }
    }
  }
  return $sinks
}

# The transition at a clock pin that triggers its cell, from the kit's names. H flops and the macros take
# the rising edge, L flops the falling one.
proc active_transition {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(S?DFFH|SDFH|DFFASRH|fakeram7_|fakeregfile_)} $master]} { return r }
  if {[regexp {^(S?DFFL|SDFL)} $master]} { return f }
  error "no clock sense known for $master at [get_full_name $pin]"
}

# LATENCY AT A SINK
# Returns the early and late arrival at the pin, less the time of the source edge that causes the
# triggering transition, in ps. Both source edges count where the path does not keep the sense.
proc sink_latency {pin clock} {
  set fall_time [lindex [sta::Clock_waveform [get_clocks $clock]] 1]
  set fall_time [expr {$fall_time * 1e12}]
  set transition [active_transition $pin]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set early Inf
  set late -Inf
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) } $line]} continue
    if {![regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name edge rise_early rise_late fall_early fall_late]} {
      error "unread arrival line at [get_full_name $pin]: $line"
    }
    if {$name ne $clock} continue
    set edge_time [expr {$edge eq "^" ? 0.0 : $fall_time}]
    if {$transition eq "r"} {
      lassign [list $rise_early $rise_late] low high
    } else {
      lassign [list $fall_early $fall_late] low high
    }
    if {$low eq "---"} continue
    set early [expr {min($early, $low - $edge_time)}]
    set late [expr {max($late, $high - $edge_time)}]
  }
  if {$early == Inf} { error "no arrival of $clock at [get_full_name $pin]" }
  list $early $late
}
