// Descriptor placement: entry {context, slot} to macro and word, interleaved over every macro.
module rx_desc_map #(
  parameter int CONTEXTS = 8
) (
  input  logic [3:0] ctx,
  input  logic [8:0] slot,
  output logic [4:0] macro,
  output logic [7:0] addr
);

  localparam int MACROS = 2 * CONTEXTS;

  // Linear entry number L = ctx * 512 + slot; macro = L mod MACROS, word = L div MACROS
  logic [12:0] linear;

  assign linear = {ctx, slot};
  assign macro = 5'(linear % 13'(MACROS));
  assign addr = 8'(linear / 13'(MACROS));

endmodule
