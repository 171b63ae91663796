# DRIVERS AND LOADS
# Block views leave the drivers out: the top times its own, and a driver here would count into every arc twice.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
