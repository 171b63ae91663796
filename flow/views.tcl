# One corner and one mode a session: with several corners loaded, a fast view takes slow clock-to-output
# delays. The constraints leave the input drivers out when block_views is set before they are first read,
# because the timing model would count a driver into every arc.
set ::block_views 1
set ::clock_tree_built 1
set env(STAGE_CORNERS) $env(VIEW_CORNER)
set env(FUNC_SDC) $env(VIEW_SDC)
source [file join [file dirname [info script]] setup.tcl]

# PARASITICS
# The port budgets are read again once the trees carry their extracted delays, since they count from the
# mean clock arrival.
set stem [file rootname $env(STAGE_INPUT)]
read_spef $stem.$env(VIEW_CORNER).spef
set_propagated_clock [all_clocks]
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The writers' own header lines give way to one that names the make target. Lines that match drop are
# left out.
proc stamp {raw path comment {drop {}}} {
  set in [open $raw r]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  while {[llength $lines] && [regexp {^\s*(#|/\*.*\*/\s*$)} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  if {$drop ne ""} {
    set lines [lsearch -all -inline -not -regexp $lines $drop]
  }
  set out [open $path w]
  puts $out $comment
  puts $out [join $lines \n]
  close $out
  file delete $raw
}
set origin "Generated from the final layout database by make views (flow/views.tcl), and copied to handoff/ by make handoff-files. Do not edit."

# TIMING MODEL
if {[info exists env(VIEW_LIB)]} {
  write_timing_model -library_name $env(DESIGN_TOP)_$env(VIEW_CORNER) $env(VIEW_LIB).raw
  stamp $env(VIEW_LIB).raw $env(VIEW_LIB) "/* $origin Corner $env(VIEW_CORNER), mode func. */"
}

# ABSTRACT
if {[info exists env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF).raw
  stamp $env(VIEW_LEF).raw $env(VIEW_LEF) "# $origin"
}

# CONSTRAINTS FOR THE CHIP
# The chip's own cells drive and load the ports, so the loads of the block's budgets are left out too.
if {[info exists env(VIEW_SDC_OUT)]} {
  write_sdc -map_hpins $env(VIEW_SDC_OUT).raw
  stamp $env(VIEW_SDC_OUT).raw $env(VIEW_SDC_OUT) "# $origin Mode [file rootname [file tail $env(VIEW_SDC)]]." {^set_load }
}
