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
    .word_valid  (word_valid),
    .word        (word),
    .word_group  (word_group),
    .busy        (gearbox_busy)
  );

  // FIFO
  logic         modem_rst;
  logic         fifo_empty;
  logic [255:0] read_data;
  logic         read_group;
  logic         fifo_busy;
  logic         unused_read_busy;
  logic         unused_read_busy_next;

  cdc_fifo #(
    .MACROS     (4),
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
    .w_en        (word_valid),
    .w_data      (word),
    .w_side      (word_group),
    .rclk        (laser_txc),
    .rclk_gated  (laser_txc),
    .rrst_own    (txc_rst),
    .r_rst       (modem_rst),
    .r_empty     (fifo_empty),
    .r_en        (1'b1),
    .r_data      (read_data),
    .r_side      (read_group),
    .w_busy      (fifo_busy),
    .r_busy      (unused_read_busy),
    .r_busy_next (unused_read_busy_next)
  );

  assign busy = gearbox_busy | fifo_busy;

  // READ PIPELINE
  logic read_pending;
  logic toggle;

  always_ff @(posedge laser_txc) begin
    if (modem_rst) begin
      read_pending <= 1'b0;
      toggle <= 1'b0;
    end else begin
      read_pending <= ~fifo_empty;
      toggle <= toggle ^ read_pending;
    end
  end

  // LAUNCH REGISTERS
  // The rising-edge register drives the high phase (word[127:0]); the falling-edge register drives the low
  // phase from the staged upper half. With no word both hold the last upper half, so idle lanes stay still.
  logic [128:0] stage;         // parity and word[255:128]
  logic [131:0] rise;
  logic [131:0] fall;
  logic [131:0] rise_n;        // complement of rise
  logic [131:0] fall_n;        // complement of fall
  logic         stage_clk;
  logic         launch_clk;

  bnd_icg u_stage_icg (
    .clk     (laser_txc),
    .en      (read_pending),
    .rst     (modem_rst),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  bnd_icg u_launch_icg (
    .clk     (laser_txc),
    .en      (read_pending | rise[128 + bnd_pkg::CTL_VALID]),
    .rst     (modem_rst),
    .test_en (test_en),
    .gclk    (launch_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (modem_rst) begin
      stage <= '0;
    end else begin
      stage <= {^read_data[255:128], read_data[255:128]};
    end
  end

  // The launch registers hold the complement of the lane, because the flops in use have only an inverted
  // output. That output then drives the output cell with no gate between.
  // Lane order: ctl[3:0] above data[127:0]
  always_ff @(posedge launch_clk) begin
    if (modem_rst) begin
      rise_n <= '1;
    end else if (read_pending) begin
      rise_n <= ~{toggle, ^read_data[127:0], read_group, 1'b1, read_data[127:0]};
    end else begin
      rise_n <= ~{fall[131:129], 1'b0, fall[127:0]};
    end
  end

  // No reset here: a word in flight at reset entry still gets its low phase, and zeros follow
  always_ff @(negedge launch_clk) begin
    fall_n <= ~{rise[131], stage[128], rise[129:128], stage[127:0]};
  end

  assign rise = ~rise_n;
  assign fall = ~fall_n;

  // OUTPUT CELLS
  for (genvar i = 0; i < 132; i++) begin : g_lane
    if (i < 128) begin : g_data
      bnd_ddr_out u_out (
        .clk    (laser_txc),
        .rise_d (rise[i]),
        .fall_d (fall[i]),
        .q      (laser_tx_data[i])
      );
    end else begin : g_ctl
      bnd_ddr_out u_out (
        .clk    (laser_txc),
        .rise_d (rise[i]),
        .fall_d (fall[i]),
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
