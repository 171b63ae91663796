// Transmit scheduler: holding register, sequence numbers, header and path choice.
module tx_sched #(
  parameter int CONTEXTS = 8
) (
  input  logic                  clk,
  input  logic                  gated_clk,      // clk behind the transmit gate
  input  logic                  rst,
  input  logic                  test_en,

  // SWITCH IN
  input  logic                  sw_in_valid,
  output logic                  sw_in_ready,
  input  logic [3:0]            sw_in_ctx,
  input  logic [255:0]          sw_in_data,

  // PREDICTION AND CONFIGURATION
  input  logic [7:0]            laser_weight,
  input  logic [7:0]            eb_weight,
  input  logic [7:0]            laser_fade,
  input  logic [7:0]            eb_fade,
  input  logic                  laser_enable,
  input  logic                  eb_enable,
  input  logic [8*CONTEXTS-1:0] thresh,
  input  logic [1:0]            epoch,

  // PATHS
  input  logic                  laser_ready,
  input  logic                  laser_reset,
  input  logic                  eb_ready,
  input  logic                  eb_reset,
  output logic [287:0]          frame,
  output logic                  laser_frame_valid,
  output logic                  eb_frame_valid,

  // COUNTER EVENTS
  output logic                  bad_ctx_event,
  output logic                  dup_event,
  output logic                  laser_sent_event,
  output logic                  eb_sent_event,

  // CLOCK GATE
  output logic                  busy
);

  // PREDICTION COPY
  // A second register stage, so that a prediction sampled at edge e steers decisions from edge e+2 on
  logic [7:0]          weight_l;
  logic [7:0]          weight_e;
  logic signed [8:0]   weight_diff;  // weight_l - weight_e
  logic [CONTEXTS-1:0] dup_want;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      weight_l <= bnd_pkg::LASER_WEIGHT_RESET;
      weight_e <= bnd_pkg::EB_WEIGHT_RESET;
      weight_diff <= 9'(bnd_pkg::LASER_WEIGHT_RESET) - 9'(bnd_pkg::EB_WEIGHT_RESET);
      dup_want <= '0;
    end else begin
      weight_l <= laser_weight;
      weight_e <= eb_weight;
      weight_diff <= {1'b0, laser_weight} - {1'b0, eb_weight};
      for (int c = 0; c < CONTEXTS; c++) begin
        dup_want[c] <= (laser_fade > thresh[8*c +: 8]) | (eb_fade > thresh[8*c +: 8]);
      end
    end
  end

  // HOLDING REGISTER
  // Two entries: head (m_) and skid (s_); sw_in_ready means the skid entry will be free
  logic                m_valid;
  logic                m_bad;
  logic [3:0]          m_ctx;
  logic [CONTEXTS-1:0] m_select;     // one-hot context, zero when out of range
  logic [255:0]        m_data;
  logic                s_valid;
  logic                s_bad;
  logic [3:0]          s_ctx;
  logic [CONTEXTS-1:0] s_select;
  logic [255:0]        s_data;
  logic                in_bad;
  logic [CONTEXTS-1:0] in_select;
  logic                accept;
  logic                pop;
  logic                m_load;
  logic                s_load;
  logic                m_valid_next;
  logic                s_valid_next;
  logic                m_clk;
  logic                s_clk;

  assign in_bad = 32'(sw_in_ctx) >= CONTEXTS;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      in_select[c] = sw_in_ctx == c[3:0];
    end
  end

  assign accept = sw_in_valid & sw_in_ready;
  assign m_load = (pop | ~m_valid) & (s_valid | accept);
  assign s_load = accept & m_valid & (s_valid ? pop : ~pop);
  assign m_valid_next = (m_valid & ~pop) | s_valid | accept;
  assign s_valid_next = s_valid ? (~pop | accept) : (accept & m_valid & ~pop);

  bnd_icg u_m_icg (
    .clk     (clk),
    .en      (m_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (m_clk)
  );

  bnd_icg u_s_icg (
    .clk     (clk),
    .en      (s_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (s_clk)
  );

  always_ff @(posedge m_clk) begin
    if (s_valid) begin
      m_bad <= s_bad;
      m_ctx <= s_ctx;
      m_select <= s_select;
      m_data <= s_data;
    end else begin
      m_bad <= in_bad;
      m_ctx <= sw_in_ctx;
      m_select <= in_select;
      m_data <= sw_in_data;
    end
  end

  always_ff @(posedge s_clk) begin
    s_bad <= in_bad;
    s_ctx <= sw_in_ctx;
    s_select <= in_select;
    s_data <= sw_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      s_valid <= 1'b0;
      sw_in_ready <= 1'b0;
    end else begin
      m_valid <= m_valid_next;
      s_valid <= s_valid_next;
      sw_in_ready <= ~s_valid_next;
    end
  end

  // PATH CHOICE
  // x is the laser deficit; the E-band deficit is -x, so the laser wins when 2x + wl - we >= 0. After
  // either update x stays within -255..255, whatever the weights.
  logic signed [8:0]  x;
  logic               usable_l;
  logic               usable_e;
  logic               win_l;
  logic               dup_sel;
  logic               dup;
  logic               to_l;
  logic               to_e;
  logic               go;

  assign usable_l = laser_enable & ~laser_reset & (weight_l != 8'd0);
  assign usable_e = eb_enable & ~eb_reset & (weight_e != 8'd0);
  assign win_l = ($signed({x[8], x, 1'b0}) + $signed({{2{weight_diff[8]}}, weight_diff})) >= 0;

  assign dup_sel = |(dup_want & m_select);

  assign dup = dup_sel & usable_l & usable_e;
  assign to_l = dup | (usable_l & (~usable_e | win_l));
  assign to_e = dup | (usable_e & (~usable_l | ~win_l));
  assign go = m_valid & ~m_bad & (to_l | to_e) & (~to_l | laser_ready) & (~to_e | eb_ready);
  assign pop = go | (m_valid & m_bad);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      x <= '0;
    end else if (go & ~dup & usable_l & usable_e) begin
      if (win_l) begin
        x <= x - $signed({1'b0, weight_e});
      end else begin
        x <= x + $signed({1'b0, weight_l});
      end
    end
  end

  // SEQUENCE NUMBERS
  // One counter per context; restart_done is set once the context has sent its first 512 packets
  logic [15:0]         seq [CONTEXTS];
  logic [CONTEXTS-1:0] restart_done;
  logic [15:0]         seq_sel;
  logic                done_sel;

  always_comb begin
    seq_sel = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      seq_sel = seq_sel | (seq[c] & {16{m_select[c]}});
    end
  end

  assign done_sel = |(restart_done & m_select);

  // Carries are written as wide ANDs, because synthesis built the plain increment as a ripple chain
  function automatic logic [15:0] increment(input logic [15:0] value);
    logic [15:0] result;
    logic [15:0] below;
    for (int i = 0; i < 16; i++) begin
      below = (16'd1 << i) - 16'd1;
      result[i] = value[i] ^ ((value & below) == below);
    end
    return result;
  endfunction

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_seq
    logic        seq_clk;
    logic [15:0] count;
    logic        done;

    bnd_icg u_icg (
      .clk     (gated_clk),
      .en      (go & m_select[c]),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      if (rst) begin
        count <= '0;
        done <= 1'b0;
      end else begin
        count <= increment(count);
        done <= done | (count[8:0] == 9'd511);
      end
    end

    assign seq[c] = count;
    assign restart_done[c] = done;
  end

  // HEADER AND CHECK
  logic [23:0] header;
  logic [7:0]  check;

  assign header = {epoch, ~done_sel, dup, m_ctx, seq_sel};

  frame_crc u_crc (
    .frame ({m_data, 8'd0, header}),
    .crc   (check)
  );

  assign frame = {m_data, check, header};

  assign laser_frame_valid = go & to_l;
  assign eb_frame_valid = go & to_e;

  // COUNTER EVENTS
  // Registered, so that the decision logic ends here; counts trail by one cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bad_ctx_event <= 1'b0;
      dup_event <= 1'b0;
      laser_sent_event <= 1'b0;
      eb_sent_event <= 1'b0;
    end else begin
      bad_ctx_event <= m_valid & m_bad;
      dup_event <= go & dup;
      laser_sent_event <= laser_frame_valid;
      eb_sent_event <= eb_frame_valid;
    end
  end

  // CLOCK GATE TERMS
  // The holding register stays on the plain clock, because sw_in_ready offers a free entry in every
  // cycle and the transfer must not wait for the gate. Everything behind it moves only with a packet in
  // the head entry or an event still to clear.
  assign busy = m_valid | bad_ctx_event | dup_event | laser_sent_event | eb_sent_event;

endmodule
