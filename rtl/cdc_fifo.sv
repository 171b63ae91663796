// Two-clock FIFO of 128 words on kit register files, Gray pointers and a sideband flop column.
module cdc_fifo #(
  parameter int MACROS = 1,
  parameter int SIDE_BITS = 1,
  parameter int WRITE_SYNC = 2,
  parameter int READ_SYNC = 2,
  parameter bit SIDE_LATE = 1'b0,      // w_side follows w_en by one cycle
  parameter bit READ_GATED = 1'b0      // r_busy_next is formed, for a gate high in the reader's clock tree
) (
  input  logic                   test_en,

  // WRITE SIDE
  input  logic                   wclk,
  input  logic                   wclk_gated, // wclk behind the writer's coarse gate
  input  logic                   wrst_own,
  output logic                   w_rst,
  output logic                   w_full,
  output logic                   w_room,     // three free entries a cycle ago
  output logic                   w_low,      // under half full a cycle ago
  input  logic                   w_en,
  input  logic [64*MACROS-1:0]   w_data,
  input  logic [SIDE_BITS-1:0]   w_side,     // with w_en, or a cycle later under SIDE_LATE
  output logic                   w_busy,     // the write side can change at the next wclk edge

  // READ SIDE
  input  logic                   rclk,
  input  logic                   rclk_gated, // rclk behind the reader's coarse gate
  input  logic                   rrst_own,
  output logic                   r_rst,
  output logic                   r_rst_next, // r_rst of the next cycle
  output logic                   r_empty,
  input  logic                   r_en,
  output logic [64*MACROS-1:0]   r_data,     // the cycle after r_en
  output logic [SIDE_BITS-1:0]   r_side,     // the cycle after r_en
  output logic                   r_busy,     // the read side can change at the next rclk edge
  output logic                   r_busy_next // r_busy of the next cycle, under READ_GATED
);

  localparam int DEPTH = 128;

  function automatic logic [7:0] to_gray(input logic [7:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // RESETS
  // Each side stays in reset while the other side's own reset is seen, so both pointers restart together
  logic wrst_at_read;
  logic rrst_at_write;

  bnd_sync #(.WIDTH(1), .STAGES(READ_SYNC)) u_wrst_sync (
    .clk (rclk),
    .d   (wrst_own),
    .q   (wrst_at_read)
  );

  bnd_sync #(.WIDTH(1), .STAGES(WRITE_SYNC)) u_rrst_sync (
    .clk (wclk),
    .d   (rrst_own),
    .q   (rrst_at_write)
  );

  // Each side's reset comes from a flop of its own, which keeps the core reset tree out of the pointer
  // enables. It follows its sources by one cycle.
  always_ff @(posedge wclk) begin
    w_rst <= wrst_own | rrst_at_write;
  end

  assign r_rst_next = rrst_own | wrst_at_read;

  always_ff @(posedge rclk) begin
    r_rst <= r_rst_next;
  end

  // POINTERS
  logic [6:0] wbin;            // macro write address
  logic [7:0] wgray;
  logic [6:0] rbin;            // macro read address
  logic [7:0] rgray;
  logic [7:0] rgray_at_write;
  logic [7:0] wgray_at_read;
  logic       write;
  logic       read;
  logic       write_step;
  logic       read_step;

  bnd_sync #(.WIDTH(8), .STAGES(WRITE_SYNC)) u_rptr_sync (
    .clk (wclk),
    .d   (rgray),
    .q   (rgray_at_write)
  );

  // Behind a gate the last stage of the write pointer's synchroniser is kept here, so that the read
  // side sees a cycle ahead whether it will hold a word
  logic [7:0] wgray_early;

  if (READ_GATED) begin : g_split_sync
    bnd_sync #(.WIDTH(8), .STAGES(READ_SYNC - 1)) u_wptr_sync (
      .clk (rclk),
      .d   (wgray),
      .q   (wgray_early)
    );

    always_ff @(posedge rclk) begin
      wgray_at_read <= wgray_early;
    end
  end else begin : g_sync
    bnd_sync #(.WIDTH(8), .STAGES(READ_SYNC)) u_wptr_sync (
      .clk (rclk),
      .d   (wgray),
      .q   (wgray_at_read)
    );

    assign wgray_early = wgray_at_read;
  end

  // WRITE SIDE
  // Full is a register: the next pointer and its Gray code are kept ready, so the compare with the
  // synchronised read pointer ends at a flop. It is one cycle older than the read pointer, so it can only
  // hold full a cycle longer.
  logic [7:0] full_gray;
  logic [7:0] wbin_next;       // next write pointer, binary
  logic [7:0] wgray_now;       // write pointer, Gray
  logic [7:0] wgray_next;      // next write pointer, Gray
  logic       full;
  logic [7:0] room_bin;        // write pointer for the room count
  logic [7:0] rbin_at_write;
  logic [7:0] used;

  assign full_gray = {~rgray_at_write[7:6], rgray_at_write[5:0]};

  // The pointers take the reset first, so their enable leaves the reset out and stays short. The
  // macros and the column never write in reset.
  assign w_full = w_rst | full;
  assign write_step = w_en & ~full;
  assign write = write_step & ~w_rst;

  always_ff @(posedge wclk_gated) begin
    if (w_rst) begin
      wbin <= '0;
      wbin_next <= 8'd1;
      wgray_next <= to_gray(8'd1);
      room_bin <= '0;
    end else if (write_step) begin
      wbin <= wbin_next[6:0];
      wbin_next <= wbin_next + 8'd1;
      wgray_next <= to_gray(wbin_next + 8'd1);
      room_bin <= wbin_next;
    end
  end

  always_ff @(posedge wclk_gated) begin
    if (w_rst) begin
      full <= 1'b0;
    end else if (write_step) begin
      full <= wgray_next == full_gray;
    end else begin
      full <= wgray_now == full_gray;
    end
  end

  // Registered room for a writer with two words in flight: one more write in each of the next three
  // cycles still fits. The read pointer goes to binary in a register stage of its own, which only makes
  // it older.
  always_ff @(posedge wclk_gated) begin
    for (int i = 0; i < 8; i++) begin
      rbin_at_write[i] <= ^(rgray_at_write >> i);
    end
  end

  assign used = room_bin - rbin_at_write;

  always_ff @(posedge wclk_gated) begin
    if (w_rst) begin
      w_room <= 1'b0;
      w_low <= 1'b0;
    end else begin
      w_room <= used <= 8'(DEPTH - 3);
      w_low <= used < 8'(DEPTH / 2);
    end
  end

  // The macro address moves at the write; the pointer seen by the reader moves once the column entry
  // is written too, which is a cycle later under SIDE_LATE
  logic       side_write;
  logic [6:0] side_addr;

  if (SIDE_LATE) begin : g_late
    always_ff @(posedge wclk_gated) begin
      if (w_rst) begin
        wgray_now <= '0;
      end else if (write_step) begin
        wgray_now <= wgray_next;
      end
    end

    always_ff @(posedge wclk_gated) begin
      if (w_rst) begin
        side_write <= 1'b0;
        wgray <= '0;
      end else begin
        side_write <= write;
        wgray <= wgray_now;
      end
    end

    always_ff @(posedge wclk_gated) begin
      side_addr <= wbin;
    end
  end else begin : g_early
    assign side_write = write;
    assign side_addr = wbin;
    assign wgray_now = wgray;

    always_ff @(posedge wclk_gated) begin
      if (w_rst) begin
        wgray <= '0;
      end else if (write_step) begin
        wgray <= wgray_next;
      end
    end
  end

  // READ SIDE
  // Empty stays a compare of two registers, so that a word is readable in the cycle its pointer leaves the
  // synchroniser and the receive latency is unchanged
  logic [7:0]  rbin_next;      // next read pointer, binary
  logic [7:0]  rgray_next;     // next read pointer, Gray
  logic        empty;
  logic [7:0]  read_group;     // one-hot of rbin[6:4]
  logic [15:0] read_entry;     // one-hot of rbin[3:0]

  assign empty = rgray == wgray_at_read;
  assign r_empty = r_rst | empty;
  assign read_step = r_en & ~empty;
  assign read = read_step & ~r_rst;

  always_ff @(posedge rclk_gated) begin
    if (r_rst) begin
      rbin <= '0;
      rbin_next <= 8'd1;
      rgray <= '0;
      rgray_next <= to_gray(8'd1);
      read_group <= 8'd1;
      read_entry <= 16'd1;
    end else if (read_step) begin
      rbin <= rbin_next[6:0];
      rbin_next <= rbin_next + 8'd1;
      rgray <= rgray_next;
      rgray_next <= to_gray(rbin_next + 8'd1);
      read_group <= 8'd1 << rbin_next[6:4];
      read_entry <= 16'd1 << rbin_next[3:0];
    end
  end

  // GATE TERMS
  // The write side moves until the synchronised read pointer has caught up with the last write, and
  // its room and full flags trail that pointer by two cycles. The read side moves only on a word.
  assign w_busy = w_rst | (wgray_now != rgray_at_write);

  assign r_busy = r_rst | ~empty;

  // Behind a gate the reader registers r_busy_next itself, so the gate's enable starts at a flop of its
  // own. It is formed from the pointers that the next edge will give, and the read pointer moves only on
  // an edge that r_busy opened.
  if (READ_GATED) begin : g_read_next
    logic [7:0] rgray_after;

    assign rgray_after = r_rst ? 8'd0 : (read_step ? rgray_next : rgray);
    assign r_busy_next = rrst_own | wrst_at_read | (rgray_after != wgray_early);
  end else begin : g_read_now
    assign r_busy_next = r_busy;
  end

  // DATA MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    bnd_regfile u_regfile (
      .wclk  (wclk_gated),
      .we    (write),
      .waddr (wbin),
      .wdata (w_data[64*m +: 64]),
      .rclk  (rclk_gated),
      .re    (read),
      .raddr (rbin),
      .rdata (r_data[64*m +: 64])
    );
  end

  // SIDEBAND COLUMN
  // Eight gated groups of 16 entries, so that only the group being written sees the clock
  logic [SIDE_BITS-1:0] column [DEPTH];

  for (genvar g = 0; g < 8; g++) begin : g_column
    logic                 group_clk;
    logic [SIDE_BITS-1:0] entry [16];

    bnd_icg u_icg (
      .clk     (wclk_gated),
      .en      (side_write & (side_addr[6:4] == g[2:0])),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int e = 0; e < 16; e++) begin
        if (side_addr[3:0] == e[3:0]) begin
          entry[e] <= w_side;
        end
      end
    end

    for (genvar e = 0; e < 16; e++) begin : g_entry
      assign column[16*g + e] = entry[e];
    end
  end

  // Column read by the one-hot read address, an AND-OR of two levels in place of a 128-way mux
  logic [SIDE_BITS-1:0] group_side [8];
  logic [SIDE_BITS-1:0] side_read;

  always_comb begin
    side_read = '0;
    for (int g = 0; g < 8; g++) begin
      group_side[g] = '0;
      for (int e = 0; e < 16; e++) begin
        group_side[g] = group_side[g] | (column[16*g + e] & {SIDE_BITS{read_entry[e]}});
      end
      side_read = side_read | (group_side[g] & {SIDE_BITS{read_group[g]}});
    end
  end

  always_ff @(posedge rclk_gated) begin
    if (read) begin
      r_side <= side_read;
    end
  end

endmodule
