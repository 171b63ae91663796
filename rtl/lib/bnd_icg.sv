// Clock gate: kit ICG cell, test enable on scan_en, domain reset forces it open.
module bnd_icg (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  // Reset opens the gate so that synchronous resets reach the gated registers
  logic enable;
  assign enable = en | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
