source [file join [file dirname [info script]] setup.tcl]
set stem [file rootname $env(STAGE_OUTPUT)]

# LAYOUT VIEWS
write_def $stem.def
write_verilog -include_pwr_gnd $stem.pwr.v

# GDS
set cell_gds [glob $env(PLATFORM_DIR)/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
write_gds -tech $env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fake.*} $stem.gds
