// Reset synchroniser: asynchronous assertion, release after two edges of clk.
module bnd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] chain;
  logic       pin_rst;
  logic       chain_rst;
  logic       func_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= 2'b00;
    end else begin
      chain <= {chain[0], 1'b1};
    end
  end

  // SCAN BYPASS
  // Scan mode takes the pin directly, because no scan flop has an asynchronous reset. The select is a
  // kit cell so that synthesis cannot merge the raw pin into the logic behind it, where case analysis
  // on scan_mode would no longer cut it off.
  INVx1_ASAP7_75t_L u_pin_inv (
    .A (rst_n),
    .Y (pin_rst)
  );

  INVx1_ASAP7_75t_L u_chain_inv (
    .A (chain[1]),
    .Y (chain_rst)
  );

  INVx1_ASAP7_75t_L u_mode_inv (
    .A (scan_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (scan_mode),
    .A2 (pin_rst),
    .B1 (func_mode),
    .B2 (chain_rst),
    .Y  (rst)
  );

endmodule
