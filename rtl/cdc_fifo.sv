// Two-clock FIFO of 128 words on kit register files, Gray pointers and a sideband flop column.
module cdc_fifo #(
  parameter int MACROS = 1,
  parameter int SIDE_BITS = 1,
  parameter int WRITE_SYNC = 2,
  parameter int READ_SYNC = 2,
  parameter bit SIDE_LATE = 1'b0       // w_side follows w_en by one cycle
) (
  input  logic                   test_en,

  // WRITE SIDE
  input  logic                   wclk,
  input  logic                   wrst_own,
  output logic                   w_rst,
  output logic                   w_full,
  output logic                   w_room,     // three free entries a cycle ago
  input  logic                   w_en,
  input  logic [64*MACROS-1:0]   w_data,
  input  logic [SIDE_BITS-1:0]   w_side,     // with w_en, or a cycle later under SIDE_LATE

  // READ SIDE
  input  logic                   rclk,
  input  logic                   rrst_own,
  output logic                   r_rst,
  output logic                   r_empty,
  input  logic                   r_en,
  output logic [64*MACROS-1:0]   r_data,     // the cycle after r_en
  output logic [SIDE_BITS-1:0]   r_side      // the cycle after r_en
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

  assign w_rst = wrst_own | rrst_at_write;
  assign r_rst = rrst_own | wrst_at_read;

  // POINTERS
  logic [7:0] wbin;
  logic [7:0] wgray;
  logic [7:0] rbin;
  logic [7:0] rgray;
  logic [7:0] rgray_at_write;
  logic [7:0] wgray_at_read;
  logic       write;
  logic       read;

  bnd_sync #(.WIDTH(8), .STAGES(WRITE_SYNC)) u_rptr_sync (
    .clk (wclk),
    .d   (rgray),
    .q   (rgray_at_write)
  );

  bnd_sync #(.WIDTH(8), .STAGES(READ_SYNC)) u_wptr_sync (
    .clk (rclk),
    .d   (wgray),
    .q   (wgray_at_read)
  );

  // WRITE SIDE
  logic [7:0] full_gray;
  logic [7:0] rbin_at_write;
  logic [7:0] used;

  assign full_gray = {~rgray_at_write[7:6], rgray_at_write[5:0]};
  assign w_full = w_rst | (to_gray(wbin) == full_gray);
  assign write = w_en & ~w_full;

  // Registered room for a writer with two words in flight: one more write in each of the next three
  // cycles still fits. The read pointer goes to binary in a register stage of its own, which only makes
  // it older.
  always_ff @(posedge wclk) begin
    for (int i = 0; i < 8; i++) begin
      rbin_at_write[i] <= ^(rgray_at_write >> i);
    end
  end

  assign used = wbin - rbin_at_write;

  always_ff @(posedge wclk) begin
    if (w_rst) begin
      w_room <= 1'b0;
    end else begin
      w_room <= used <= 8'(DEPTH - 3);
    end
  end

  // The macro address moves at the write; the pointer seen by the reader moves once the column entry
  // is written too, which is a cycle later under SIDE_LATE
  logic       side_write;
  logic [6:0] side_addr;

  always_ff @(posedge wclk) begin
    if (w_rst) begin
      wbin <= '0;
    end else if (write) begin
      wbin <= wbin + 8'd1;
    end
  end

  if (SIDE_LATE) begin : g_late
    always_ff @(posedge wclk) begin
      if (w_rst) begin
        side_write <= 1'b0;
        wgray <= '0;
      end else begin
        side_write <= write;
        wgray <= to_gray(wbin);
      end
    end

    always_ff @(posedge wclk) begin
      side_addr <= wbin[6:0];
    end
  end else begin : g_early
    assign side_write = write;
    assign side_addr = wbin[6:0];

    always_ff @(posedge wclk) begin
      if (w_rst) begin
        wgray <= '0;
      end else if (write) begin
        wgray <= to_gray(wbin + 8'd1);
      end
    end
  end

  // READ SIDE
  assign r_empty = r_rst | (rgray == wgray_at_read);
  assign read = r_en & ~r_empty;

  always_ff @(posedge rclk) begin
    if (r_rst) begin
      rbin <= '0;
      rgray <= '0;
    end else if (read) begin
      rbin <= rbin + 8'd1;
      rgray <= to_gray(rbin + 8'd1);
    end
  end

  // DATA MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    bnd_regfile u_regfile (
      .wclk  (wclk),
      .we    (write),
      .waddr (wbin[6:0]),
      .wdata (w_data[64*m +: 64]),
      .rclk  (rclk),
      .re    (read),
      .raddr (rbin[6:0]),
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
      .clk     (wclk),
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

  always_ff @(posedge rclk) begin
    if (read) begin
      r_side <= column[rbin[6:0]];
    end
  end

endmodule
