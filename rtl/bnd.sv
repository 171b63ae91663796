// Bonding engine top: transmit scheduler, modem ports, reorder and packet store.
module bnd #(
  parameter int CONTEXTS = 3
) (
  // CORE CLOCK
  input  logic         core_clk,
  input  logic         rst_core_n,

  // SWITCH IN
  input  logic         sw_in_valid,
  output logic         sw_in_ready,
  input  logic [3:0]   sw_in_ctx,
  input  logic [255:0] sw_in_data,

  // SWITCH OUT
  output logic         sw_out_valid,
  input  logic         sw_out_ready,
  output logic [3:0]   sw_out_ctx,
  output logic [255:0] sw_out_data,

  // FADE PREDICTIONS
  input  logic         fade_valid,
  input  logic [63:0]  fade_data,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // LASER RECEIVE
  input  logic         laser_rxc,
  input  logic         rst_laser_rx_n,
  input  logic [127:0] laser_rx_data,
  input  logic [3:0]   laser_rx_ctl,

  // LASER TRANSMIT
  input  logic         laser_txc,
  input  logic         rst_laser_tx_n,
  output logic         laser_tx_clk,
  output logic [127:0] laser_tx_data,
  output logic [3:0]   laser_tx_ctl,

  // E-BAND RECEIVE
  input  logic         eb_rxc,
  input  logic         rst_eb_rx_n,
  input  logic [63:0]  eb_rx_data,
  input  logic [3:0]   eb_rx_ctl,

  // E-BAND TRANSMIT
  input  logic         eb_txc,
  input  logic         rst_eb_tx_n,
  output logic         eb_tx_clk,
  output logic [63:0]  eb_tx_data,
  output logic [3:0]   eb_tx_ctl,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  import bnd_pkg::*;

  // RESET SYNCHRONISERS
  logic core_rst;
  logic h_rst;
  logic laser_rx_rst;
  logic laser_tx_rst;
  logic eb_rx_rst;
  logic eb_tx_rst;
  logic test_en;

  assign test_en = scan_en;

  bnd_reset_sync u_core_rst (.clk(core_clk), .rst_n(rst_core_n), .scan_mode(scan_mode), .rst(core_rst));
  bnd_reset_sync u_h_rst (.clk(hclk), .rst_n(hresetn), .scan_mode(scan_mode), .rst(h_rst));
  bnd_reset_sync u_laser_rx_rst (.clk(laser_rxc), .rst_n(rst_laser_rx_n), .scan_mode(scan_mode), .rst(laser_rx_rst));
  bnd_reset_sync u_laser_tx_rst (.clk(laser_txc), .rst_n(rst_laser_tx_n), .scan_mode(scan_mode), .rst(laser_tx_rst));
  bnd_reset_sync u_eb_rx_rst (.clk(eb_rxc), .rst_n(rst_eb_rx_n), .scan_mode(scan_mode), .rst(eb_rx_rst));
  bnd_reset_sync u_eb_tx_rst (.clk(eb_txc), .rst_n(rst_eb_tx_n), .scan_mode(scan_mode), .rst(eb_tx_rst));

  // GATED CORE CLOCKS
  // The coarse gates take their reset from synchronisers of their own, because the core reset tree
  // reaches every register and arrives too late for a gate this high in the clock tree. The receive gate
  // has one to itself, so that placement can put it beside the gate.
  logic gate_rst;
  logic rx_gate_rst;
  logic rx_clk;                     // receive path, packet store, deframers
  logic tx_clk;                     // scheduler behind its holding register, gearboxes

  bnd_reset_sync u_gate_rst (.clk(core_clk), .rst_n(rst_core_n), .scan_mode(scan_mode), .rst(gate_rst));
  bnd_reset_sync u_rx_gate_rst (.clk(core_clk), .rst_n(rst_core_n), .scan_mode(scan_mode), .rst(rx_gate_rst));

  // SWITCH PORT GATES
  // sw_in_ready and sw_out_valid are flops with a synchronous reset, so each is also ANDed with a
  // synchroniser of its own, asserted with the pin, to fall at the assertion and not at the next edge.
  // The core reset tree would arrive too late for the output budget.
  logic sw_in_rst;
  logic sw_out_rst;
  logic sched_ready;
  logic release_valid;

  bnd_reset_sync u_sw_in_rst (.clk(core_clk), .rst_n(rst_core_n), .scan_mode(scan_mode), .rst(sw_in_rst));
  bnd_reset_sync u_sw_out_rst (.clk(core_clk), .rst_n(rst_core_n), .scan_mode(scan_mode), .rst(sw_out_rst));

  assign sw_in_ready = sched_ready & ~sw_in_rst;
  assign sw_out_valid = release_valid & ~sw_out_rst;

  // CONFIGURATION AND COUNTERS
  logic                       core_rst_h;
  logic                       core_need_h;
  logic                       cfg_busy;
  logic                       cfg_send;
  logic                       cfg_answer;
  logic [3:0]                 cfg_ctrl_h;
  logic [15:0]                cfg_timeout_h;
  logic [CONTEXTS-1:0][7:0]   cfg_thresh_h;
  logic [EPOCH_BITS-1:0]      cfg_epoch_h;
  logic                       snap_start;
  logic [7:0]                 snap_sel_h;
  logic                       snap_busy;
  logic [31:0]                snap_value;
  logic [3:0]                 cfg_ctrl;
  logic [15:0]                cfg_timeout_less;
  logic [CONTEXTS-1:0][7:0]   cfg_thresh;
  logic [EPOCH_BITS-1:0]      cfg_epoch;
  logic                       cfg_loaded;
  logic                       cfg_update;
  logic                       snap_take;
  logic [7:0]                 snap_sel;
  logic                       snap_capture;
  logic [COUNTERS-1:0][2:0]   count_inc;
  logic [CONTEXTS-1:0][15:0]  skew;

  regs #(.CONTEXTS(CONTEXTS)) u_regs (
    .hclk        (hclk),
    .h_rst       (h_rst),
    .test_en     (test_en),
    .hsel        (hsel),
    .haddr       (haddr),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .core_rst_h  (core_rst_h),
    .core_need_h (core_need_h),
    .cfg_busy    (cfg_busy),
    .cfg_send    (cfg_send),
    .cfg_answer  (cfg_answer),
    .cfg_ctrl    (cfg_ctrl_h),
    .cfg_timeout (cfg_timeout_h),
    .cfg_thresh  (cfg_thresh_h),
    .cfg_epoch   (cfg_epoch_h),
    .snap_start  (snap_start),
    .snap_sel    (snap_sel_h),
    .snap_busy   (snap_busy),
    .snap_value  (snap_value)
  );

  cfg_sync #(.CONTEXTS(CONTEXTS)) u_cfg_sync (
    .test_en          (test_en),
    .hclk             (hclk),
    .h_rst            (h_rst),
    .core_rst_h       (core_rst_h),
    .core_need_h      (core_need_h),
    .cfg_send         (cfg_send),
    .cfg_answer       (cfg_answer),
    .cfg_ctrl_h       (cfg_ctrl_h),
    .cfg_timeout_h    (cfg_timeout_h),
    .cfg_thresh_h     (cfg_thresh_h),
    .cfg_epoch_h      (cfg_epoch_h),
    .cfg_busy         (cfg_busy),
    .snap_start       (snap_start),
    .snap_sel_h       (snap_sel_h),
    .snap_busy        (snap_busy),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .cfg_ctrl         (cfg_ctrl),
    .cfg_timeout_less (cfg_timeout_less),
    .cfg_thresh       (cfg_thresh),
    .cfg_epoch        (cfg_epoch),
    .cfg_loaded       (cfg_loaded),
    .cfg_update       (cfg_update),
    .snap_take        (snap_take),
    .snap_sel         (snap_sel),
    .snap_capture     (snap_capture)
  );

  stats #(.CONTEXTS(CONTEXTS)) u_stats (
    .clk          (core_clk),
    .rst          (core_rst),
    .gate_rst     (gate_rst),
    .test_en      (test_en),
    .count_inc    (count_inc),
    .skew         (skew),
    .snap_take    (snap_take),
    .snap_sel     (snap_sel),
    .snap_capture (snap_capture),
    .snap_value   (snap_value)
  );

  // TRANSMIT
  // The scheduler waits in reset for the first configuration, so that every header carries the new epoch
  logic         tx_rst;
  logic [7:0]   laser_weight;
  logic [7:0]   eb_weight;
  logic [7:0]   laser_fade;
  logic [7:0]   eb_fade;
  logic [287:0] tx_frame;
  logic         laser_tx_frame_valid;
  logic         eb_tx_frame_valid;
  logic         laser_tx_frame_ready;
  logic         eb_tx_frame_ready;
  logic         laser_path_reset;
  logic         eb_path_reset;
  logic         tx_bad_ctx_event;
  logic         dup_event;
  logic         laser_sent_event;
  logic         eb_sent_event;
  logic         fade_update;
  logic         sched_busy;
  logic         laser_tx_busy;
  logic         eb_tx_busy;

  assign tx_rst = core_rst | ~cfg_loaded;

  fade_in u_fade_in (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_en      (test_en),
    .fade_valid   (fade_valid),
    .fade_data    (fade_data),
    .laser_weight (laser_weight),
    .eb_weight    (eb_weight),
    .laser_fade   (laser_fade),
    .eb_fade      (eb_fade),
    .update       (fade_update)
  );

  tx_sched #(.CONTEXTS(CONTEXTS)) u_tx_sched (
    .clk               (core_clk),
    .gated_clk         (tx_clk),
    .rst               (tx_rst),
    .test_en           (test_en),
    .sw_in_valid       (sw_in_valid),
    .sw_in_ready       (sched_ready),
    .sw_in_ctx         (sw_in_ctx),
    .sw_in_data        (sw_in_data),
    .laser_weight      (laser_weight),
    .eb_weight         (eb_weight),
    .laser_fade        (laser_fade),
    .eb_fade           (eb_fade),
    .laser_enable      (cfg_ctrl[0]),
    .eb_enable         (cfg_ctrl[1]),
    .thresh            (cfg_thresh),
    .epoch             (cfg_epoch),
    .laser_ready       (laser_tx_frame_ready),
    .laser_reset       (laser_path_reset),
    .eb_ready          (eb_tx_frame_ready),
    .eb_reset          (eb_path_reset),
    .frame             (tx_frame),
    .laser_frame_valid (laser_tx_frame_valid),
    .eb_frame_valid    (eb_tx_frame_valid),
    .bad_ctx_event     (tx_bad_ctx_event),
    .dup_event         (dup_event),
    .laser_sent_event  (laser_sent_event),
    .eb_sent_event     (eb_sent_event),
    .busy              (sched_busy)
  );

  laser_tx u_laser_tx (
    .core_clk       (core_clk),
    .core_clk_gated (tx_clk),
    .core_rst       (core_rst),
    .laser_txc      (laser_txc),
    .txc_rst        (laser_tx_rst),
    .test_en        (test_en),
    .frame_valid    (laser_tx_frame_valid),
    .frame          (tx_frame),
    .frame_ready    (laser_tx_frame_ready),
    .path_reset     (laser_path_reset),
    .busy           (laser_tx_busy),
    .laser_tx_clk   (laser_tx_clk),
    .laser_tx_data  (laser_tx_data),
    .laser_tx_ctl   (laser_tx_ctl)
  );

  eb_tx u_eb_tx (
    .core_clk       (core_clk),
    .core_clk_gated (tx_clk),
    .core_rst       (core_rst),
    .eb_txc         (eb_txc),
    .txc_rst        (eb_tx_rst),
    .test_en        (test_en),
    .frame_valid    (eb_tx_frame_valid),
    .frame          (tx_frame),
    .frame_ready    (eb_tx_frame_ready),
    .path_reset     (eb_path_reset),
    .busy           (eb_tx_busy),
    .eb_tx_clk      (eb_tx_clk),
    .eb_tx_data     (eb_tx_data),
    .eb_tx_ctl      (eb_tx_ctl)
  );

  // RECEIVE LINKS
  logic         laser_rx_frame_valid;
  logic [287:0] laser_rx_frame;
  logic [31:0]  laser_rx_header;
  logic [63:0]  laser_rx_block;
  logic [7:0]   laser_rx_crc;
  logic         laser_rx_frame_take;
  logic         laser_good_event;
  logic         laser_bad_event;
  logic         laser_overflow_event;
  logic         eb_rx_frame_valid;
  logic [287:0] eb_rx_frame;
  logic [31:0]  eb_rx_header;
  logic [63:0]  eb_rx_block;
  logic [7:0]   eb_rx_crc;
  logic         eb_rx_frame_take;
  logic         eb_good_event;
  logic         eb_bad_event;
  logic         eb_overflow_event;
  logic         laser_rx_busy;
  logic         laser_rx_busy_next;
  logic         eb_rx_busy;
  logic         eb_rx_busy_next;

  laser_rx u_laser_rx (
    .core_clk       (core_clk),
    .core_clk_gated (rx_clk),
    .core_rst       (core_rst),
    .laser_rxc      (laser_rxc),
    .rxc_rst        (laser_rx_rst),
    .test_en        (test_en),
    .laser_rx_data  (laser_rx_data),
    .laser_rx_ctl   (laser_rx_ctl),
    .frame_valid    (laser_rx_frame_valid),
    .frame          (laser_rx_frame),
    .frame_header   (laser_rx_header),
    .frame_block    (laser_rx_block),
    .frame_crc      (laser_rx_crc),
    .frame_take     (laser_rx_frame_take),
    .good_event     (laser_good_event),
    .bad_event      (laser_bad_event),
    .overflow_event (laser_overflow_event),
    .busy           (laser_rx_busy),
    .busy_next      (laser_rx_busy_next)
  );

  eb_rx u_eb_rx (
    .core_clk       (core_clk),
    .core_clk_gated (rx_clk),
    .core_rst       (core_rst),
    .eb_rxc         (eb_rxc),
    .rxc_rst        (eb_rx_rst),
    .test_en        (test_en),
    .eb_rx_data     (eb_rx_data),
    .eb_rx_ctl      (eb_rx_ctl),
    .frame_valid    (eb_rx_frame_valid),
    .frame          (eb_rx_frame),
    .frame_header   (eb_rx_header),
    .frame_block    (eb_rx_block),
    .frame_crc      (eb_rx_crc),
    .frame_take     (eb_rx_frame_take),
    .good_event     (eb_good_event),
    .bad_event      (eb_bad_event),
    .overflow_event (eb_overflow_event),
    .busy           (eb_rx_busy),
    .busy_next      (eb_rx_busy_next)
  );

  // REORDER AND RELEASE
  logic                  wr_valid;
  logic [CELL_BITS-1:0]  wr_cell;
  logic [DATA_BITS-1:0]  wr_data;
  logic                  rd_valid;
  logic [CELL_BITS-1:0]  rd_cell;
  logic [7:0]            rd_tag;
  logic                  rd_data_valid;
  logic [DATA_BITS-1:0]  rd_data;
  logic [7:0]            rd_data_tag;
  logic [CONTEXTS-1:0]   count_delivered;
  logic [CONTEXTS-1:0][2:0] count_lost;
  logic [CONTEXTS-1:0]   count_dup;
  logic [CONTEXTS-1:0]   count_late;
  logic [CONTEXTS-1:0]   count_range;
  logic [CONTEXTS-1:0]   count_nocell;
  logic [CONTEXTS-1:0]   count_restart;
  logic                  rx_bad_ctx_event;
  logic                  rx_path_busy;
  logic                  store_busy;

  rx_path #(.CONTEXTS(CONTEXTS)) u_rx_path (
    .clk               (rx_clk),
    .time_clk          (core_clk),
    .rst               (core_rst),
    .test_en           (test_en),
    .laser_frame_valid (laser_rx_frame_valid),
    .laser_frame       (laser_rx_frame),
    .laser_header      (laser_rx_header),
    .laser_block       (laser_rx_block),
    .laser_frame_crc   (laser_rx_crc),
    .laser_frame_take  (laser_rx_frame_take),
    .eb_frame_valid    (eb_rx_frame_valid),
    .eb_frame          (eb_rx_frame),
    .eb_header         (eb_rx_header),
    .eb_block          (eb_rx_block),
    .eb_frame_crc      (eb_rx_crc),
    .eb_frame_take     (eb_rx_frame_take),
    .rx_enable         (cfg_ctrl[3:2]),
    .timeout_less      (cfg_timeout_less),
    .wr_valid          (wr_valid),
    .wr_cell           (wr_cell),
    .wr_data           (wr_data),
    .rd_valid          (rd_valid),
    .rd_cell           (rd_cell),
    .rd_tag            (rd_tag),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .rd_data_tag       (rd_data_tag),
    .sw_out_valid      (release_valid),
    .sw_out_ready      (sw_out_ready),
    .sw_out_ctx        (sw_out_ctx),
    .sw_out_data       (sw_out_data),
    .count_delivered   (count_delivered),
    .count_lost        (count_lost),
    .count_dup         (count_dup),
    .count_late        (count_late),
    .count_range       (count_range),
    .count_nocell      (count_nocell),
    .count_restart     (count_restart),
    .count_bad_ctx     (rx_bad_ctx_event),
    .skew              (skew),
    .busy              (rx_path_busy)
  );

  pkt_store u_pkt_store (
    .clk           (rx_clk),
    .rst           (core_rst),
    .test_en       (test_en),
    .wr_valid      (wr_valid),
    .wr_cell       (wr_cell),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_cell       (rd_cell),
    .rd_tag        (rd_tag),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_data_tag   (rd_data_tag),
    .busy          (store_busy)
  );

  // COUNTER EVENTS
  always_comb begin
    count_inc = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      count_inc[COUNT_PER_CTX*c + CNT_DELIVERED] = {2'b00, count_delivered[c]};
      count_inc[COUNT_PER_CTX*c + CNT_LOST] = count_lost[c];
      count_inc[COUNT_PER_CTX*c + CNT_DUP_DROP] = {2'b00, count_dup[c]};
      count_inc[COUNT_PER_CTX*c + CNT_LATE_DROP] = {2'b00, count_late[c]};
      count_inc[COUNT_PER_CTX*c + CNT_RANGE_DROP] = {2'b00, count_range[c]};
      count_inc[COUNT_PER_CTX*c + CNT_NOCELL_DROP] = {2'b00, count_nocell[c]};
      count_inc[COUNT_PER_CTX*c + CNT_RESTART_DROP] = {2'b00, count_restart[c]};
    end
    count_inc[CNT_GLOBAL_BASE + CNT_LASER_RX_GOOD] = {2'b00, laser_good_event};
    count_inc[CNT_GLOBAL_BASE + CNT_EB_RX_GOOD] = {2'b00, eb_good_event};
    count_inc[CNT_GLOBAL_BASE + CNT_LASER_RX_BAD] = {2'b00, laser_bad_event};
    count_inc[CNT_GLOBAL_BASE + CNT_EB_RX_BAD] = {2'b00, eb_bad_event};
    count_inc[CNT_GLOBAL_BASE + CNT_RX_BAD_CTX] = {2'b00, rx_bad_ctx_event};
    count_inc[CNT_GLOBAL_BASE + CNT_TX_BAD_CTX] = {2'b00, tx_bad_ctx_event};
    count_inc[CNT_GLOBAL_BASE + CNT_LASER_TX_FRAMES] = {2'b00, laser_sent_event};
    count_inc[CNT_GLOBAL_BASE + CNT_EB_TX_FRAMES] = {2'b00, eb_sent_event};
    count_inc[CNT_GLOBAL_BASE + CNT_DUP_SENT] = {2'b00, dup_event};
    count_inc[CNT_GLOBAL_BASE + CNT_LASER_RX_OVERFLOW] = {2'b00, laser_overflow_event};
    count_inc[CNT_GLOBAL_BASE + CNT_EB_RX_OVERFLOW] = {2'b00, eb_overflow_event};
  end

  // RECEIVE GATE
  // A busy flag holds the gate open from the next cycle for four cycles. Every flag is set by a term of
  // the cycle before, so the edge that ends the flag's own cycle is open too. The FIFO read sides give
  // their flags a cycle ahead, so the enable is an OR of four flops.
  logic       rx_busy;
  logic [3:0] rx_drain;
  logic       rx_enable;

  assign rx_busy = rx_path_busy | store_busy | laser_rx_busy | eb_rx_busy
                   | laser_rx_busy_next | eb_rx_busy_next | cfg_update;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rx_drain <= '1;
    end else begin
      rx_drain <= {rx_drain[2:0], rx_busy};
    end
  end

  assign rx_enable = |rx_drain;

  bnd_icg u_rx_icg (
    .clk     (core_clk),
    .en      (rx_enable),
    .rst     (rx_gate_rst),
    .test_en (test_en),
    .gclk    (rx_clk)
  );

  // TRANSMIT GATE
  // Every term is a register, so the late switch inputs stay out of the enable. A prediction or a
  // configuration reaches the scheduler's copies one edge after its own register loads. The gearboxes
  // and FIFO write sides move only after a packet has left the head entry, or in a path reset.
  logic       tx_wake;
  logic       tx_busy;
  logic [3:0] tx_drain;
  logic       tx_enable;
  logic       tx_gate_rst;

  assign tx_gate_rst = gate_rst | ~cfg_loaded;
  assign tx_wake = sched_busy | fade_update | cfg_update | laser_path_reset | eb_path_reset;
  assign tx_busy = tx_wake | laser_tx_busy | eb_tx_busy;

  always_ff @(posedge core_clk) begin
    if (tx_rst) begin
      tx_drain <= '1;
    end else begin
      tx_drain <= {tx_drain[2:0], tx_busy};
    end
  end

  assign tx_enable = tx_wake | (|tx_drain);

  bnd_icg u_tx_icg (
    .clk     (core_clk),
    .en      (tx_enable),
    .rst     (tx_gate_rst),
    .test_en (test_en),
    .gclk    (tx_clk)
  );

  // SCAN
  // Chains are stitched after placement; the outputs stay low until then
  assign scan_out = '0;

endmodule
