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

# A synchroniser's first stage samples a signal of another clock, and must not end a chain. The logic in
# front of its data, set and reset pins is followed back to the registers, macros, ports and ties where it
# starts, with no bound on its depth: the placer's repair put seven buffers and inverters into the core
# reset in front of the E-band transmit FIFO's reset synchroniser, and a search of six cells ended short of
# the reset's select gate and register (run S10). A flop is a first stage when a register of another clock
# starts that logic, or when no register or macro does and a reset port does, as at a reset synchroniser's
# tied first stage. A flop that logic joins to another clock is kept from the end too.
proc first_stage {inst clock} {
  set nets {}
  foreach pin {D SETN RESETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen {}
  set registers 0
  set reset_port 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::env(RESET_PORTS)} { set reset_port 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} { incr registers; continue }
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {[lindex [clock_source $clock_pin] 0] ne $clock} { return 1 }
      incr registers
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] }
    }
  }
  return [expr {!$registers && $reset_port}]
}

# Tool settings of the stage, if the tool has any
set stage_hook [file join $env(HOOK_DIR) $env(STAGE).tcl]
if {[file exists $stage_hook]} {
  source $stage_hook
}
