// Four-state run from unknown state: every reset at its minimum length, then control outputs must be known.
`timescale 1ns/1ps
module reset_x_tb;

  // CLOCKS
  // Periods of the specification, with the two modem clocks at unrelated phases
  localparam real CORE_PERIOD = 0.68;
  localparam real HCLK_PERIOD = 2.5;
  localparam real MODEM_PERIOD = 1.28;
  localparam real RESET_LENGTH = 43.52;  // 64 core_clk cycles, the minimum for every reset
  localparam real IDLE_AFTER = 1000.0;
  localparam real TRAFFIC_LENGTH = 2000.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic laser_txc = 1'b0;
  logic eb_txc = 1'b0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  initial begin #0.41; forever #(MODEM_PERIOD / 2) laser_txc = ~laser_txc; end
  initial begin #0.53; forever #(MODEM_PERIOD / 2) eb_txc = ~eb_txc; end

  // RESETS
  logic rst_core_n;
  logic hresetn;
  logic rst_laser_rx_n;
  logic rst_laser_tx_n;
  logic rst_eb_rx_n;
  logic rst_eb_tx_n;

  // OUTPUTS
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
  logic [23:0]  scan_out;

  // LOOPBACK
  // Each transmit port feeds its own receive port from the start, with the forwarded clock delayed by a
  // quarter period so that it samples the middle of each data phase.
  logic         laser_rx_clock;
  logic         eb_rx_clock;

  assign #(MODEM_PERIOD / 4) laser_rx_clock = laser_tx_clk;
  assign #(MODEM_PERIOD / 4) eb_rx_clock = eb_tx_clk;

  // SWITCH TRAFFIC
  bit           traffic = 1'b0;
  logic         sw_in_valid = 1'b0;
  logic [3:0]   sw_in_ctx = '0;
  logic [255:0] sw_in_data = '0;
  int           sent = 0;
  int           delivered = 0;

  // No bus transfers. The switch input is idle until the traffic starts.
  bnd dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .sw_in_valid    (sw_in_valid),
    .sw_in_ready    (sw_in_ready),
    .sw_in_ctx      (sw_in_ctx),
    .sw_in_data     (sw_in_data),
    .sw_out_valid   (sw_out_valid),
    .sw_out_ready   (1'b1),
    .sw_out_ctx     (sw_out_ctx),
    .sw_out_data    (sw_out_data),
    .fade_valid     (1'b0),
    .fade_data      (64'd0),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .laser_rxc      (laser_rx_clock),
    .rst_laser_rx_n (rst_laser_rx_n),
    .laser_rx_data  (laser_tx_data),
    .laser_rx_ctl   (laser_tx_ctl),
    .laser_txc      (laser_txc),
    .rst_laser_tx_n (rst_laser_tx_n),
    .laser_tx_clk   (laser_tx_clk),
    .laser_tx_data  (laser_tx_data),
    .laser_tx_ctl   (laser_tx_ctl),
    .eb_rxc         (eb_rx_clock),
    .rst_eb_rx_n    (rst_eb_rx_n),
    .eb_rx_data     (eb_tx_data),
    .eb_rx_ctl      (eb_tx_ctl),
    .eb_txc         (eb_txc),
    .rst_eb_tx_n    (rst_eb_tx_n),
    .eb_tx_clk      (eb_tx_clk),
    .eb_tx_data     (eb_tx_data),
    .eb_tx_ctl      (eb_tx_ctl),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // CHECKED OUTPUTS
  // Handshakes, bus response, link control lanes, forwarded clocks, and the transmit lanes, which the
  // interface holds at 0 in reset. sw_out_ctx counts only while sw_out_valid is high, and the data outputs
  // of the switch and the bus are left out.
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"sw_in_ready", "sw_out_valid", "hreadyout", "hresp", "laser_tx_clk",
                             "laser_tx_ctl", "laser_tx_data", "eb_tx_clk", "eb_tx_ctl", "eb_tx_data",
                             "sw_out_ctx"};
  logic [OUTPUTS-1:0] unknown;
  assign unknown = {sw_out_valid === 1'b1 && $isunknown(sw_out_ctx),
                    $isunknown(eb_tx_data), $isunknown(eb_tx_ctl), $isunknown(eb_tx_clk),
                    $isunknown(laser_tx_data), $isunknown(laser_tx_ctl), $isunknown(laser_tx_clk),
                    $isunknown(hresp), $isunknown(hreadyout), $isunknown(sw_out_valid),
                    $isunknown(sw_in_ready)};

  // Samples every 20 ps, so that each phase of every clock is seen.
  bit checking = 1'b0;
  int core_cycle = 0;
  int samples = 0;
  int bad [OUTPUTS];
  always @(posedge core_clk) if (checking) core_cycle++;

  initial begin
    forever begin
      #0.02;
      if (checking) begin
        samples++;
        for (int i = 0; i < OUTPUTS; i++) begin
          if (unknown[i]) begin
            bad[i]++;
            if (bad[i] <= 3) $display("RESETX unknown %s at %.2f ns, core_clk cycle %0d after release", names[i], $realtime, core_cycle);
          end
        end
      end
    end
  end

  // Packets offered back to back to contexts 0 to 2, which exist at every accepted CONTEXTS
  always @(posedge core_clk) begin
    if (sw_in_valid && sw_in_ready === 1'b1) sent++;
    if (sw_out_valid === 1'b1) delivered++;
    if (traffic && (!sw_in_valid || sw_in_ready === 1'b1)) begin
      sw_in_valid <= 1'b1;
      sw_in_ctx <= 4'($urandom_range(0, 2));
      sw_in_data <= {8{$urandom}};
    end else if (!traffic) begin
      sw_in_valid <= 1'b0;
    end
  end

  // SEQUENCE
  // Outputs still unknown just before the first clock edge show that the run starts from unknown state.
  initial begin
    {rst_core_n, hresetn, rst_laser_rx_n, rst_laser_tx_n, rst_eb_rx_n, rst_eb_tx_n} = '0;
    #0.1;
    $display("RESETX start %0d outputs unknown", $countones(unknown));
    #(RESET_LENGTH - 0.1);
    {rst_core_n, hresetn, rst_laser_rx_n, rst_laser_tx_n, rst_eb_rx_n, rst_eb_tx_n} = '1;
    checking = 1'b1;
    #(IDLE_AFTER);
    traffic = 1'b1;
    #(TRAFFIC_LENGTH);
    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) $display("RESETX output %s unknown in %0d of %0d samples", names[i], bad[i], samples);
    $display("RESETX traffic %0d packets sent, %0d delivered", sent, delivered);
    $display("RESETX done %0d core_clk cycles", core_cycle);
    $finish;
  end

endmodule
