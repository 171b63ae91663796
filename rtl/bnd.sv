// Bonding engine top: transmit scheduler, modem ports, reorder and packet store.
module bnd #(
  parameter int CONTEXTS = 8
) (
  // CORE CLOCK
  input  logic         core_clk,
  input  logic         rst_core_n,

  // SWITCH IN
  input  logic         sw_in_valid,
  output logic         sw_in_ready,
  input  logic [3:0]   sw_in_ctx,
  input  logic [255:0] sw_in_data,

  // SWITCH OUT
  output logic         sw_out_valid,
  input  logic         sw_out_ready,
  output logic [3:0]   sw_out_ctx,
  output logic [255:0] sw_out_data,

  // FADE PREDICTIONS
  input  logic         fade_valid,
  input  logic [63:0]  fade_data,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // LASER RECEIVE
  input  logic         laser_rxc,
  input  logic         rst_laser_rx_n,
  input  logic [127:0] laser_rx_data,
  input  logic [3:0]   laser_rx_ctl,

  // LASER TRANSMIT
  input  logic         laser_txc,
  input  logic         rst_laser_tx_n,
  output logic         laser_tx_clk,
  output logic [127:0] laser_tx_data,
  output logic [3:0]   laser_tx_ctl,

  // E-BAND RECEIVE
  input  logic         eb_rxc,
  input  logic         rst_eb_rx_n,
  input  logic [63:0]  eb_rx_data,
  input  logic [3:0]   eb_rx_ctl,

  // E-BAND TRANSMIT
  input  logic         eb_txc,
  input  logic         rst_eb_tx_n,
  output logic         eb_tx_clk,
  output logic [63:0]  eb_tx_data,
  output logic [3:0]   eb_tx_ctl,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

endmodule
