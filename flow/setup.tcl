# KIT VIEWS
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
# Stages after the clock tree time hold at the fast corner too. The macros have one view, read at both.
set corners [expr {[info exists env(STAGE_CORNERS)] ? $env(STAGE_CORNERS) : "slow"}]
if {$corners eq "slow"} {
  foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $env(SLOW_LIBS) : $env(FAST_LIBS)}]
    foreach lib [concat $libs $env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# DESIGN
if {[file extension $env(STAGE_INPUT)] eq ".odb"} {
  read_db $env(STAGE_INPUT)
} else {
  read_verilog $env(STAGE_INPUT)
  link_design $env(DESIGN_TOP)
}
read_sdc $env(FUNC_SDC)
source $env(RC_SCRIPT)
set_dont_use $env(DONT_USE_CELLS)

# CLOCK TRACING
# Follows a clock pin back through buffers, inverters and clock gates to its input port. Returns the port
# and whether the clock arrives inverted.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set cell [$driver getInst]
    if {[string match {INV*} [[$cell getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set iterm ""
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
    }
    if {$iterm eq ""} { return {} }
  }
  return {}
}

# A synchroniser's first stage takes its data from a flop of another clock, and must not end a chain. The
# logic in front of it is searched a few cells deep, since a reset synchroniser's input can come through a
# gate (chain 22 ended on one in run F4). A flop that logic joins to another clock is kept from the end too.
proc first_stage {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock]} continue
      set clock_pin [$cell findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {[lindex [clock_source $clock_pin] 0] ne $clock} { return 1 }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# Tool settings of the stage, if the tool has any
set stage_hook [file join $env(HOOK_DIR) $env(STAGE).tcl]
if {[file exists $stage_hook]} {
  source $stage_hook
}
