// Event counter crossing: source events are counted in Gray code and replayed as single-cycle pulses.
module event_cross #(
  parameter int STAGES = 3
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_event,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_event
);

  // SOURCE COUNT
  logic [3:0] src_count;
  logic [3:0] src_gray;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      src_count <= '0;
      src_gray <= '0;
    end else if (src_event) begin
      src_count <= src_count + 4'd1;
      src_gray <= (src_count + 4'd1) ^ ((src_count + 4'd1) >> 1);
    end
  end

  // DESTINATION REPLAY
  // In reset the replay count follows the source, so that a reset on either side replays nothing
  logic [3:0] seen_gray;
  logic [3:0] seen;
  logic [3:0] replayed;

  bnd_sync #(.WIDTH(4), .STAGES(STAGES)) u_sync (
    .clk (dst_clk),
    .d   (src_gray),
    .q   (seen_gray)
  );

  assign seen = {seen_gray[3],
                 ^seen_gray[3:2],
                 ^seen_gray[3:1],
                 ^seen_gray[3:0]};

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      replayed <= seen;
      dst_event <= 1'b0;
    end else begin
      replayed <= replayed + {3'd0, replayed != seen};
      dst_event <= replayed != seen;
    end
  end

endmodule
