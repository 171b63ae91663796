// Frame check: compares the check byte computed by the deframer with the one in the header.
module frame_check (
  input  logic [31:0] header,
  input  logic [7:0]  crc,
  output logic        ok
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused = header;
  assign ok = crc == header[bnd_pkg::HDR_CHECK_LSB +: 8];

endmodule
