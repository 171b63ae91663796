// Two-entry frame output of a deframer: the head drives the consumer, the second entry absorbs a wait cycle.
module frame_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_load,      // a frame is offered
  input  logic [287:0] in_frame,
  input  logic [7:0]   in_crc,       // check byte computed over in_frame
  output logic [1:0]   free,

  output logic         frame_valid,
  output logic [287:0] frame,
  output logic [31:0]  frame_header,  // copy of frame[31:0] for the header decode of the consumer
  output logic [63:0]  frame_block,   // one-hot of the header's seq[8:3], for the window lookup
  output logic [7:0]   frame_crc,
  input  logic         frame_take
);

  logic         spare_valid;
  logic [287:0] spare;
  logic [7:0]   spare_crc;
  logic         take;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign take = frame_take & frame_valid;
  // Every frame is queued with its computed check byte, and the consumer compares it with the header,
  // so the check never reaches the valid flags.
  assign head_load = (take | ~frame_valid) & (spare_valid | in_load);
  assign spare_load = in_load & frame_valid & ~take;
  assign free = 2'd2 - {1'b0, frame_valid} - {1'b0, spare_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      frame_valid <= (frame_valid & ~take) | spare_valid | in_load;
      spare_valid <= spare_valid ? ~take : spare_load;
    end
  end

  bnd_icg u_head_icg (
    .clk     (clk),
    .en      (head_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  bnd_icg u_spare_icg (
    .clk     (clk),
    .en      (spare_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    frame <= spare_valid ? spare : in_frame;
    frame_header <= spare_valid ? spare[31:0] : in_frame[31:0];
    frame_block <= 64'd1 << (spare_valid ? spare[bnd_pkg::HDR_SEQ_LSB + 3 +: 6]
                                         : in_frame[bnd_pkg::HDR_SEQ_LSB + 3 +: 6]);
    frame_crc <= spare_valid ? spare_crc : in_crc;
  end

  always_ff @(posedge spare_clk) begin
    spare <= in_frame;
    spare_crc <= in_crc;
  end

endmodule
