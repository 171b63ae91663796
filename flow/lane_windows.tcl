# RECEIVE LANE WINDOWS
# Each receive lane's pin-to-flop delay must match its clock's within 50 ps (laser) or 80 ps (E-band), which
# is tighter than the pins' hold windows. The layout aims at it through narrower input windows, so that hold
# repair pads a lane that leads its clock. Sign-off reads the specification's windows.
set laser_rx [get_ports {laser_rx_data* laser_rx_ctl*}]
set_input_delay -clock laser_rxc -min $env(LASER_RX_AIM) $laser_rx
set_input_delay -clock laser_rxc -clock_fall -min $env(LASER_RX_AIM) -add_delay $laser_rx
set_input_delay -clock eb_rxc -min $env(EB_RX_AIM) [get_ports {eb_rx_data* eb_rx_ctl*}]
