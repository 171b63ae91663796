// Shared sizes, frame layout and register map of the bonding engine.
package bnd_pkg;

  // FRAME
  localparam int DATA_BITS = 256;
  localparam int HDR_BITS = 32;
  localparam int FRAME_BITS = HDR_BITS + DATA_BITS;
  localparam int SEQ_BITS = 16;
  localparam int CTX_BITS = 4;
  localparam int EPOCH_BITS = 2;

  localparam int HDR_SEQ_LSB = 0;
  localparam int HDR_CTX_LSB = 16;
  localparam int HDR_DUP = 20;
  localparam int HDR_RESTART = 21;
  localparam int HDR_EPOCH_LSB = 22;
  localparam int HDR_CHECK_LSB = 24;

  // REORDER AND STORE
  localparam int WINDOW = 512;
  localparam int RESTART_SPAN = 512;
  localparam int CELLS = 4096;
  localparam int CELL_BITS = 12;
  localparam int BANKS = 16;
  localparam int TIME_BITS = 16;
  localparam int DESC_BITS = 34;

  // PACKET STORE TIMING (cycles after issue)
  localparam int PKT_WR_DELAY = 2;
  localparam int PKT_RD_DELAY = 1;
  localparam int PKT_RD_LATENCY = 4;

  // LINK WORDS
  localparam int LASER_WORD_BITS = 256;
  localparam int EB_WORD_BITS = 64;
  localparam int GROUP_WORDS = 9;
  localparam int CTL_VALID = 0;
  localparam int CTL_GROUP = 1;
  localparam int CTL_PARITY = 2;
  localparam int CTL_TOGGLE = 3;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_EPOCH = 12'h010;
  localparam logic [11:0] REG_THRESH = 12'h020;
  localparam logic [11:0] REG_COUNT = 12'h100;
  localparam logic [11:0] REG_SKEW = 12'h300;
  localparam logic [31:0] ID_VALUE = 32'h424E_4401;
  localparam logic [31:0] CTRL_RESET = 32'h0000_000F;
  localparam logic [15:0] TIMEOUT_RESET = 16'h2000;
  localparam logic [7:0] THRESH_RESET = 8'hFF;

  // COUNTERS
  localparam int COUNT_PER_CTX = 8;
  localparam int CNT_DELIVERED = 0;
  localparam int CNT_LOST = 1;
  localparam int CNT_DUP_DROP = 2;
  localparam int CNT_LATE_DROP = 3;
  localparam int CNT_RANGE_DROP = 4;
  localparam int CNT_NOCELL_DROP = 5;
  localparam int CNT_RESTART_DROP = 6;
  localparam int CNT_GLOBAL_BASE = 72;
  localparam int CNT_LASER_RX_GOOD = 0;
  localparam int CNT_EB_RX_GOOD = 1;
  localparam int CNT_LASER_RX_BAD = 2;
  localparam int CNT_EB_RX_BAD = 3;
  localparam int CNT_RX_BAD_CTX = 4;
  localparam int CNT_TX_BAD_CTX = 5;
  localparam int CNT_LASER_TX_FRAMES = 6;
  localparam int CNT_EB_TX_FRAMES = 7;
  localparam int CNT_DUP_SENT = 8;
  localparam int CNT_LASER_RX_OVERFLOW = 9;
  localparam int CNT_EB_RX_OVERFLOW = 10;
  localparam int GLOBAL_COUNTERS = 11;
  localparam int COUNTERS = CNT_GLOBAL_BASE + GLOBAL_COUNTERS;

  // FADE PREDICTION
  localparam logic [7:0] LASER_WEIGHT_RESET = 8'd204;
  localparam logic [7:0] EB_WEIGHT_RESET = 8'd51;

  // SEQUENCE AND TIME ARITHMETIC
  // Differences and compares of 16-bit sequence numbers and times are written as a carry-prefix network
  // of four levels, so that synthesis keeps a fast form however much slack its own estimate sees.
  function automatic logic [16:0] prefix_add(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [16:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 16; span = span * 2) begin
      logic [15:0] next_generate;
      logic [15:0] next_propagate;
      for (int i = 0; i < 16; i++) begin
        if (i >= span) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
          next_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end else begin
          next_generate[i] = group_generate[i];
          next_propagate[i] = group_propagate[i];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry[0] = carry_in;
    for (int i = 1; i <= 16; i++) begin
      carry[i] = group_generate[i - 1];
    end
    return {carry[16], propagate_bits ^ carry[15:0]};
  endfunction

  // a - b modulo 65536
  function automatic logic [15:0] seq_diff(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = prefix_add(a, ~b, 1'b1);
    return sum[15:0];
  endfunction

  // a >= b as unsigned numbers
  function automatic logic seq_ge(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = prefix_add(a, ~b, 1'b1);
    return sum[16];
  endfunction

  // Frame check: CRC-8 (x^8+x^2+x+1), zero start, header bits 23:0 then the packet, LSB first
  function automatic logic [7:0] frame_crc8(input logic [FRAME_BITS-1:0] frame);
    logic [7:0] crc;
    logic [279:0] bits;
    logic feedback;
    bits = {frame[FRAME_BITS-1:HDR_BITS], frame[23:0]};
    crc = 8'h00;
    for (int i = 0; i < 280; i++) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

endpackage
