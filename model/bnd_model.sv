package bnd_model_pkg;

  // FRAME AND WINDOW
  localparam int FRAME_BITS = 288;
  localparam int WINDOW = 512;
  localparam int RESTART_SPAN = 512;
  localparam int MAX_CONTEXTS = 16;
  localparam int GROUP_WORDS = 9;

  // LINKS
  localparam int LASER = 0;
  localparam int EBAND = 1;

  // LINK FAULTS
  localparam int NO_FAULT = 0;
  localparam int LOSE_WORD = 1;            // word not sent, toggle still advances
  localparam int FLIP_VALID = 2;           // valid lane flipped on a word
  localparam int FLIP_PARITY = 3;          // parity lane flipped in one phase
  localparam int FLIP_DATA = 4;            // one data lane flipped
  localparam int FLIP_DATA_PAIR = 5;       // two data lanes flipped in one phase
  localparam int FAR_RESET = 6;            // far-end transmit reset after the word
  localparam int SPURIOUS_WORD = 7;        // valid lane flipped on an idle cycle

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_EPOCH = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h020;
  localparam logic [11:0] ADDR_COUNT = 12'h100;
  localparam logic [11:0] ADDR_SKEW = 12'h300;
  localparam logic [31:0] ID_VALUE = 32'h424E_4401;
  localparam int CTRL_DEFAULT = 'hF;
  localparam int TIMEOUT_DEFAULT = 'h2000;
  localparam int THRESH_DEFAULT = 'hFF;

  // COUNTER INDICES
  localparam int SLOTS = 8;
  localparam int C_DELIVERED = 0;
  localparam int C_LOST = 1;
  localparam int C_DUPLICATE = 2;
  localparam int C_LATE = 3;
  localparam int C_RANGE = 4;
  localparam int C_NO_CELL = 5;
  localparam int C_RESTART = 6;
  localparam int COUNT_CONTEXTS = 9;          // counter slots exist for nine contexts
  localparam int G_LASER_GOOD = 72;
  localparam int G_EB_GOOD = 73;
  localparam int G_LASER_BAD = 74;
  localparam int G_EB_BAD = 75;
  localparam int G_RX_CONTEXT = 76;
  localparam int G_TX_CONTEXT = 77;
  localparam int G_LASER_SENT = 78;
  localparam int G_EB_SENT = 79;
  localparam int G_DUP_SENT = 80;
  localparam int G_LASER_OVERFLOW = 81;
  localparam int G_EB_OVERFLOW = 82;
  localparam int COUNTERS = 83;

  // FRAME CHECK
  // Written from the definition (x^8+x^2+x+1, zero start, header bits 23:0 then 287:32, first bit first).
  function automatic logic [7:0] crc8(input logic [FRAME_BITS-1:0] frame);
    logic [7:0] remainder;
    logic in_bit;
    remainder = 8'h00;
    for (int i = 0; i < FRAME_BITS; i++) begin
      if (i < 24 || i >= 32) begin
        in_bit = frame[i] ^ remainder[7];
        remainder = remainder << 1;
        remainder[0] = in_bit;
        remainder[1] = remainder[1] ^ in_bit;
        remainder[2] = remainder[2] ^ in_bit;
      end
    end
    return remainder;
  endfunction

  // PAYLOADS
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // The tag in bits 31:0 names the packet, and the rest follows from the tag.
  function automatic logic [255:0] payload_of(input int unsigned tag);
    logic [255:0] payload;
    for (int i = 0; i < 4; i++) begin
      payload[64*i +: 64] = mix64({32'(i) + 32'h5EED_0000, tag});
    end
    payload[31:0] = tag;
    return payload;
  endfunction

  function automatic logic [FRAME_BITS-1:0] build_frame(input int seq, input int ctx, input bit dup,
                                                         input bit restart, input int epoch,
                                                         input logic [255:0] payload);
    logic [FRAME_BITS-1:0] frame;
    frame = '0;
    frame[15:0] = seq[15:0];
    frame[19:16] = ctx[3:0];
    frame[20] = dup;
    frame[21] = restart;
    frame[23:22] = epoch[1:0];
    frame[287:32] = payload;
    frame[31:24] = crc8(frame);
    return frame;
  endfunction

  // The design's own frame check function must agree with the definition above.
  function automatic bit crc8_matches_package();
    logic [FRAME_BITS-1:0] frame;
    // known answer: header 0x620001 and a packet of 1 give 0x7F
    frame = '0;
    frame[23:0] = 24'h620001;
    frame[32] = 1'b1;
    if (crc8(frame) != 8'h7F || bnd_pkg::frame_crc8(frame) != 8'h7F) begin
      return 0;
    end
    for (int i = 0; i < 32; i++) begin
      frame = {payload_of(i * 7919 + 1), 32'(mix64(64'(i)))};
      if (crc8(frame) != bnd_pkg::frame_crc8(frame)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // SEQUENCE AND EPOCH ARITHMETIC
  function automatic int seq_diff(input int a, input int b);
    logic [15:0] d;
    d = 16'(a - b);
    return int'($signed(d));
  endfunction

  function automatic bit epoch_newer(input int e, input int current);
    int d;
    d = (e - current) & 3;
    return d == 1 || d == 2;
  endfunction

  function automatic bit epoch_older(input int e, input int current);
    return ((e - current) & 3) == 3;
  endfunction

  // SCOREBOARD
  class bnd_model;

    int contexts = 8;
    real core_ns = 0.68;
    int timeout_cycles = TIMEOUT_DEFAULT;
    real margin_ns = 30.0;
    int errors = 0;
    int error_print_limit = 20;
    real now_ns = 0.0;
    bit debug = 0;
    int unsigned debug_tag = 0;

    // packets by tag
    typedef struct {
      int ctx;
      int seq;
      int epoch;
      bit restart;
      bit dup;
      bit dup_strict;
      int source;                 // 0 our transmitter, 1 far-end generator
      int generation;
      int life;                   // far-end power cycles before the packet was numbered
      real accepted;
      bit [1:0] seen;
      bit [1:0] excused;
      int arrivals;
      real last_arrival;
      bit delivered;
      real delivered_at;
      bit path_strict;            // configuration settled from acceptance to sending
      int weight_laser;
      int weight_eb;
      bit [1:0] usable;
    } packet_t;
    packet_t packets[int unsigned];
    int unsigned tag_count = 0;

    // transmit state
    int generation = 0;
    int tx_count[MAX_CONTEXTS];
    int tx_epoch = -1;
    int epoch_register = -1;
    bit core_in_reset = 0;
    bit ahb_in_reset = 0;
    real core_released_at = -1.0e9;
    real register_reset_at = -1.0e9;
    int tx_last_seq[2][MAX_CONTEXTS];
    bit tx_last_valid[2][MAX_CONTEXTS];
    int unsigned tx_pending[$];
    int ctrl = CTRL_DEFAULT;
    int weight[2] = '{204, 51};
    int fade[2] = '{0, 0};
    int thresh[MAX_CONTEXTS];
    real config_settled_at = 0.0;
    real path_blocked_until[2] = '{0.0, 0.0};
    bit [1:0] path_in_reset = 2'b00;
    int deficit[2] = '{0, 0};
    bit swrr_known = 1;
    int unsigned decisions[$];
    int timeout_previous = TIMEOUT_DEFAULT;
    real timeout_changed_at = -1.0e9;

    // receive state
    typedef struct {
      real t;
      int unsigned tag;
      int seq;
      int epoch;
      int link;
      bit risk;
    } arrival_t;
    arrival_t arrival_log[MAX_CONTEXTS][$];
    typedef struct {
      real t;
      int seq;
      int epoch;
      int unsigned tag;
    } delivery_t;
    delivery_t delivery_log[MAX_CONTEXTS][$];
    typedef struct {
      real a;
      real b;
    } span_t;
    span_t context_spans[MAX_CONTEXTS][$];
    span_t link_spans[2][$];
    real core_resets[$];
    int far_life = 0;
    real far_resets[$];
    int last_life[MAX_CONTEXTS];
    int current_epoch[MAX_CONTEXTS];
    bit last_valid[MAX_CONTEXTS];
    int last_seq[MAX_CONTEXTS];
    int last_epoch[MAX_CONTEXTS];
    bit resync[MAX_CONTEXTS];
    bit may_forget[MAX_CONTEXTS];
    real forget_after[MAX_CONTEXTS];
    bit reported[int unsigned];

    // counters since the last core reset
    int delivered_count[MAX_CONTEXTS];
    int frames_sent[2];
    int dups_sent;
    int tx_bad_context;
    int rx_good[2];
    int rx_bad_context;
    int unsigned overflow_expected[2] = '{0, 0};   // receive FIFO overflow counts since core reset
    bit tx_exact = 1;
    bit [1:0] rx_exact = 2'b11;
    bit accounting_exact = 1;

    // Every array is set here, because a random start may fill variables left without a value.
    function new();
      for (int c = 0; c < MAX_CONTEXTS; c++) begin
        thresh[c] = THRESH_DEFAULT;
        current_epoch[c] = -1;
        tx_count[c] = 0;
        tx_last_seq[0][c] = 0;
        tx_last_seq[1][c] = 0;
        tx_last_valid[0][c] = 0;
        tx_last_valid[1][c] = 0;
        last_valid[c] = 0;
        last_seq[c] = 0;
        last_epoch[c] = 0;
        last_life[c] = -1;
        resync[c] = 0;
        may_forget[c] = 0;
        forget_after[c] = 0.0;
        delivered_count[c] = 0;
      end
      frames_sent = '{0, 0};
      rx_good = '{0, 0};
      dups_sent = 0;
      tx_bad_context = 0;
      rx_bad_context = 0;
    endfunction

    // REPORTING
    function void error(string message);
      errors++;
      if (errors <= error_print_limit) begin
        $error("[%0.3f ns] %s", now_ns, message);
      end
      if (errors == 200) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", now_ns, message);
    endfunction

    function int unsigned new_tag();
      tag_count++;
      return tag_count;
    endfunction

    // CONFIGURATION AS THE CORE SEES IT
    function bit path_usable(int link, real t);
      return ctrl[link] && weight[link] != 0 && !path_in_reset[link] && t >= path_blocked_until[link];
    endfunction

    function bit expected_dup(int ctx, real t);
      int worst;
      worst = fade[LASER] > fade[EBAND] ? fade[LASER] : fade[EBAND];
      return path_usable(LASER, t) && path_usable(EBAND, t) && worst > thresh[ctx];
    endfunction

    // A change reaches the core's decisions at some point up to settle_ns later.
    function void config_changed(real t, real settle_ns);
      if (t + settle_ns > config_settled_at) begin
        config_settled_at = t + settle_ns;
      end
    endfunction

    // Around a TIMEOUT write either value may be in force.
    function int timeout_at(real t);
      if (t < timeout_changed_at + 300.0 && timeout_previous < timeout_cycles) begin
        return timeout_previous;
      end
      return timeout_cycles;
    endfunction

    function void set_fade(int laser_weight, int eb_weight, int laser_fade, int eb_fade, real t);
      weight[LASER] = laser_weight;
      weight[EBAND] = eb_weight;
      fade[LASER] = laser_fade;
      fade[EBAND] = eb_fade;
      config_changed(t, 4 * core_ns);
    endfunction

    function void set_register(logic [11:0] address, int value, real t);
      address = address & 12'hFFC;
      if (address == ADDR_CTRL) begin
        ctrl = value & 'hF;
      end else if (address == ADDR_TIMEOUT) begin
        timeout_previous = timeout_cycles;
        timeout_changed_at = t;
        timeout_cycles = (value & 'hFFFF) == 0 ? 1 : (value & 'hFFFF);
      end else if (address >= ADDR_THRESH && address < ADDR_THRESH + 4 * MAX_CONTEXTS) begin
        thresh[(address - ADDR_THRESH) / 4] = value & 'hFF;
      end
      config_changed(t, 150.0);
    endfunction

    function void register_reset(real t);
      ctrl = CTRL_DEFAULT;
      timeout_previous = timeout_cycles;
      timeout_changed_at = t;
      timeout_cycles = TIMEOUT_DEFAULT;
      for (int c = 0; c < MAX_CONTEXTS; c++) begin
        thresh[c] = THRESH_DEFAULT;
      end
      epoch_register = 0;
      register_reset_at = t;
      ahb_in_reset = 0;
      if (debug) note($sformatf("hresetn release, core in reset %0d, released %0.1f", core_in_reset, core_released_at));
      if (core_in_reset || t - core_released_at < 100.0) begin
        epoch_register = -1;
        tx_epoch = -1;
        foreach (tx_pending[i]) begin
          if (packets[tx_pending[i]].generation == generation) packets[tx_pending[i]].epoch = -1;
        end
      end
      config_changed(t, 150.0);
    endfunction

    // TRANSMIT SIDE
    function void sw_in_accept(int unsigned tag, int ctx, real t, bit in_reset);
      packet_t p;
      now_ns = t;
      if (ctx >= contexts) begin
        if (!in_reset) begin
          tx_bad_context++;
        end
        return;
      end
      p = '{default: 0};
      p.ctx = ctx;
      p.seq = tx_count[ctx] & 'hFFFF;
      p.restart = tx_count[ctx] < RESTART_SPAN;
      p.epoch = tx_epoch;
      p.source = 0;
      p.generation = generation;
      p.accepted = t;
      p.dup_strict = t - 10 * core_ns > config_settled_at;
      p.dup = expected_dup(ctx, t);
      p.weight_laser = weight[LASER];
      p.weight_eb = weight[EBAND];
      p.usable = {path_usable(EBAND, t), path_usable(LASER, t)};
      if (in_reset) begin
        // taken at the edge that the reset reached: the holding register is cleared
        p.excused = 2'b11;
        p.seq = -1;
      end else begin
        tx_count[ctx]++;
      end
      packets[tag] = p;
      tx_pending.push_back(tag);
      if (!in_reset) begin
        decisions.push_back(tag);
      end
    endfunction

    function int unsigned tx_frame(int link, logic [FRAME_BITS-1:0] frame, real t);
      int unsigned tag;
      packet_t p;
      int ctx;
      int seq;
      int other;
      bit strict;
      now_ns = t;
      other = 1 - link;
      tag = frame[63:32];
      ctx = frame[19:16];
      seq = frame[15:0];
      if (crc8(frame) != frame[31:24]) begin
        error($sformatf("link %0d transmitted a frame with check %02x, expected %02x (ctx %0d seq %0d)",
                        link, frame[31:24], crc8(frame), ctx, seq));
        return 0;
      end
      if (frame[287:32] != payload_of(tag)) begin
        error($sformatf("link %0d transmitted a corrupt packet (tag %0d ctx %0d seq %0d)", link, tag, ctx, seq));
        return 0;
      end
      if (!packets.exists(tag) || packets[tag].source != 0) begin
        error($sformatf("link %0d transmitted tag %0d, which was never accepted on sw_in", link, tag));
        return 0;
      end
      p = packets[tag];
      if (ctx != p.ctx || seq != p.seq) begin
        error($sformatf("link %0d: tag %0d sent as ctx %0d seq %0d, expected ctx %0d seq %0d",
                        link, tag, ctx, seq, p.ctx, p.seq));
      end
      if (frame[21] != p.restart) begin
        error($sformatf("link %0d: ctx %0d seq %0d restart flag %0d, expected %0d", link, ctx, seq, frame[21], p.restart));
      end
      if (p.epoch < 0) begin
        if (tx_epoch < 0 && p.generation == generation) begin
          tx_epoch = frame[23:22];
          epoch_register = tx_epoch;
        end
        p.epoch = p.generation == generation ? tx_epoch : int'(frame[23:22]);
      end
      if (frame[23:22] != 2'(p.epoch)) begin
        error($sformatf("link %0d: ctx %0d seq %0d epoch %0d, expected %0d", link, ctx, seq, frame[23:22], p.epoch));
      end
      if (p.seen[link]) begin
        error($sformatf("link %0d sent ctx %0d seq %0d twice", link, ctx, seq));
      end
      if (p.seen[other] && (!frame[20] || !p.dup)) begin
        error($sformatf("ctx %0d seq %0d sent on both links, dup flag %0d", ctx, seq, frame[20]));
      end
      strict = p.dup_strict && p.accepted - 10 * core_ns > config_settled_at && p.generation == generation;
      if (strict && frame[20] != p.dup) begin
        error($sformatf("link %0d: ctx %0d seq %0d dup flag %0d, expected %0d (fade %0d/%0d, thresh %0d)",
                        link, ctx, seq, frame[20], p.dup, fade[LASER], fade[EBAND], thresh[ctx]));
      end
      if (strict && !p.usable[link]) begin
        error($sformatf("link %0d carried ctx %0d seq %0d, accepted at %0.1f ns while it was disabled or at weight 0",
                        link, ctx, seq, p.accepted));
      end
      if (p.generation == generation && tx_last_valid[link][ctx] && seq_diff(seq, tx_last_seq[link][ctx]) <= 0) begin
        error($sformatf("link %0d: ctx %0d seq %0d sent after seq %0d", link, ctx, seq, tx_last_seq[link][ctx]));
      end
      if (p.generation == generation) begin
        tx_last_valid[link][ctx] = 1;
        tx_last_seq[link][ctx] = seq;
        frames_sent[link]++;
        if (frame[20] && !p.seen[other]) begin
          dups_sent++;
        end
      end
      if (!p.seen[other]) begin
        p.dup = frame[20];
        p.path_strict = strict;
      end
      p.seen[link] = 1;
      packets[tag] = p;
      swrr_step();
      return tag;
    endfunction

    // Path choice in acceptance order: smooth weighted round robin from deficits of 0 after reset.
    function void swrr_step();
      while (decisions.size() > 0) begin
        packet_t p;
        int winner;
        p = packets[decisions[0]];
        if (p.excused != 0 || p.generation != generation) begin
          swrr_known = 0;
          void'(decisions.pop_front());
          continue;
        end
        if (p.seen == 2'b00) begin
          return;
        end
        void'(decisions.pop_front());
        if (p.dup) begin
          continue;
        end
        if (!p.path_strict) begin
          swrr_known = 0;
        end
        if (!swrr_known || p.usable != 2'b11) begin
          continue;
        end
        deficit[LASER] += p.weight_laser;
        deficit[EBAND] += p.weight_eb;
        winner = deficit[LASER] >= deficit[EBAND] ? LASER : EBAND;
        deficit[winner] -= p.weight_laser + p.weight_eb;
        if (!p.seen[winner]) begin
          error($sformatf("ctx %0d seq %0d went to link %0d, weighted round robin gives link %0d (weights %0d/%0d)",
                          p.ctx, p.seq, 1 - winner, winner, p.weight_laser, p.weight_eb));
          swrr_known = 0;
        end
      end
    endfunction

    // Packets accepted before a transmit-side reset ended may be lost in its FIFO or gearbox.
    function void tx_path_reset(int link, real t);
      foreach (tx_pending[i]) begin
        if (packets[tx_pending[i]].accepted <= t && !packets[tx_pending[i]].seen[link]) begin
          packets[tx_pending[i]].excused[link] = 1;
        end
      end
      tx_exact = 0;
    endfunction

    // Every accepted packet older than `limit` was sent, on both links when flagged dup.
    function void check_tx(real limit);
      int unsigned keep[$];
      now_ns = limit;
      foreach (tx_pending[i]) begin
        packet_t p;
        int unsigned tag;
        tag = tx_pending[i];
        p = packets[tag];
        if (p.accepted > limit) begin
          keep.push_back(tag);
          continue;
        end
        if (p.seen == 2'b00) begin
          if (p.excused == 2'b00) begin
            error($sformatf("ctx %0d seq %0d (tag %0d) accepted at %0.1f ns never sent", p.ctx, p.seq, tag, p.accepted));
          end
        end else if (p.seen != 2'b11 && p.dup) begin
          if (!p.excused[p.seen[LASER] ? EBAND : LASER]) begin
            error($sformatf("ctx %0d seq %0d flagged dup but sent on link %0d only", p.ctx, p.seq,
                            p.seen[LASER] ? LASER : EBAND));
          end
        end
      end
      tx_pending = keep;
    endfunction

    // FAR-END GENERATOR
    function int unsigned register_far_packet(int ctx, int seq, int epoch, bit restart, bit dup);
      packet_t p;
      int unsigned tag;
      tag = new_tag();
      if (tag == debug_tag) note($sformatf("tag %0d is far-end ctx %0d seq %0d epoch %0d", tag, ctx, seq, epoch));
      p = '{default: 0};
      p.ctx = ctx;
      p.seq = seq & 'hFFFF;
      p.epoch = epoch & 3;
      p.restart = restart;
      p.dup = dup;
      p.source = 1;
      p.generation = -1;
      p.life = far_life;
      packets[tag] = p;
      return tag;
    endfunction

    // A far end reset by hresetn and its core reset numbers from 0 again, possibly in the same epoch.
    // Its new packets are ordered among themselves, and none of its old ones may follow them.
    function void far_end_reset(real t);
      far_life++;
      far_resets.push_back(t);
    endfunction

    function bit same_life(int unsigned a, int unsigned b);
      return packets[a].life == packets[b].life;
    endfunction

    // RECEIVE SIDE
    function void rx_arrival(int unsigned tag, int link, real t, bit risk);
      packet_t p;
      arrival_t a;
      now_ns = t;
      if (!packets.exists(tag)) begin
        error($sformatf("far end sent unknown tag %0d", tag));
        return;
      end
      p = packets[tag];
      if (p.ctx >= contexts) begin
        if (!risk) begin
          rx_bad_context++;
        end
        return;
      end
      if (risk) begin
        rx_exact[link] = 0;
        accounting_exact = 0;
      end else begin
        rx_good[link]++;
      end
      a.t = t;
      a.tag = tag;
      a.seq = p.seq;
      a.epoch = p.epoch;
      a.link = link;
      a.risk = risk;
      arrival_log[p.ctx].push_back(a);
      if (tag == debug_tag) note($sformatf("tag %0d arrives on link %0d, risk %0d", tag, link, risk));
      p.arrivals++;
      p.last_arrival = t;
      packets[tag] = p;
      if (risk) begin
        return;
      end

      // re-base: a newer epoch sweeps the old window first
      if (current_epoch[p.ctx] < 0) begin
        current_epoch[p.ctx] = p.epoch;
      end else if (epoch_older(p.epoch, current_epoch[p.ctx])) begin
        // an older epoch may start the fallen-behind timer, after which the context forgets its epoch
        add_context_span(p.ctx, t - margin_ns, t + (timeout_at(t) + 60) * core_ns + margin_ns);
        if (!may_forget[p.ctx]) begin
          may_forget[p.ctx] = 1;
          forget_after[p.ctx] = t + (timeout_at(t) - 20) * core_ns;
        end
      end else if (epoch_newer(p.epoch, current_epoch[p.ctx])) begin
        add_context_span(p.ctx, t - margin_ns, t + (WINDOW + 600) * core_ns + margin_ns);
        current_epoch[p.ctx] = p.epoch;
      end

      // fallen behind: an arrival past the range restarts the context after a timeout
      if (last_valid[p.ctx] && p.epoch == last_epoch[p.ctx] &&
          seq_diff(p.seq, last_seq[p.ctx] + 1) >= WINDOW) begin
        add_context_span(p.ctx, t - margin_ns, t + (timeout_cycles + 60) * core_ns + margin_ns);
      end

      // a late arrival, behind the last delivery and not a second copy within reach, may start the
      // fallen-behind timer too (a far end that restarted at our epoch)
      if (last_valid[p.ctx] && p.epoch == last_epoch[p.ctx] && seq_diff(p.seq, last_seq[p.ctx]) <= 0 &&
          !(p.delivered && seq_diff(p.seq, last_seq[p.ctx]) > -WINDOW)) begin
        add_context_span(p.ctx, t - margin_ns, t + (timeout_at(t) + 60) * core_ns + margin_ns);
        if (!may_forget[p.ctx]) begin
          may_forget[p.ctx] = 1;
          forget_after[p.ctx] = t + (timeout_at(t) - 20) * core_ns;
        end
      end
    endfunction

    // Arrivals on a link from `since` on may be lost (receive reset or disable).
    function void link_risk(int link, real since, real to);
      span_t s;
      s.a = since;
      s.b = to;
      link_spans[link].push_back(s);
      rx_exact[link] = 0;
      accounting_exact = 0;
    endfunction

    function void add_context_span(int ctx, real a, real b);
      span_t s;
      s.a = a;
      s.b = b;
      context_spans[ctx].push_back(s);
    endfunction

    // CORE RESET
    function void core_reset_assert(real t);
      now_ns = t;
      core_in_reset = 1;
      core_resets.push_back(t);
      overflow_expected = '{0, 0};
      foreach (tx_pending[i]) begin
        if (!packets[tx_pending[i]].seen[0]) packets[tx_pending[i]].excused[0] = 1;
        if (!packets[tx_pending[i]].seen[1]) packets[tx_pending[i]].excused[1] = 1;
      end
      generation++;
      decisions.delete();
      deficit = '{0, 0};
      swrr_known = 1;
      for (int c = 0; c < MAX_CONTEXTS; c++) begin
        tx_count[c] = 0;
        tx_last_valid[0][c] = 0;
        tx_last_valid[1][c] = 0;
        resync[c] = 1;
        current_epoch[c] = -1;
      end
    endfunction

    function void core_reset_release(real assert_time, real t);
      now_ns = t;
      core_in_reset = 0;
      core_released_at = t;
      // the transmit epoch is the EPOCH register, which counts core reset exits
      if (ahb_in_reset || register_reset_at > assert_time - 100.0 || epoch_register < 0) begin
        epoch_register = -1;
        tx_epoch = -1;
      end else begin
        epoch_register = (epoch_register + 1) & 3;
        tx_epoch = epoch_register;
      end
      if (debug) note($sformatf("core reset release: epoch register %0d, transmit epoch %0d", epoch_register, tx_epoch));
      for (int c = 0; c < MAX_CONTEXTS; c++) begin
        add_context_span(c, assert_time - margin_ns, t + (WINDOW + 600) * core_ns + margin_ns);
        delivered_count[c] = 0;
      end
      weight = '{204, 51};
      fade = '{0, 0};
      frames_sent = '{0, 0};
      dups_sent = 0;
      tx_bad_context = 0;
      rx_good = '{0, 0};
      rx_bad_context = 0;
      tx_exact = 1;
      rx_exact = 2'b11;
      accounting_exact = 1;
      config_changed(t, 200.0);
    endfunction

    // SWITCH OUTPUT
    function void sw_out(int ctx, logic [255:0] data, real t);
      int unsigned tag;
      packet_t p;
      delivery_t d;
      now_ns = t;
      tag = data[31:0];
      if (!packets.exists(tag)) begin
        error($sformatf("sw_out delivered an unknown packet on ctx %0d (tag %0d)", ctx, tag));
        return;
      end
      p = packets[tag];
      if (data != payload_of(tag)) begin
        error($sformatf("sw_out delivered a corrupt packet on ctx %0d (tag %0d seq %0d)", ctx, tag, p.seq));
        return;
      end
      if (ctx != p.ctx) begin
        error($sformatf("sw_out delivered tag %0d on ctx %0d, sent on ctx %0d", tag, ctx, p.ctx));
      end
      if (p.delivered && !(core_resets.size() > 0 && p.delivered_at < core_resets[$] &&
                           p.last_arrival > core_resets[$])) begin
        // single delivery holds between our own core resets
        error($sformatf("ctx %0d seq %0d epoch %0d (tag %0d) delivered twice", p.ctx, p.seq, p.epoch, tag));
        return;
      end
      if (p.arrivals == 0) begin
        error($sformatf("ctx %0d seq %0d (tag %0d) delivered but never reached the receiver", p.ctx, p.seq, tag));
      end else if (core_resets.size() > 0 && p.last_arrival < core_resets[$] - 1.0 &&
                   t > core_resets[$] + 1.01 * core_ns) begin
        error($sformatf("ctx %0d seq %0d (tag %0d) delivered after a core reset from before it (stale)",
                        p.ctx, p.seq, tag));
      end
      if (tag == debug_tag) note($sformatf("tag %0d delivered", tag));
      check_order(p, t);
      p.delivered = 1;
      p.delivered_at = t;
      packets[tag] = p;
      d.t = t;
      d.seq = p.seq;
      d.epoch = p.epoch;
      d.tag = tag;
      delivery_log[p.ctx].push_back(d);
      delivered_count[p.ctx]++;
    endfunction

    function void check_order(packet_t p, real t);
      int c;
      int d;
      c = p.ctx;
      if (core_in_reset) begin
        // taken at the edge that the reset reached, from before the reset
        return;
      end
      // a packet from after a far-end reset orders against packets from before it by life, not number
      if (p.source == 1 && last_life[c] >= 0 && p.life != last_life[c]) begin
        if (p.life < last_life[c]) begin
          error($sformatf("ctx %0d seq %0d from before a far-end reset delivered after a packet from after it", c, p.seq));
        end
      // after a fallen-behind expiry the next arrival of any number and epoch becomes the pointer
      end else if (last_valid[c] && !resync[c] && !(may_forget[c] && t >= forget_after[c])) begin
        if (p.epoch == last_epoch[c]) begin
          d = seq_diff(p.seq, last_seq[c]);
          if (d <= 0) begin
            error($sformatf("ctx %0d seq %0d delivered after seq %0d (out of order)", c, p.seq, last_seq[c]));
          end else if (d > 1) begin
            check_skip(c, p, t);
          end
        end else if (!epoch_newer(p.epoch, last_epoch[c])) begin
          error($sformatf("ctx %0d epoch %0d delivered after epoch %0d", c, p.epoch, last_epoch[c]));
        end
      end
      may_forget[c] = 0;
      last_life[c] = p.source == 1 ? p.life : -1;
      current_epoch[c] = p.epoch;
      last_valid[c] = 1;
      last_seq[c] = p.seq;
      last_epoch[c] = p.epoch;
      resync[c] = 0;
    endfunction

    // A gap may be passed only after the timeout from an arrival behind it, or in a resynchronisation.
    function void check_skip(int c, packet_t p, real t);
      real earliest;
      int scanned;
      earliest = t + 1.0;
      scanned = 0;
      for (int i = arrival_log[c].size() - 1; i >= 0 && scanned < 20000; i--) begin
        arrival_t a;
        a = arrival_log[c][i];
        scanned++;
        if (a.t > t || a.epoch != p.epoch || packets[a.tag].life != p.life) continue;
        if (seq_diff(a.seq, last_seq[c]) > 0 && seq_diff(a.seq, last_seq[c]) <= WINDOW && a.t < earliest) begin
          earliest = a.t;
        end
      end
      foreach (context_spans[c][i]) begin
        if (context_spans[c][i].b >= t - timeout_at(t) * core_ns && context_spans[c][i].a <= t) return;
      end
      if (earliest > t - timeout_at(t) * core_ns + 2 * core_ns) begin
        error($sformatf("ctx %0d skipped from seq %0d to %0d only %0d cycles after the first arrival past the gap (timeout %0d)",
                        c, last_seq[c], p.seq, int'((t - earliest) / core_ns), timeout_at(t)));
      end
    endfunction

    // COMPLETENESS
    function bit exempt(int c, arrival_t a, output string why);
      real limit;
      int ref_seq;
      bit have_ref;
      why = "";
      if (a.risk) begin
        why = "at risk";
        return 1;
      end
      foreach (core_resets[i]) begin
        if (a.t <= core_resets[i] + margin_ns && a.t >= core_resets[i] - 4000.0) begin
          why = "core reset";
          return 1;
        end
      end
      foreach (link_spans[a.link][i]) begin
        if (a.t >= link_spans[a.link][i].a && a.t <= link_spans[a.link][i].b) begin
          why = "link span";
          return 1;
        end
      end
      foreach (context_spans[c][i]) begin
        span_t s;
        s = context_spans[c][i];
        if (a.t >= s.a && a.t <= s.b) begin
          why = "context span";
          return 1;
        end
        if (a.t > s.b && base_ahead(c, s, a)) begin
          why = "behind the resynchronised pointer";
          return 1;
        end
      end

      // timeout of the gap, or a newer epoch
      limit = a.t - timeout_at(a.t) * core_ns + margin_ns;
      foreach (arrival_log[c][i]) begin
        arrival_t q;
        q = arrival_log[c][i];
        if (q.t > a.t + margin_ns) break;
        if (epoch_newer(q.epoch, a.epoch)) begin
          why = "older epoch";
          return 1;
        end
        if (q.t <= limit && q.epoch == a.epoch && same_life(q.tag, a.tag) && seq_diff(q.seq, a.seq) > 0) begin
          why = "arrived after its timeout";
          return 1;
        end
      end

      // acceptance range, against the next packet the bench expects
      have_ref = 0;
      ref_seq = 0;
      for (int i = delivery_log[c].size() - 1; i >= 0; i--) begin
        if (delivery_log[c][i].t <= a.t && delivery_log[c][i].epoch == a.epoch && same_life(delivery_log[c][i].tag, a.tag)) begin
          ref_seq = delivery_log[c][i].seq + 1;
          have_ref = 1;
          break;
        end
      end
      if (have_ref && seq_diff(a.seq, ref_seq) >= WINDOW) begin
        why = "out of range";
        return 1;
      end
      return 0;
    endfunction

    // After a resynchronisation the pointer is one of the arrivals in the span or the first after it.
    // The links reach the arrival stage with different latencies, so arrivals close to the first
    // one after the span are candidates too.
    function bit base_ahead(int c, span_t s, arrival_t a);
      real first_after;
      first_after = -1.0;
      foreach (arrival_log[c][i]) begin
        arrival_t q;
        q = arrival_log[c][i];
        if (q.t < s.a) continue;
        if (q.t > s.b) begin
          if (first_after < 0.0) first_after = q.t;
          if (q.t > first_after + margin_ns) break;
        end
        if (q.epoch == a.epoch && same_life(q.tag, a.tag) && seq_diff(q.seq, a.seq) > 0) return 1;
      end
      return 0;
    endfunction

    // Every arrival before `limit` that nothing excuses was delivered.
    function void check_rx(real limit);
      now_ns = limit;
      for (int c = 0; c < contexts; c++) begin
        foreach (arrival_log[c][i]) begin
          arrival_t a;
          string why;
          a = arrival_log[c][i];
          if (a.t > limit) break;
          if (packets[a.tag].delivered || reported.exists(a.tag)) continue;
          if (!exempt(c, a, why)) begin
            reported[a.tag] = 1;
            error($sformatf("ctx %0d seq %0d epoch %0d (tag %0d) reached the receiver on link %0d at %0.1f ns and was never delivered",
                            c, a.seq, a.epoch, a.tag, a.link, a.t));
          end
        end
      end
    endfunction

    // COUNTERS
    function void check_counters(int unsigned value[COUNTERS], string where);
      int unsigned expected;
      longint sum;
      for (int c = 0; c < COUNT_CONTEXTS; c++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (c >= contexts || k == 7) begin
            if (value[SLOTS * c + k] != 0) begin
              error($sformatf("%s: COUNT[%0d] (unused) reads %0d", where, SLOTS * c + k, value[SLOTS * c + k]));
            end
          end
        end
      end
      for (int c = 0; c < contexts; c++) begin
        if (value[SLOTS * c + C_DELIVERED] != delivered_count[c]) begin
          error($sformatf("%s: ctx %0d delivered counter %0d, delivered %0d", where, c,
                          value[SLOTS * c + C_DELIVERED], delivered_count[c]));
        end
      end
      if (value[G_TX_CONTEXT] != tx_bad_context) begin
        error($sformatf("%s: transmit context counter %0d, expected %0d", where, value[G_TX_CONTEXT], tx_bad_context));
      end
      if (tx_exact) begin
        if (value[G_LASER_SENT] != frames_sent[LASER] || value[G_EB_SENT] != frames_sent[EBAND]) begin
          error($sformatf("%s: frames sent counters %0d/%0d, seen on the lanes %0d/%0d", where,
                          value[G_LASER_SENT], value[G_EB_SENT], frames_sent[LASER], frames_sent[EBAND]));
        end
        if (value[G_DUP_SENT] != dups_sent) begin
          error($sformatf("%s: duplicates sent counter %0d, seen %0d", where, value[G_DUP_SENT], dups_sent));
        end
      end
      if (rx_exact[LASER] && value[G_LASER_GOOD] != rx_good[LASER]) begin
        error($sformatf("%s: laser good frames counter %0d, sent intact %0d", where, value[G_LASER_GOOD], rx_good[LASER]));
      end
      if (rx_exact[EBAND] && value[G_EB_GOOD] != rx_good[EBAND]) begin
        error($sformatf("%s: E-band good frames counter %0d, sent intact %0d", where, value[G_EB_GOOD], rx_good[EBAND]));
      end
      if (rx_exact == 2'b11) begin
        if (value[G_LASER_BAD] != 0 || value[G_EB_BAD] != 0) begin
          error($sformatf("%s: bad frame counters %0d/%0d with clean links", where, value[G_LASER_BAD], value[G_EB_BAD]));
        end
        if (value[G_RX_CONTEXT] != rx_bad_context) begin
          error($sformatf("%s: receive context counter %0d, expected %0d", where, value[G_RX_CONTEXT], rx_bad_context));
        end
      end
      if (value[G_LASER_OVERFLOW] != overflow_expected[LASER] || value[G_EB_OVERFLOW] != overflow_expected[EBAND]) begin
        error($sformatf("%s: receive FIFO overflow counters %0d/%0d, expected %0d/%0d", where, value[G_LASER_OVERFLOW],
                        value[G_EB_OVERFLOW], overflow_expected[LASER], overflow_expected[EBAND]));
      end

      // every good frame is delivered or dropped under one reason
      if (accounting_exact && rx_exact == 2'b11) begin
        sum = 0;
        for (int c = 0; c < contexts; c++) begin
          for (int k = 0; k <= C_RESTART; k++) begin
            if (k != C_LOST) begin
              sum += value[SLOTS * c + k];
            end
          end
        end
        expected = value[G_LASER_GOOD] + value[G_EB_GOOD] - value[G_RX_CONTEXT];
        if (sum != longint'(expected)) begin
          error($sformatf("%s: delivered and dropped counters add to %0d, good frames %0d", where, sum, expected));
        end
      end
    endfunction

  endclass

  bnd_model scoreboard = new();

endpackage
