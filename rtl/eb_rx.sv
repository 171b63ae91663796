// E-band receive port: SDR lane capture on eb_rxc, two-clock FIFO and deframer.
module eb_rx (
  input  logic         core_clk,
  input  logic         core_clk_gated,
  input  logic         core_rst,
  input  logic         eb_rxc,
  input  logic         rxc_rst,
  input  logic         test_en,

  // LANES
  input  logic [63:0]  eb_rx_data,
  input  logic [3:0]   eb_rx_ctl,

  // FRAMES (core_clk)
  output logic         frame_valid,
  output logic [287:0] frame,
  output logic [31:0]  frame_header,
  output logic [63:0]  frame_block,
  output logic [7:0]   frame_crc,
  input  logic         frame_take,

  // COUNTER EVENTS (core_clk)
  output logic         good_event,
  output logic         bad_event,
  output logic         overflow_event,

  // CLOCK GATE (core_clk)
  output logic         busy,
  output logic         busy_next       // the FIFO read side is busy in the next cycle
);

  // CAPTURE
  logic [67:0] capture;

  always_ff @(posedge eb_rxc) begin
    capture <= {eb_rx_ctl, eb_rx_data};
  end

  // WORD CHECK
  // A word whose toggle did not flip, or that follows a word lost to overflow, is marked bad unless it
  // starts a group
  logic modem_rst;
  logic fifo_full;
  logic valid;
  logic group;
  logic parity_ok;
  logic in_sequence;
  logic word_ok;
  logic last_toggle;
  logic lost;
  logic overflow;

  assign valid = capture[64 + bnd_pkg::CTL_VALID];
  assign group = capture[64 + bnd_pkg::CTL_GROUP];
  assign parity_ok = ^capture[63:0] == capture[64 + bnd_pkg::CTL_PARITY];
  assign in_sequence = (capture[64 + bnd_pkg::CTL_TOGGLE] != last_toggle) & ~lost;
  assign word_ok = parity_ok & (group | in_sequence);
  assign overflow = valid & fifo_full & ~modem_rst;

  always_ff @(posedge eb_rxc) begin
    if (modem_rst) begin
      last_toggle <= 1'b0;
      lost <= 1'b0;
    end else if (valid) begin
      last_toggle <= capture[64 + bnd_pkg::CTL_TOGGLE];
      lost <= fifo_full;
    end
  end

  // FIFO
  logic        fifo_empty;
  logic        fifo_read;
  logic [63:0] fifo_data;
  logic [1:0]  fifo_side;
  logic        core_side_rst;
  logic        unused_room;
  logic        unused_low;
  logic        unused_rst_next;
  logic        unused_write_busy;
  logic        read_busy;
  logic        deframer_busy;

  cdc_fifo #(
    .MACROS     (1),
    .SIDE_BITS  (2),
    .WRITE_SYNC (2),
    .READ_SYNC  (3),
    .READ_GATED (1'b1)
  ) u_fifo (
    .test_en     (test_en),
    .wclk        (eb_rxc),
    .wclk_gated  (eb_rxc),
    .wrst_own    (rxc_rst),
    .w_rst       (modem_rst),
    .w_full      (fifo_full),
    .w_room      (unused_room),
    .w_low       (unused_low),
    .w_en        (valid),
    .w_data      (capture[63:0]),
    .w_side      ({word_ok, group}),
    .rclk        (core_clk),
    .rclk_gated  (core_clk_gated),
    .rrst_own    (core_rst),
    .r_rst       (core_side_rst),
    .r_rst_next  (unused_rst_next),
    .r_empty     (fifo_empty),
    .r_en        (fifo_read),
    .r_data      (fifo_data),
    .r_side      (fifo_side),
    .w_busy      (unused_write_busy),
    .r_busy      (read_busy),
    .r_busy_next (busy_next)
  );

  event_cross #(.STAGES(3)) u_overflow_cross (
    .src_clk   (eb_rxc),
    .src_rst   (modem_rst),
    .src_event (overflow),
    .dst_clk   (core_clk),
    .dst_rst   (core_side_rst),
    .dst_event (overflow_event)
  );

  // DEFRAMER
  eb_deframer u_deframer (
    .clk          (core_clk_gated),
    .rst          (core_side_rst),
    .test_en      (test_en),
    .fifo_empty   (fifo_empty),
    .fifo_read    (fifo_read),
    .fifo_data    (fifo_data),
    .fifo_side    (fifo_side),
    .frame_valid  (frame_valid),
    .frame        (frame),
    .frame_header (frame_header),
    .frame_block  (frame_block),
    .frame_crc    (frame_crc),
    .frame_take   (frame_take),
    .good_event   (good_event),
    .bad_event    (bad_event),
    .busy         (deframer_busy)
  );

  assign busy = read_busy | deframer_busy;

endmodule
