# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# SWITCH IN AND OUT
set switch_inputs [get_ports {sw_in_valid sw_in_ctx* sw_in_data* sw_out_ready}]
set switch_outputs [get_ports {sw_in_ready sw_out_valid sw_out_ctx* sw_out_data*}]
set_input_delay {*}$core_outside -max 270 $switch_inputs
set_input_delay {*}$core_outside -min 0 $switch_inputs
set_output_delay {*}$core_outside -max 310 $switch_outputs
set_output_delay {*}$core_outside -min 0 $switch_outputs

# FADE PREDICTIONS
set fade_inputs [get_ports {fade_valid fade_data*}]
set_input_delay {*}$core_outside -max 360 $fade_inputs
set_input_delay {*}$core_outside -min 0 $fade_inputs

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# LASER RECEIVE
# Centre-aligned DDR: each lane is stable from 180 ps before to 180 ps after every edge of laser_rxc at the pins.
set laser_rx [get_ports {laser_rx_data* laser_rx_ctl*}]
set_input_delay -clock laser_rxc -max 460 $laser_rx
set_input_delay -clock laser_rxc -min 180 $laser_rx
set_input_delay -clock laser_rxc -clock_fall -max 460 -add_delay $laser_rx
set_input_delay -clock laser_rxc -clock_fall -min 180 -add_delay $laser_rx

# E-BAND RECEIVE
set eb_rx [get_ports {eb_rx_data* eb_rx_ctl*}]
set_input_delay -clock eb_rxc -max 930 $eb_rx
set_input_delay -clock eb_rxc -min 350 $eb_rx

# LASER TRANSMIT
# Edge-aligned DDR: every lane must change within 90 ps of the same edge of laser_tx_clk at the pins.
set laser_tx [get_ports {laser_tx_data* laser_tx_ctl*}]
set_output_delay -clock laser_tx_clk -max -90 $laser_tx
set_output_delay -clock laser_tx_clk -min 90 $laser_tx
set_output_delay -clock laser_tx_clk -clock_fall -max -90 -add_delay $laser_tx
set_output_delay -clock laser_tx_clk -clock_fall -min 90 -add_delay $laser_tx

# A lane is compared with the forwarded clock edge that it leaves with, not with the next one. Lane and
# forwarded clock leave through the same output cell on the same edge of laser_txc, so that edge is the
# launch edge; the lane-skew check measures every lane against it at SS and FF.
set_multicycle_path -setup 0 -to $laser_tx
set_multicycle_path -hold -1 -to $laser_tx

# A lane leaves on the same edge of laser_txc as the forwarded clock, so a rising launch is never judged
# against a falling edge of laser_tx_clk, nor a falling launch against a rising one.
set_false_path -rise_from [get_clocks laser_txc] -fall_to [get_clocks laser_tx_clk]
set_false_path -fall_from [get_clocks laser_txc] -rise_to [get_clocks laser_tx_clk]

# A lane cell shows its high-phase bit (A2, C1) while laser_txc is high at its select and its low-phase bit
# (B2, C2) while it is low. Each bit is launched half a cycle before its phase opens, so it changes while the
# cell hides it and never reaches the lane. A lane changes only through the select, on the same edge as
# laser_tx_clk, and the data-pin paths to the lanes are not timed. The data checks below take their place.
# The specification's section on port budgets gives the argument in full.
set laser_tx_data_pins [get_pins [lmap pin {A2 B2 C1 C2} { string cat {u_laser_tx.*.u_out.u_mux/} $pin }]]
set_false_path -through $laser_tx_data_pins -to $laser_tx

# Lane cell data checks
# Every data pin of a lane cell must be settled before the select starts to show its phase (A1 rising for
# the high-phase pins, A1 falling for the low-phase ones) and held until the select has finished leaving
# that phase (B1 rising and B1 falling), so that the data pins are still across each select change.
foreach lane_cell [get_cells u_laser_tx.*.u_out.u_mux] {
  foreach pin {A1 B1 A2 B2 C1 C2} {
    set cell_pin($pin) [get_pins -of_objects $lane_cell -filter "lib_pin_name == $pin"]
  }
  foreach high {A2 C1} low {B2 C2} {
    set_data_check -rise_from $cell_pin(A1) -to $cell_pin($high) -setup 0
    set_data_check -rise_from $cell_pin(B1) -to $cell_pin($high) -hold 0
    set_data_check -fall_from $cell_pin(A1) -to $cell_pin($low) -setup 0
    set_data_check -fall_from $cell_pin(B1) -to $cell_pin($low) -hold 0
  }
}

# The timer judges a data check against the reference edge of the launching cycle. A bit is launched half a
# cycle before the select edge that shows it, so setup is moved on to that next edge, and hold to the
# launching edge itself, at which the select leaves the phase of the previous bit.
set_multicycle_path -setup 1 -through $laser_tx_data_pins
set_multicycle_path -hold -1 -through $laser_tx_data_pins

# E-BAND TRANSMIT
# Edge-aligned SDR: every lane must change within 150 ps of the rising edge of eb_tx_clk at the pins.
set eb_tx [get_ports {eb_tx_data* eb_tx_ctl*}]
set_output_delay -clock eb_tx_clk -max -150 $eb_tx
set_output_delay -clock eb_tx_clk -min 150 $eb_tx

# A lane is compared with the forwarded clock edge that it leaves with, not with the next one, for the
# same reason as the laser lanes, and the lane-skew check measures it the same way.
set_multicycle_path -setup 0 -to $eb_tx
set_multicycle_path -hold -1 -to $eb_tx

# The E-band lane cells take the same bit in both phases, so the falling edge of eb_txc at their select
# changes no lane. Only rising launches are compared with eb_tx_clk.
set_false_path -fall_from [get_clocks eb_txc] -rise_to [get_clocks eb_tx_clk]
