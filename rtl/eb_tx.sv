// E-band transmit port: gearbox, two-clock FIFO and SDR lane launch on eb_txc.
module eb_tx (
  input  logic         core_clk,
  input  logic         core_clk_gated,
  input  logic         core_rst,
  input  logic         eb_txc,
  input  logic         txc_rst,
  input  logic         test_en,

  // FRAMES (core_clk)
  input  logic         frame_valid,
  input  logic [287:0] frame,
  output logic         frame_ready,
  output logic         path_reset,
  output logic         busy,

  // LANES
  output logic         eb_tx_clk,
  output logic [63:0]  eb_tx_data,
  output logic [3:0]   eb_tx_ctl
);

  // GEARBOX
  logic        fifo_room;
  logic        fifo_low;
  logic        unused_full;
  logic        gearbox_busy;
  logic        word_valid;
  logic [63:0] word;
  logic        word_group;

  eb_gearbox u_gearbox (
    .clk         (core_clk_gated),
    .rst         (path_reset),
    .test_en     (test_en),
    .frame_valid (frame_valid),
    .frame       (frame),
    .frame_ready (frame_ready),
    .fifo_room   (fifo_room),
    .fifo_low    (fifo_low),
    .word_valid  (word_valid),
    .word        (word),
    .word_group  (word_group),
    .busy        (gearbox_busy)
  );

  // FIFO
  logic        modem_rst;
  logic        modem_rst_next;
  logic        fifo_empty;
  logic [63:0] read_data;
  logic        read_group;
  logic        fifo_busy;
  logic        unused_read_busy;
  logic        unused_read_busy_next;

  cdc_fifo #(
    .MACROS     (1),
    .SIDE_BITS  (1),
    .WRITE_SYNC (3),
    .READ_SYNC  (2)
  ) u_fifo (
    .test_en     (test_en),
    .wclk        (core_clk),
    .wclk_gated  (core_clk_gated),
    .wrst_own    (core_rst),
    .w_rst       (path_reset),
    .w_full      (unused_full),
    .w_room      (fifo_room),
    .w_low       (fifo_low),
    .w_en        (word_valid),
    .w_data      (word),
    .w_side      (word_group),
    .rclk        (eb_txc),
    .rclk_gated  (eb_txc),
    .rrst_own    (txc_rst),
    .r_rst       (modem_rst),
    .r_rst_next  (modem_rst_next),
    .r_empty     (fifo_empty),
    .r_en        (~modem_rst_next),
    .r_data      (read_data),
    .r_side      (read_group),
    .w_busy      (fifo_busy),
    .r_busy      (unused_read_busy),
    .r_busy_next (unused_read_busy_next)
  );

  assign busy = gearbox_busy | fifo_busy;

  // READ PIPELINE
  // The read side and the launch registers take the FIFO's read reset a cycle early, straight from the
  // synchronisers, because the read reset itself is a flop that follows them by one edge. No word is then
  // read or launched once the read side is in reset.
  logic lane_rst;
  logic read_pending;
  logic toggle;

  assign lane_rst = modem_rst_next | modem_rst;

  always_ff @(posedge eb_txc) begin
    if (lane_rst) begin
      read_pending <= 1'b0;
      toggle <= 1'b0;
    end else begin
      read_pending <= ~fifo_empty;
      toggle <= toggle ^ read_pending;
    end
  end

  // LAUNCH REGISTER
  // Lane order: ctl[3:0] above data[63:0]; with no word the lanes hold and only valid drops
  logic [67:0] launch;
  logic [67:0] launch_n;       // complement of launch
  logic        launch_clk;

  bnd_icg u_launch_icg (
    .clk     (eb_txc),
    .en      (read_pending | launch[64 + bnd_pkg::CTL_VALID]),
    .rst     (lane_rst),
    .test_en (test_en),
    .gclk    (launch_clk)
  );

  // The register holds the complement of the lanes, because the flops in use have only an inverted output.
  // That output then drives the output cell with no gate between.
  always_ff @(posedge launch_clk) begin
    if (lane_rst) begin
      launch_n <= '1;
    end else if (read_pending) begin
      launch_n <= ~{toggle, ^read_data, read_group, 1'b1, read_data};
    end else begin
      launch_n[64 + bnd_pkg::CTL_VALID] <= 1'b1;
    end
  end

  assign launch = ~launch_n;

  // OUTPUT CELLS
  // Both phase inputs take the same bit, so the cell passes it straight through and matches the clock cell
  for (genvar i = 0; i < 68; i++) begin : g_lane
    if (i < 64) begin : g_data
      bnd_ddr_out u_out (
        .clk    (eb_txc),
        .rise_d (launch[i]),
        .fall_d (launch[i]),
        .q      (eb_tx_data[i])
      );
    end else begin : g_ctl
      bnd_ddr_out u_out (
        .clk    (eb_txc),
        .rise_d (launch[i]),
        .fall_d (launch[i]),
        .q      (eb_tx_ctl[i-64])
      );
    end
  end

  bnd_ddr_out u_clock_out (
    .clk    (eb_txc),
    .rise_d (1'b1),
    .fall_d (1'b0),
    .q      (eb_tx_clk)
  );

endmodule
