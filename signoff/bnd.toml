include = "signoff/bnd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bnd/1_synth/bnd.v"
def = "build/bnd/8_final.def"
gds = "build/bnd/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# The kit's own model of the register file has other ports than its LEF.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_laser_rx.u_fifo.wgray", "u_laser_rx.u_fifo.rgray", "u_laser_tx.u_fifo.wgray", "u_laser_tx.u_fifo.rgray",
  "u_eb_rx.u_fifo.wgray", "u_eb_rx.u_fifo.rgray", "u_eb_tx.u_fifo.wgray", "u_eb_tx.u_fifo.rgray"]
reason = "Gray pointers of the modem FIFOs, into two-flop synchronisers on the modem side and three-flop ones on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_laser_rx.u_overflow_cross.src_gray", "u_eb_rx.u_overflow_cross.src_gray"]
reason = "Gray-coded overflow counts of the receive ports, carried into core_clk for the counters"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_req_h", "u_cfg_sync.cfg_ack_c", "u_cfg_sync.need_c", "u_cfg_sync.snap_req_h", "u_cfg_sync.snap_ack_c"]
reason = "toggle handshakes of the configuration transfer and the counter snapshot between hclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_laser_rx.u_fifo.g_column[*].entry", "u_laser_tx.u_fifo.g_column[*].entry", "u_eb_rx.u_fifo.g_column[*].entry",
  "u_eb_tx.u_fifo.g_column[*].entry"]
reason = "FIFO sideband columns beside the register files, read only at entries that the synchronised write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.cfg_hold_q"]
reason = "configuration word held in hclk while the request toggle crosses; core_clk loads it only after the toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snap_sel_q", "u_stats.snap_q"]
reason = "counter select and snapshot held while the snapshot toggles cross; each side loads them only after its toggle arrives"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn", "rst_laser_rx_n", "rst_laser_tx_n", "rst_eb_rx_n", "rst_eb_tx_n"]
to = ["u_core_rst.chain", "u_h_rst.chain", "u_laser_rx_rst.chain", "u_laser_tx_rst.chain", "u_eb_rx_rst.chain", "u_eb_tx_rst.chain"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-flop synchroniser of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rx_gate_rst.chain", "u_gate_rst.chain", "u_sw_in_rst.chain", "u_sw_out_rst.chain"]
modes = ["func"]
reason = "the top clock gates and the gates of sw_in_ready and sw_out_valid take rst_core_n through synchronisers of their own, since the core reset tree reaches them too late"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.chain[1]", "u_h_rst.chain[1]", "u_laser_rx_rst.chain[1]", "u_laser_tx_rst.chain[1]", "u_eb_rx_rst.chain[1]",
  "u_eb_tx_rst.chain[1]"]
modes = ["func"]
reason = "a synchronised reset taken into the other side of a FIFO or handshake goes through that side's own synchroniser"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["fade_data[32]", "fade_data[33]", "fade_data[34]", "fade_data[35]", "fade_data[36]", "fade_data[37]", "fade_data[38]",
  "fade_data[39]", "fade_data[40]", "fade_data[41]", "fade_data[42]", "fade_data[43]", "fade_data[44]", "fade_data[45]",
  "fade_data[46]", "fade_data[47]", "fade_data[48]", "fade_data[49]", "fade_data[50]", "fade_data[51]", "fade_data[52]",
  "fade_data[53]", "fade_data[54]", "fade_data[55]", "fade_data[56]", "fade_data[57]", "fade_data[58]", "fade_data[59]",
  "fade_data[60]", "fade_data[61]", "fade_data[62]", "fade_data[63]"]
reason = "the fade update's bits 63:32 are reserved and ignored (Immingham-BND interface, fade_data)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]"]
reason = "every access acts on the whole word at haddr[11:2]; the byte address and size are not decoded, and htrans[1] alone starts a transfer (Immingham-BND interface, AHB-Lite)"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
  "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 15 (CTRL 3:0, TIMEOUT 15:0, THRESH 7:0); writes to those bits are ignored"

# HAND-OFF VIEWS
# Written by make views from the final database, and copied to handoff/ by make handoff-files
[[rebuilt]]
committed = "handoff/bnd.lef"
built = "build/bnd/views/bnd.lef"

[[rebuilt]]
committed = "handoff/bnd_slow.lib"
built = "build/bnd/views/bnd_slow.lib"

[[rebuilt]]
committed = "handoff/bnd_fast.lib"
built = "build/bnd/views/bnd_fast.lib"

[[rebuilt]]
committed = "handoff/bnd_east_pins.txt"
built = "build/bnd/views/bnd_east_pins.txt"

[[rebuilt]]
committed = "handoff/bnd_lane_skew.txt"
built = "build/bnd/views/bnd_lane_skew.txt"
