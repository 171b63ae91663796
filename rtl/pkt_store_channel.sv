// One pin channel of the packet store: eight cell banks with their write and read channel registers.
module pkt_store_channel
  import bnd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // WRITE FROM DISTRIBUTION REGISTER
  input  logic                 wr_valid,
  input  logic [2:0]           wr_bank,
  input  logic [7:0]           wr_addr,
  input  logic [DATA_BITS-1:0] wr_data,

  // READ REQUEST AT ISSUE
  input  logic                 rd_valid,
  input  logic [2:0]           rd_bank,
  input  logic [7:0]           rd_addr,

  // READ DATA TO SPINE
  output logic                 rd_data_valid,
  output logic [DATA_BITS-1:0] rd_data,

  // CLOCK GATE
  output logic                 busy
);

  localparam int CHANNEL_BANKS = 8;

  // WRITE CHANNEL REGISTER
  logic [CHANNEL_BANKS-1:0] wr_en_q;          // one-hot bank written this cycle
  logic [7:0]               wr_addr_q;
  logic [DATA_BITS-1:0]     wr_q;
  logic                     wr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_q <= '0;
    end else begin
      wr_en_q <= wr_valid ? CHANNEL_BANKS'(1) << wr_bank : '0;
    end
  end

  bnd_icg u_wr_icg (
    .clk     (clk),
    .en      (wr_valid),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_addr_q <= wr_addr;
    wr_q <= wr_data;
  end

  // READ ADDRESS REGISTER
  logic [CHANNEL_BANKS-1:0] rd_en_q;          // one-hot bank read this cycle
  logic [7:0]               rd_addr_q;
  logic                     rd_addr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= '0;
    end else begin
      rd_en_q <= rd_valid ? CHANNEL_BANKS'(1) << rd_bank : '0;
    end
  end

  bnd_icg u_rd_addr_icg (
    .clk     (clk),
    .en      (rd_valid),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (rd_addr_clk)
  );

  always_ff @(posedge rd_addr_clk) begin
    rd_addr_q <= rd_addr;
  end

  // BANKS
  logic [DATA_BITS-1:0] bank_data [CHANNEL_BANKS];

  for (genvar b = 0; b < CHANNEL_BANKS; b++) begin : g_bank
    logic [7:0] addr;

    assign addr = wr_en_q[b] ? wr_addr_q : rd_addr_q;

    bnd_ram_cell u_cell (
      .clk   (clk),
      .ce    (wr_en_q[b] | rd_en_q[b]),
      .we    (wr_en_q[b]),
      .addr  (addr),
      .wdata (wr_q),
      .rdata (bank_data[b])
    );
  end

  // The issuer keeps reads off a bank in the cycle that the bank is written
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((wr_en_q & rd_en_q) == '0)
        else $error("pkt_store: read and write meet in one bank, mask %b", wr_en_q & rd_en_q);
    end
  end

  // READ CHANNEL REGISTER
  // Only the bank read in the previous cycle is selected, because an idle bank's output is undefined.
  logic [CHANNEL_BANKS-1:0] rd_sel_q;
  logic                     rd_pending_q;     // some bank was read in the previous cycle
  logic [DATA_BITS-1:0]     bank_select;
  logic [DATA_BITS-1:0]     rd_q;
  logic                     rd_valid_q;
  logic                     rd_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_sel_q <= '0;
      rd_pending_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_sel_q <= rd_en_q;
      rd_pending_q <= |rd_en_q;
      rd_valid_q <= rd_pending_q;
    end
  end

  always_comb begin
    bank_select = '0;
    for (int b = 0; b < CHANNEL_BANKS; b++) begin
      bank_select = bank_select | (bank_data[b] & {DATA_BITS{rd_sel_q[b]}});
    end
  end

  bnd_icg u_rd_icg (
    .clk     (clk),
    .en      (rd_pending_q),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_q <= bank_select;
  end

  assign rd_data_valid = rd_valid_q;
  assign rd_data = rd_q;

  // CLOCK GATE TERMS
  assign busy = rd_valid_q | rd_pending_q | (|wr_en_q);

endmodule
