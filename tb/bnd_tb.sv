module bnd_tb;

  import bnd_model_pkg::*;

  // CLOCKS
  localparam real HCLK_NS = 2.5;
  localparam real MODEM_NS = 1.28;

  real core_ns = 0.68;
  bit core_hold = 0;                       // core_clk stays low while set
  logic core_clk = 0;
  logic hclk = 0;
  logic laser_rxc = 0;
  logic laser_txc = 0;
  logic eb_rxc = 0;
  logic eb_txc = 0;
  int seed = 1;
  bit [31:0] random_state = 32'h0BAD_5EED;
  longint core_cycle = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_phase(real period);
    return period * real'(next_random() % 1000) / 1000.0;
  endfunction

  initial begin
    real phase[6];
    void'($value$plusargs("period_ns=%f", core_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h0BAD_5EED ^ (seed * 32'h9E37_79B9);
    void'(next_random());
    phase[0] = random_phase(core_ns);
    phase[1] = random_phase(HCLK_NS);
    for (int i = 2; i < 6; i++) begin
      phase[i] = random_phase(MODEM_NS);
    end
    fork
      begin
        #(phase[0]);
        forever begin
          #(core_ns / 2.0);
          if (core_clk || !core_hold) core_clk = ~core_clk;
        end
      end
      begin #(phase[1]); forever #(HCLK_NS / 2.0) hclk = ~hclk; end
      begin #(phase[2]); forever #(MODEM_NS / 2.0) laser_rxc = ~laser_rxc; end
      begin #(phase[3]); forever #(MODEM_NS / 2.0) laser_txc = ~laser_txc; end
      begin #(phase[4]); forever #(MODEM_NS / 2.0) eb_rxc = ~eb_rxc; end
      begin #(phase[5]); forever #(MODEM_NS / 2.0) eb_txc = ~eb_txc; end
    join_none
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // RESETS
  localparam int R_CORE = 0;
  localparam int R_AHB = 1;
  localparam int R_LASER_RX = 2;
  localparam int R_LASER_TX = 3;
  localparam int R_EB_RX = 4;
  localparam int R_EB_TX = 5;

  logic rst_core_n = 0;
  logic hresetn = 0;
  logic rst_laser_rx_n = 0;
  logic rst_laser_tx_n = 0;
  logic rst_eb_rx_n = 0;
  logic rst_eb_tx_n = 0;
  real reset_asserted[6];
  real reset_released[6];
  bit reset_active[6];

  // Each pin is held for 64 core cycles, 16 of its own clock and 16 of every clock it clears.
  function automatic real reset_min_ns(int which);
    real length;
    length = 64.0 * core_ns;
    if (16.0 * MODEM_NS > length) length = 16.0 * MODEM_NS;
    if ((which == R_CORE || which == R_AHB) && 16.0 * HCLK_NS > length) length = 16.0 * HCLK_NS;
    return length;
  endfunction

  function automatic string reset_name(int which);
    case (which)
      R_CORE: return "rst_core_n";
      R_AHB: return "hresetn";
      R_LASER_RX: return "rst_laser_rx_n";
      R_LASER_TX: return "rst_laser_tx_n";
      R_EB_RX: return "rst_eb_rx_n";
      default: return "rst_eb_tx_n";
    endcase
  endfunction

  function automatic void set_pin(int which, logic value);
    case (which)
      R_CORE: rst_core_n = value;
      R_AHB: hresetn = value;
      R_LASER_RX: rst_laser_rx_n = value;
      R_LASER_TX: rst_laser_tx_n = value;
      R_EB_RX: rst_eb_rx_n = value;
      default: rst_eb_tx_n = value;
    endcase
  endfunction

  function automatic void assert_reset(int which);
    real now;
    now = $realtime;
    scoreboard.now_ns = now;
    if (reset_active[which]) return;
    reset_active[which] = 1;
    reset_asserted[which] = now;
    set_pin(which, 0);
    case (which)
      R_CORE: begin
        scoreboard.core_reset_assert(now);
        laser_far.dut_tx_reset = 1;
        eb_far.dut_tx_reset = 1;
        laser_far.receive_reset_begin();
        eb_far.receive_reset_begin();
      end
      R_AHB: scoreboard.ahb_in_reset = 1;
      R_LASER_RX: laser_far.receive_reset_begin();
      R_EB_RX: eb_far.receive_reset_begin();
      R_LASER_TX: begin
        laser_far.dut_tx_reset = 1;
        scoreboard.path_in_reset[LASER] = 1;
        scoreboard.config_changed(now, 20.0);
      end
      R_EB_TX: begin
        eb_far.dut_tx_reset = 1;
        scoreboard.path_in_reset[EBAND] = 1;
        scoreboard.config_changed(now, 20.0);
      end
      default: ;
    endcase
  endfunction

  // The receive side may lose frames around the reset, and the transmit side what it held.
  function automatic void release_reset(int which);
    real now;
    now = $realtime;
    scoreboard.now_ns = now;
    if (!reset_active[which]) return;
    reset_active[which] = 0;
    reset_released[which] = now;
    set_pin(which, 1);
    case (which)
      R_CORE: begin
        scoreboard.core_reset_release(reset_asserted[R_CORE], now);
        if (!reset_active[R_LASER_TX]) laser_far.dut_tx_reset = 0;
        if (!reset_active[R_EB_TX]) eb_far.dut_tx_reset = 0;
        if (!reset_active[R_LASER_RX]) laser_far.receive_reset_end(60.0);
        if (!reset_active[R_EB_RX]) eb_far.receive_reset_end(60.0);
        scoreboard.link_risk(LASER, reset_asserted[R_CORE] - 30.0, now + 60.0);
        scoreboard.link_risk(EBAND, reset_asserted[R_CORE] - 30.0, now + 60.0);
      end
      R_AHB: scoreboard.register_reset(now);
      R_LASER_RX: begin
        if (!reset_active[R_CORE]) laser_far.receive_reset_end(60.0);
        scoreboard.link_risk(LASER, reset_asserted[which] - 30.0, now + 60.0);
      end
      R_EB_RX: begin
        if (!reset_active[R_CORE]) eb_far.receive_reset_end(60.0);
        scoreboard.link_risk(EBAND, reset_asserted[which] - 30.0, now + 60.0);
      end
      R_LASER_TX: begin
        if (!reset_active[R_CORE]) laser_far.dut_tx_reset = 0;
        scoreboard.path_in_reset[LASER] = 0;
        scoreboard.path_blocked_until[LASER] = now + 30.0;
        scoreboard.config_changed(now, 30.0);
      end
      R_EB_TX: begin
        if (!reset_active[R_CORE]) eb_far.dut_tx_reset = 0;
        scoreboard.path_in_reset[EBAND] = 0;
        scoreboard.path_blocked_until[EBAND] = now + 30.0;
        scoreboard.config_changed(now, 30.0);
      end
      default: ;
    endcase
    if (which == R_LASER_TX || which == R_CORE) begin
      tx_excuse_at[LASER] = now + 30.0;
    end
    if (which == R_EB_TX || which == R_CORE) begin
      tx_excuse_at[EBAND] = now + 30.0;
    end
  endfunction

  // Packets accepted up to shortly after a transmit-side reset may have been lost inside.
  real tx_excuse_at[2] = '{0.0, 0.0};
  always @(posedge core_clk) begin
    for (int link = 0; link < 2; link++) begin
      if (tx_excuse_at[link] > 0.0 && $realtime >= tx_excuse_at[link]) begin
        scoreboard.tx_path_reset(link, $realtime);
        tx_excuse_at[link] = 0.0;
      end
    end
  end

  task automatic pulse_reset(int which, real length_ns);
    assert_reset(which);
    #(length_ns);
    release_reset(which);
  endtask

  // PORTS IN RESET
  // sw_in_ready and sw_out_valid are 0 from the assertion of rst_core_n until the synchroniser releases.
  // The pin is low from time 0 with no assertion, so the power-up reset is judged from its second edge.
  int core_reset_edges = 0;
  int core_run_edges = 100;
  bit core_reset_seen = 0;
  bit core_reset_fell = 0;

  function automatic void switch_ports_in_reset(string when);
    scoreboard.now_ns = $realtime;
    if (sw_in_ready !== 1'b0) begin
      scoreboard.error($sformatf("sw_in_ready is high %s", when));
    end
    if (sw_out_valid !== 1'b0) begin
      scoreboard.error($sformatf("sw_out_valid is high %s", when));
    end
  endfunction

  always @(negedge rst_core_n) begin
    if ($realtime > 0.0) begin
      core_reset_fell = 1;
      #0.01;
      if (!rst_core_n) switch_ports_in_reset("just after rst_core_n fell");
    end
  end

  always @(posedge core_clk) begin
    scoreboard.now_ns = $realtime;
    if (!rst_core_n) begin
      core_reset_seen = 1;
      core_reset_edges++;
      core_run_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_reset_fell = 0;
      core_run_edges++;
    end
    if (!rst_core_n && (core_reset_fell || core_reset_edges >= 2) && $realtime > reset_asserted[R_CORE]) begin
      switch_ports_in_reset("while the core is in reset");
    end else if (rst_core_n && core_reset_seen && core_run_edges <= 2) begin
      switch_ports_in_reset("before the core's reset synchroniser releases");
    end
  end

  // DEVICE UNDER TEST
  logic         sw_in_valid;
  logic         sw_in_ready;
  logic [3:0]   sw_in_ctx;
  logic [255:0] sw_in_data;
  logic         sw_out_valid;
  logic         sw_out_ready;
  logic [3:0]   sw_out_ctx;
  logic [255:0] sw_out_data;
  logic         fade_valid;
  logic [63:0]  fade_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [127:0] laser_rx_data;
  logic [3:0]   laser_rx_ctl;
  logic         laser_tx_clk;
  logic [127:0] laser_tx_data;
  logic [3:0]   laser_tx_ctl;
  logic [63:0]  eb_rx_data;
  logic [3:0]   eb_rx_ctl;
  logic         eb_tx_clk;
  logic [63:0]  eb_tx_data;
  logic [3:0]   eb_tx_ctl;
  logic [23:0]  scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  bnd dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .sw_in_valid    (sw_in_valid),
    .sw_in_ready    (sw_in_ready),
    .sw_in_ctx      (sw_in_ctx),
    .sw_in_data     (sw_in_data),
    .sw_out_valid   (sw_out_valid),
    .sw_out_ready   (sw_out_ready),
    .sw_out_ctx     (sw_out_ctx),
    .sw_out_data    (sw_out_data),
    .fade_valid     (fade_valid),
    .fade_data      (fade_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .laser_rxc      (laser_rxc),
    .rst_laser_rx_n (rst_laser_rx_n),
    .laser_rx_data  (laser_rx_data),
    .laser_rx_ctl   (laser_rx_ctl),
    .laser_txc      (laser_txc),
    .rst_laser_tx_n (rst_laser_tx_n),
    .laser_tx_clk   (laser_tx_clk),
    .laser_tx_data  (laser_tx_data),
    .laser_tx_ctl   (laser_tx_ctl),
    .eb_rxc         (eb_rxc),
    .rst_eb_rx_n    (rst_eb_rx_n),
    .eb_rx_data     (eb_rx_data),
    .eb_rx_ctl      (eb_rx_ctl),
    .eb_txc         (eb_txc),
    .rst_eb_tx_n    (rst_eb_tx_n),
    .eb_tx_clk      (eb_tx_clk),
    .eb_tx_data     (eb_tx_data),
    .eb_tx_ctl      (eb_tx_ctl),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (24'h000000),
    .scan_out       (scan_out)
  );

  // BENCH COMPONENTS
  bnd_switch_source source (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .sw_in_ready (sw_in_ready),
    .sw_in_valid (sw_in_valid),
    .sw_in_ctx   (sw_in_ctx),
    .sw_in_data  (sw_in_data)
  );

  bnd_switch_sink sink (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .sw_out_valid (sw_out_valid),
    .sw_out_ready (sw_out_ready),
    .sw_out_ctx   (sw_out_ctx),
    .sw_out_data  (sw_out_data)
  );

  bnd_fade_source fade (
    .core_clk   (core_clk),
    .fade_valid (fade_valid),
    .fade_data  (fade_data)
  );

  bnd_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  bnd_far_end #(.LINK(LASER), .LANES(128), .DDR(1)) laser_far (
    .txc     (laser_txc),
    .tx_clk  (laser_tx_clk),
    .tx_data (laser_tx_data),
    .tx_ctl  (laser_tx_ctl),
    .rxc     (laser_rxc),
    .rx_data (laser_rx_data),
    .rx_ctl  (laser_rx_ctl)
  );

  bnd_far_end #(.LINK(EBAND), .LANES(64), .DDR(0)) eb_far (
    .txc     (eb_txc),
    .tx_clk  (eb_tx_clk),
    .tx_data (eb_tx_data),
    .tx_ctl  (eb_tx_ctl),
    .rxc     (eb_rxc),
    .rx_data (eb_rx_data),
    .rx_ctl  (eb_rx_ctl)
  );

  bnd_tests tests ();

  // WATCHDOG
  // The test sets its own limit at time 0, and a plusarg overrides it.
  real watchdog_us = 200.0;
  initial begin
    #0.5;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0 - 0.5);
    $display("watchdog: run still going after %0.1f us, in step '%s'", watchdog_us, tests.step);
    scoreboard.errors++;
    $display("BENCH FAIL");
    $finish;
  end

  // RESTART
  // For a run of several tests: every reset pin stays low, and the next test asserts them again.
  function automatic void restart();
    core_hold = 0;
    core_cycle = 0;
    for (int r = 0; r < 6; r++) begin
      reset_active[r] = 0;
    end
    tx_excuse_at = '{0.0, 0.0};
  endfunction

  // VERDICT
  function automatic void finish_run();
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", scoreboard.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
