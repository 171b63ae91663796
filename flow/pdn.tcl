source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose M9 straps are the block's pins.
# M7 straps join M6 to the mesh at half its pitch.
# M6 and M8 run the same way, so M6 reaches the mesh through narrow M7 straps under the M9 straps. Stacked
# vias from M6 straight to M9 left an M7 pad as wide as the M9 strap, over the deck's 0.64 um limit on M7
# width (M7.W.2), and bar cuts 34 nm apart on V6 (V6.S.1-2-3, limit 45 nm): sign-off run S3.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $env(STRAP5_WIDTH) -pitch $env(STRAP5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $env(STRAP6_WIDTH) -pitch $env(STRAP6_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $env(STRAP7_WIDTH) -pitch $env(STRAP7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $env(MESH_WIDTH) -pitch $env(MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $env(MESH_WIDTH) -pitch $env(MESH_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via arrays above M6 break the deck's cut spacing, so they get wider cut pitches: on V6 the
# cuts of a 0.288 um strap are bars 0.288 um long, which need 0.333 um or more of pitch across them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $env(V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $env(UPPER_CUT_PITCH)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $env(UPPER_CUT_PITCH)

# MACRO GRID
# The SRAM supply pins run across each macro on M4. Straps on M5 over the macro join them to the M6 straps.
set macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not -exact $macro_masters $env(FIFO_MACRO)] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $env(STRAP5_WIDTH) -pitch $env(STRAP5_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The FIFO macros are 8.4 um wide, so straps at the core pitch met their pins in one or two places and
# the drop at them was 3.3% (sign-off run S1). Their own straps stand closer.
define_pdn_grid -name fifos -macro -cells $env(FIFO_MACRO) -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid fifos -layer M5 -width $env(STRAP5_WIDTH) -pitch $env(FIFO_STRAP5_PITCH) -offset 0.5
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $env(STAGE_OUTPUT)
