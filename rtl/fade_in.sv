// Fade prediction register: keeps the latest prediction from the link monitor.
module fade_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        fade_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fade_data,        // bits 63:32 reserved
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]  laser_weight,
  output logic [7:0]  eb_weight,
  output logic [7:0]  laser_fade,
  output logic [7:0]  eb_fade,
  output logic        update           // a prediction was taken at the last edge
);

  logic fade_clk;

  bnd_icg u_icg (
    .clk     (clk),
    .en      (fade_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (fade_clk)
  );

  always_ff @(posedge fade_clk) begin
    if (rst) begin
      laser_weight <= bnd_pkg::LASER_WEIGHT_RESET;
      eb_weight <= bnd_pkg::EB_WEIGHT_RESET;
      laser_fade <= '0;
      eb_fade <= '0;
    end else begin
      laser_weight <= fade_data[7:0];
      eb_weight <= fade_data[15:8];
      laser_fade <= fade_data[23:16];
      eb_fade <= fade_data[31:24];
    end
  end

  // Load flag for the transmit clock gate
  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
    end else begin
      update <= fade_valid;
    end
  end

endmodule
