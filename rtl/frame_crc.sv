// Frame check byte as a flat XOR of selected frame bits, equal to bnd_pkg::frame_crc8.
module frame_crc (
  input  logic [287:0] frame,
  output logic [7:0]   crc
);

  // The check is linear in the frame bits, so each output bit is the parity of the bits whose single-bit
  // frame sets it. Written as a loop, the same function maps to a 280-stage chain.
  function automatic logic [287:0] tap_mask(input logic [2:0] bit_index);
    logic [287:0] mask;
    logic [7:0]   single;
    for (int j = 0; j < 288; j++) begin
      single = bnd_pkg::frame_crc8(288'd1 << j);
      mask[j] = single[bit_index];
    end
    return mask;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [287:0] MASK = tap_mask(3'(b));
    assign crc[b] = ^(frame & MASK);
  end

endmodule
