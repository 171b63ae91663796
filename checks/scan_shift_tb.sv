// Shifts a pattern through every scan chain of the netlist and prints scan_in and scan_out each cycle.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD = 5.0;  // 200 MHz shift
  localparam int CHAINS = 24;

  // PORTS
  logic         shift_clk;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic         sw_in_ready;
  logic         sw_out_valid;
  logic [3:0]   sw_out_ctx;
  logic [255:0] sw_out_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         laser_tx_clk;
  logic [127:0] laser_tx_data;
  logic [3:0]   laser_tx_ctl;
  logic         eb_tx_clk;
  logic [63:0]  eb_tx_data;
  logic [3:0]   eb_tx_ctl;

  // Every clock port takes the shift clock, so that each chain shifts on its own clock and edge.
  bnd dut (
    .core_clk       (shift_clk),
    .rst_core_n     (1'b1),
    .sw_in_valid    (1'b0),
    .sw_in_ready    (sw_in_ready),
    .sw_in_ctx      (4'd0),
    .sw_in_data     (256'd0),
    .sw_out_valid   (sw_out_valid),
    .sw_out_ready   (1'b0),
    .sw_out_ctx     (sw_out_ctx),
    .sw_out_data    (sw_out_data),
    .fade_valid     (1'b0),
    .fade_data      (64'd0),
    .hclk           (shift_clk),
    .hresetn        (1'b1),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd0),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .laser_rxc      (shift_clk),
    .rst_laser_rx_n (1'b1),
    .laser_rx_data  (128'd0),
    .laser_rx_ctl   (4'd0),
    .laser_txc      (shift_clk),
    .rst_laser_tx_n (1'b1),
    .laser_tx_clk   (laser_tx_clk),
    .laser_tx_data  (laser_tx_data),
    .laser_tx_ctl   (laser_tx_ctl),
    .eb_rxc         (shift_clk),
    .rst_eb_rx_n    (1'b1),
    .eb_rx_data     (64'd0),
    .eb_rx_ctl      (4'd0),
    .eb_txc         (shift_clk),
    .rst_eb_tx_n    (1'b1),
    .eb_tx_clk      (eb_tx_clk),
    .eb_tx_data     (eb_tx_data),
    .eb_tx_ctl      (eb_tx_ctl),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Five segments, each longer than the longest chain: zeros, ones, 0011 repeated, and two of random bits
  // from a separate LFSR per chain, so that a chain that reaches the wrong scan_out does not match.
  function automatic logic pattern_bit(int chain, int cycle, int segment, ref logic [31:0] lfsr);
    case (cycle / segment)
      0: return 1'b0;
      1: return 1'b1;
      2: return cycle[1];
      default: begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        return lfsr[0];
      end
    endcase
  endfunction

  logic [23:0] observed;
  int segment;
  int cycles;
  logic [31:0] lfsr [CHAINS];

  initial begin
    if (!$value$plusargs("segment=%d", segment) || segment < 8) begin
      $display("SCAN ERROR no +segment");
      $finish;
    end
    cycles = 5 * segment;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * (chain + 1);

    shift_clk = 1'b1;
    scan_in = '0;

    // The clock gates' latches start unknown and settle in the first low phase, so a few edges go first.
    repeat (4) begin
      #(PERIOD * 0.50);
      shift_clk = 1'b0;
      #(PERIOD * 0.50);
      shift_clk = 1'b1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD * 0.20);
      observed = scan_out;
      #(PERIOD * 0.05);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, cycle, segment, lfsr[chain]);
      $display("SCAN %0d %b %b", cycle, scan_in, observed);
      #(PERIOD * 0.25);
      shift_clk = 1'b0;
      #(PERIOD * 0.50);
      shift_clk = 1'b1;
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
