source [file join [file dirname [info script]] setup.tcl]
set stem [file rootname $env(STAGE_OUTPUT)]

# FILL
# Plain fillers of every threshold flavour, since rows take the flavour of their neighbours. Decap cells placed
# after routing can break spacing to the wires over them.
filler_placement $env(FILL_CELLS)
check_placement
global_connect

# LAYOUT VIEWS
write_def $stem.def
write_verilog -include_pwr_gnd $stem.pwr.v

# GDS
set cell_gds [glob $env(PLATFORM_DIR)/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
write_gds -tech $env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fake.*} $stem.gds
