// Two-entry frame output of a deframer: the head drives the consumer, the second entry absorbs a wait cycle.
module frame_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         in_load,      // a frame is offered; gates the registers
  input  logic         in_valid,     // and it passed its check
  input  logic [287:0] in_frame,
  output logic [1:0]   free,

  output logic         frame_valid,
  output logic [287:0] frame,
  input  logic         frame_take
);

  logic         spare_valid;
  logic [287:0] spare;
  logic         take;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign take = frame_take & frame_valid;
  // The registers load on an offer and only the valid flags wait for the check, which comes late. A failed
  // frame loaded this way is never marked valid.
  assign head_load = (take | ~frame_valid) & (spare_valid | in_load);
  assign spare_load = in_load & frame_valid & ~take;
  assign free = 2'd2 - {1'b0, frame_valid} - {1'b0, spare_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      frame_valid <= (frame_valid & ~take) | spare_valid | in_valid;
      spare_valid <= spare_valid ? ~take : (spare_load & in_valid);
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
  end

  always_ff @(posedge spare_clk) begin
    spare <= in_frame;
  end

endmodule
