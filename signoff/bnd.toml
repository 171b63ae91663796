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
to = ["u_rx_gate_rst.chain", "u_gate_rst.chain"]
modes = ["func"]
reason = "the top clock gates take rst_core_n through two synchronisers of their own, since the core reset tree reaches them too late"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.chain[1]", "u_h_rst.chain[1]", "u_laser_rx_rst.chain[1]", "u_laser_tx_rst.chain[1]", "u_eb_rx_rst.chain[1]",
  "u_eb_tx_rst.chain[1]"]
modes = ["func"]
reason = "a synchronised reset taken into the other side of a FIFO or handshake goes through that side's own synchroniser"
