// Frame check: recomputes the CRC-8 of a received frame and compares it with the header's check byte.
module frame_check (
  input  logic [287:0] frame,
  output logic         ok
);

  logic [7:0] crc;

  frame_crc u_crc (
    .frame (frame),
    .crc   (crc)
  );

  assign ok = crc == frame[bnd_pkg::HDR_CHECK_LSB +: 8];

endmodule
