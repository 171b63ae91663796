# One corner a session: with several corners loaded, a fast view takes slow clock-to-output delays.
set env(STAGE_CORNERS) $env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set ::block_views 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
set stem [file rootname $env(STAGE_INPUT)]
read_spef $stem.$env(VIEW_CORNER).spef
set out $env(VIEW_DIR)
file mkdir $out

write_timing_model -library_name $env(DESIGN_TOP)_$env(VIEW_CORNER) \
  $out/$env(DESIGN_TOP)_$env(VIEW_CORNER).lib
if {$env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$env(DESIGN_TOP).lef
  write_sdc -map_hpins $out/$env(DESIGN_TOP).func.sdc
}
