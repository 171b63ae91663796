set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
file mkdir $out

# LIBRARIES
# The first Liberty file sets the units, so standard cells come before the macros. LVT comes first so that
# flops and clock buffers are taken from it.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $env(SYNTH_THREADS)

# DESIGN RULES
# Registers keep their names and polarity so that equivalence can pair them with the RTL, and constant or
# equal registers stay so that the RTL check can follow them.
set_design_rules -same_polarity -rebuild $env(SYNTH_REBUILD)
set_register_policy keep
set_keep_registers

set_reset_inputs $env(RESET_PORTS)

# SOURCES
foreach param $env(SYNTH_PARAMS) {
  read_rtl -parameter $param
}
read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_design_area
report_wns
report_tns
report_checks -path_count 5 > $out/paths.rpt
