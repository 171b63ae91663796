// Output lane cell: kit AO222 that selects the rising-phase bit while clk is high and the falling-phase bit while it is low.
module bnd_ddr_out (
  input  logic clk,
  input  logic rise_d,
  input  logic fall_d,
  output logic q
);

  logic clk_n;

  INVx1_ASAP7_75t_L u_inv (
    .A (clk),
    .Y (clk_n)
  );

  // The third product term covers the select change while both bits are 1, so a lane held at 1 does not glitch
  AO222x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (rise_d),
    .B1 (clk_n),
    .B2 (fall_d),
    .C1 (rise_d),
    .C2 (fall_d),
    .Y  (q)
  );

endmodule
