set env(STAGE_CORNERS) $env(TREE_CORNERS)
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $env(RC_SCRIPT)
set stem [file rootname $env(STAGE_OUTPUT)]
set reports [file join [file dirname $env(STAGE_OUTPUT)] reports]
file mkdir $reports

# NETLIST AND DATABASE
# The database is written before extraction, which drops the router's patches. The hand-off stage fills it
# and writes DEF, GDS and the netlist with supplies.
write_verilog $stem.v
write_db $env(STAGE_OUTPUT)

# PARASITICS AND TIMING
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
# The kit has one set of extraction rules, so both corners read the same parasitics.
write_spef $stem.slow.spef
exec ln -sfn [file tail $stem.slow.spef] $stem.fast.spef
foreach corner $corners {
  read_spef -corner $corner $stem.$corner.spef
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $reports/final_hold.rpt
set summary [open $reports/final.rpt w]
foreach corner $corners {
  puts $summary [format "%s setup wns %.1f ps tns %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold wns %.1f ps tns %.1f ps" $corner [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
close $summary
