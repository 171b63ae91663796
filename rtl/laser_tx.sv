// Laser transmit port: gearbox, two-clock FIFO and DDR lane launch on laser_txc.
module laser_tx (
  input  logic         core_clk,
  input  logic         core_clk_gated,
  input  logic         core_rst,
  input  logic         laser_txc,
  input  logic         txc_rst,
  input  logic         test_en,

  // FRAMES (core_clk)
  input  logic         frame_valid,
  input  logic [287:0] frame,
  output logic         frame_ready,
  output logic         path_reset,
  output logic         busy,

  // LANES
  output logic         laser_tx_clk,
  output logic [127:0] laser_tx_data,
  output logic [3:0]   laser_tx_ctl
);

  // GEARBOX
  logic         fifo_room;
  logic         fifo_low;
  logic         unused_full;
  logic         gearbox_busy;
  logic         word_valid;
  logic [255:0] word;
  logic         word_group;

  laser_gearbox u_gearbox (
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
  logic         modem_rst;
  logic         modem_rst_next;
  logic         fifo_empty;
  logic [255:0] read_data;
  logic         read_group;
  logic         read_parity;   // parity of read_data[127:0]
  logic         fifo_busy;
  logic         unused_read_busy;
  logic         unused_read_busy_next;

  // The parity of the high-phase half is formed at the write and kept in the side column, because the
  // high-phase register loads half a cycle after the macro read, too soon for a 128-bit XOR behind it.
  cdc_fifo #(
    .MACROS     (4),
    .SIDE_BITS  (2),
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
    .w_side      ({^word[127:0], word_group}),
    .rclk        (laser_txc),
    .rclk_gated  (laser_txc),
    .rrst_own    (txc_rst),
    .r_rst       (modem_rst),
    .r_rst_next  (modem_rst_next),
    .r_empty     (fifo_empty),
    .r_en        (~modem_rst_next),
    .r_data      (read_data),
    .r_side      ({read_parity, read_group}),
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

  always_ff @(posedge laser_txc) begin
    if (lane_rst) begin
      read_pending <= 1'b0;
      toggle <= 1'b0;
    end else begin
      read_pending <= ~fifo_empty;
      toggle <= toggle ^ read_pending;
    end
  end

  // LAUNCH REGISTERS
  // Each phase's bits are launched half a cycle before the phase opens: the high phase (word[127:0]) on the
  // falling edge before it and the low phase (word[255:128]) on the rising edge before it. The output cell
  // then hides every launch, and a lane changes only when its select does. With no word both hold the last
  // upper half, so idle lanes stay still.
  logic [131:0] high;
  logic [131:0] low;
  logic [131:0] high_n;        // complement of high
  logic [131:0] low_n;         // complement of low
  logic         txc_n;
  logic         high_clk;
  logic         low_clk;

  // The high-phase register needs an enable that is known only after the rising edge (a reset that starts in
  // this cycle), so its gate runs on the inverted clock and samples the enable in the high phase.
  assign txc_n = ~laser_txc;

  bnd_icg u_high_icg (
    .clk     (txc_n),
    .en      (read_pending | high[128 + bnd_pkg::CTL_VALID]),
    .rst     (lane_rst),
    .test_en (test_en),
    .gclk    (high_clk)
  );

  bnd_icg u_low_icg (
    .clk     (laser_txc),
    .en      (read_pending | low[128 + bnd_pkg::CTL_VALID]),
    .rst     (lane_rst),
    .test_en (test_en),
    .gclk    (low_clk)
  );

  // The launch registers hold the complement of the lane, because the flops in use have only an inverted
  // output. That output then drives the output cell with no gate between.
  // Lane order: ctl[3:0] above data[127:0]
  always_ff @(posedge high_clk) begin
    if (lane_rst) begin
      high_n <= '1;
    end else if (read_pending) begin
      high_n <= ~{toggle, read_parity, read_group, 1'b1, read_data[127:0]};
    end else begin
      high_n <= ~{low[131:129], 1'b0, low[127:0]};
    end
  end

  always_ff @(posedge low_clk) begin
    if (lane_rst) begin
      low_n <= '1;
    end else if (read_pending) begin
      low_n <= ~{toggle, ^read_data[255:128], read_group, 1'b1, read_data[255:128]};
    end else begin
      low_n <= ~{low[131:129], 1'b0, low[127:0]};
    end
  end

  assign high = ~high_n;
  assign low = ~low_n;

  // OUTPUT CELLS
  for (genvar i = 0; i < 132; i++) begin : g_lane
    if (i < 128) begin : g_data
      bnd_ddr_out u_out (
        .clk    (laser_txc),
        .rise_d (high[i]),
        .fall_d (low[i]),
        .q      (laser_tx_data[i])
      );
    end else begin : g_ctl
      bnd_ddr_out u_out (
        .clk    (laser_txc),
        .rise_d (high[i]),
        .fall_d (low[i]),
        .q      (laser_tx_ctl[i-128])
      );
    end
  end

  bnd_ddr_out u_clock_out (
    .clk    (laser_txc),
    .rise_d (1'b1),
    .fall_d (1'b0),
    .q      (laser_tx_clk)
  );

endmodule
