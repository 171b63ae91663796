// Packet store: sixteen cell banks in two pin channels behind the write and read crossbars.
module pkt_store
  import bnd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // WRITE PORT
  input  logic                 wr_valid,
  input  logic [CELL_BITS-1:0] wr_cell,
  input  logic [DATA_BITS-1:0] wr_data,

  // READ PORT
  input  logic                 rd_valid,
  input  logic [CELL_BITS-1:0] rd_cell,
  input  logic [7:0]           rd_tag,
  output logic                 rd_data_valid,
  output logic [DATA_BITS-1:0] rd_data,
  output logic [7:0]           rd_data_tag,

  // CLOCK GATE
  output logic                 busy
);

  // Cell number is {address, bank}, and bank[3] picks the channel
  localparam int BANK_LSB = 0;
  localparam int ADDR_LSB = 4;
  localparam int CHANNEL_BIT = 3;

  // WRITE DISTRIBUTION REGISTER
  logic                 wr_dist_valid_q;
  logic [CELL_BITS-1:0] wr_dist_cell_q;
  logic [DATA_BITS-1:0] wr_dist_q;
  logic                 wr_dist_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_dist_valid_q <= 1'b0;
    end else begin
      wr_dist_valid_q <= wr_valid;
    end
  end

  bnd_icg u_wr_dist_icg (
    .clk     (clk),
    .en      (wr_valid),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (wr_dist_clk)
  );

  always_ff @(posedge wr_dist_clk) begin
    wr_dist_cell_q <= wr_cell;
    wr_dist_q <= wr_data;
  end

  // CHANNELS
  logic                 ch1_wr_valid;
  logic                 ch2_wr_valid;
  logic                 ch1_rd_valid;
  logic                 ch2_rd_valid;
  logic                 ch1_data_valid;
  logic                 ch2_data_valid;
  logic [DATA_BITS-1:0] ch1_data;
  logic [DATA_BITS-1:0] ch2_data;
  logic                 ch1_busy;
  logic                 ch2_busy;

  assign ch1_wr_valid = wr_dist_valid_q & ~wr_dist_cell_q[CHANNEL_BIT];
  assign ch2_wr_valid = wr_dist_valid_q & wr_dist_cell_q[CHANNEL_BIT];
  assign ch1_rd_valid = rd_valid & ~rd_cell[CHANNEL_BIT];
  assign ch2_rd_valid = rd_valid & rd_cell[CHANNEL_BIT];

  pkt_store_channel u_ch1 (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .wr_valid      (ch1_wr_valid),
    .wr_bank       (wr_dist_cell_q[BANK_LSB +: 3]),
    .wr_addr       (wr_dist_cell_q[ADDR_LSB +: 8]),
    .wr_data       (wr_dist_q),
    .rd_valid      (ch1_rd_valid),
    .rd_bank       (rd_cell[BANK_LSB +: 3]),
    .rd_addr       (rd_cell[ADDR_LSB +: 8]),
    .rd_data_valid (ch1_data_valid),
    .rd_data       (ch1_data),
    .busy          (ch1_busy)
  );

  pkt_store_channel u_ch2 (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .wr_valid      (ch2_wr_valid),
    .wr_bank       (wr_dist_cell_q[BANK_LSB +: 3]),
    .wr_addr       (wr_dist_cell_q[ADDR_LSB +: 8]),
    .wr_data       (wr_dist_q),
    .rd_valid      (ch2_rd_valid),
    .rd_bank       (rd_cell[BANK_LSB +: 3]),
    .rd_addr       (rd_cell[ADDR_LSB +: 8]),
    .rd_data_valid (ch2_data_valid),
    .rd_data       (ch2_data),
    .busy          (ch2_busy)
  );

  // READ TAG PIPELINE
  // The tag waits at the west side for the data, three stages, then goes out with the spine register.
  logic [1:0] tag_valid_q;
  logic [2:0] tag_en;
  logic [7:0] tag_d [3];
  logic [7:0] tag_q [3];
  logic [2:0] tag_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[0], rd_valid};
    end
  end

  assign tag_en = {tag_valid_q, rd_valid};
  assign tag_d[0] = rd_tag;
  assign tag_d[1] = tag_q[0];
  assign tag_d[2] = tag_q[1];

  for (genvar s = 0; s < 3; s++) begin : g_tag
    bnd_icg u_tag_icg (
      .clk     (clk),
      .en      (tag_en[s]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (tag_clk[s])
    );

    logic [7:0] stage_q;

    always_ff @(posedge tag_clk[s]) begin
      stage_q <= tag_d[s];
    end

    assign tag_q[s] = stage_q;
  end

  // SPINE REGISTER
  logic                 spine_valid_q;
  logic [DATA_BITS-1:0] spine_q;
  logic [7:0]           spine_tag_q;
  logic                 spine_clk;
  logic                 spine_en;

  assign spine_en = ch1_data_valid | ch2_data_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= spine_en;
    end
  end

  bnd_icg u_spine_icg (
    .clk     (clk),
    .en      (spine_en),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_q <= ch2_data_valid ? ch2_data : ch1_data;
    spine_tag_q <= tag_q[2];
  end

  assign rd_data_valid = spine_valid_q;
  assign rd_data = spine_q;
  assign rd_data_tag = spine_tag_q;

  // CLOCK GATE TERMS
  assign busy = wr_dist_valid_q | spine_valid_q | (|tag_valid_q) | ch1_busy | ch2_busy;

endmodule
