// Reset synchroniser: asynchronous assertion, release after two edges of clk.
module bnd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= 2'b00;
    end else begin
      chain <= {chain[0], 1'b1};
    end
  end

  // Scan mode takes the pin directly, because no scan flop has an asynchronous reset
  assign rst = scan_mode ? ~rst_n : ~chain[1];

endmodule
