module bnd_far_end #(
  parameter int LINK = 0,
  parameter int LANES = 128,
  parameter bit DDR = 1
) (
  input  logic             txc,
  input  logic             tx_clk,
  input  logic [LANES-1:0] tx_data,
  input  logic [3:0]       tx_ctl,
  input  logic             rxc,
  output logic [LANES-1:0] rx_data,
  output logic [3:0]       rx_ctl
);

  import bnd_model_pkg::*;

  localparam int WORD_BITS = DDR ? 2 * LANES : LANES;
  localparam int GROUP_FRAMES = GROUP_WORDS * WORD_BITS / FRAME_BITS;
  localparam real MODEM_NS = 1.28;
  localparam real QUARTER_NS = MODEM_NS / 4.0;
  // Our frames are repacked a little after they complete, so that the next one is usually there and
  // the far end's groups stay full under load.
  localparam real REPACK_NS = 20.0;

  typedef struct {
    logic [FRAME_BITS-1:0] bits;
    int unsigned tag;
    real release_at;
  } frame_t;

  // CONTROL
  bit loop = 1;                            // send our own frames back
  bit [15:0] loop_contexts = 16'hFFFF;
  real delay_ns = 0.0;
  int gap_percent = 0;
  bit paused = 0;
  int pause_after = -1;                    // pause once words_sent reaches this count
  int impair_kind = NO_FAULT;
  int impair_position = -1;                // word of a group to hit, -1 for any
  int impair_phase = 0;
  int impair_lane = 0;
  int impair_count = 0;
  int far_reset_cycles = 16;

  // WINDOWS SET BY THE TOP
  bit dut_tx_reset = 0;
  bit rx_reset = 0;
  real rx_hold_until = 0.0;

  // STATISTICS
  int frames_seen = 0;
  int words_seen = 0;
  int words_sent = 0;
  real first_word_ns = -1.0;               // set by the first valid word after the test clears it
  real last_word_ns = 0.0;
  int frames_sent = 0;
  int frames_dup_seen = 0;
  int groups_full = 0;                     // groups of our frames that reached nine words
  int groups_short = 0;                    // groups that a flush ended early
  real last_tx_edge = 0.0;
  bit [31:0] random_state = 32'h1234_5678 + LINK;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // LAUNCH EDGES
  // Lanes may change only at a launching edge of the transmit clock.
  always @(posedge txc or negedge txc) begin
    last_tx_edge = $realtime;
  end

  always @(tx_data or tx_ctl) begin
    if (($realtime != last_tx_edge || (!DDR && !txc)) && $realtime > 0.0) begin
      scoreboard.now_ns = $realtime;
      scoreboard.error($sformatf("link %0d transmit lanes changed %0.3f ns after the clock edge", LINK,
                                 $realtime - last_tx_edge));
    end
  end

  // TRANSMIT MONITOR
  logic [LANES-1:0] high_data = '0;
  logic [LANES-1:0] low_data = '0;
  logic [3:0] high_ctl = '0;
  logic [3:0] low_ctl = '0;
  logic [LANES-1:0] previous_data = '0;
  logic [3:0] previous_ctl = '0;
  bit previous_known = 0;
  logic [543:0] rx_buffer = '0;
  int rx_count = 0;
  int group_words = 0;
  bit in_group = 0;
  bit truncation_excused = 1;
  bit toggle = 0;
  bit toggle_known = 0;
  int reset_edges = 0;

  always begin
    @(posedge txc);
    #(QUARTER_NS);
    high_data = tx_data;
    high_ctl = tx_ctl;
    if (tx_clk !== 1'b1) begin
      scoreboard.error($sformatf("link %0d forwarded clock is not high in the high phase", LINK));
    end
    @(negedge txc);
    #(QUARTER_NS);
    low_data = tx_data;
    low_ctl = tx_ctl;
    if (tx_clk !== 1'b0) begin
      scoreboard.error($sformatf("link %0d forwarded clock is not low in the low phase", LINK));
    end
    monitor_word();
  end

  function automatic void monitor_word();
    bit valid;
    logic [255:0] word;
    scoreboard.now_ns = $realtime;
    valid = high_ctl[0];

    // reset: nothing may be sent once the reset has reached the lanes
    if (dut_tx_reset) begin
      reset_edges++;
      if (reset_edges > 4 && (high_data != '0 || low_data != '0 || high_ctl != '0 || low_ctl != '0)) begin
        scoreboard.error($sformatf("link %0d lanes are not 0 while its transmit FIFO is in reset", LINK));
      end
      truncation_excused = 1;
      toggle_known = 0;
      previous_known = 0;
      in_group = 0;
      return;
    end
    reset_edges = 0;

    // phases
    if (DDR) begin
      if (low_ctl[0] != high_ctl[0] || low_ctl[1] != high_ctl[1] || low_ctl[3] != high_ctl[3]) begin
        scoreboard.error($sformatf("laser control lanes differ between phases: %b then %b", high_ctl, low_ctl));
      end
    end else if (low_data != high_data || low_ctl != high_ctl) begin
      scoreboard.error("E-band lanes changed at the falling edge");
    end

    // idle: lanes held
    if (!valid) begin
      if (previous_known && (high_data != previous_data || low_data != previous_data ||
                             high_ctl[3:1] != previous_ctl[3:1] || low_ctl[3:1] != previous_ctl[3:1] ||
                             low_ctl[0])) begin
        scoreboard.error($sformatf("link %0d lanes moved while idle", LINK));
      end
      previous_data = low_data;
      previous_ctl = low_ctl;
      previous_known = 1;
      return;
    end
    previous_data = low_data;
    previous_ctl = low_ctl;
    previous_known = 1;
    words_seen++;

    // parity and toggle
    if (high_ctl[2] != ^high_data || (DDR && low_ctl[2] != ^low_data)) begin
      scoreboard.error($sformatf("link %0d word with wrong parity", LINK));
    end
    if (toggle_known && high_ctl[3] == toggle) begin
      scoreboard.error($sformatf("link %0d word toggle did not flip", LINK));
    end
    if (!toggle_known && high_ctl[3] != 1'b0) begin
      scoreboard.error($sformatf("link %0d first word after reset has toggle 1", LINK));
    end
    toggle = high_ctl[3];
    toggle_known = 1;

    word = '0;
    if (DDR) begin
      word[WORD_BITS-1:0] = {low_data, high_data};
    end else begin
      word[WORD_BITS-1:0] = high_data;
    end

    // group framing and padding
    if (high_ctl[1]) begin
      if (in_group && !truncation_excused && group_words < GROUP_WORDS) begin
        groups_short++;
      end
      if (in_group && rx_count > 0 && !truncation_excused) begin
        if (rx_count >= WORD_BITS || rx_buffer != '0) begin
          scoreboard.error($sformatf("link %0d group ended with %0d bits that are not zero padding", LINK, rx_count));
        end
      end
      rx_buffer = '0;
      rx_count = 0;
      group_words = 0;
      in_group = 1;
      truncation_excused = 0;
    end else if (!in_group) begin
      if (!truncation_excused) begin
        scoreboard.error($sformatf("link %0d word outside a group", LINK));
      end
      return;
    end
    group_words++;
    if (group_words == GROUP_WORDS) begin
      groups_full++;
    end
    if (group_words > GROUP_WORDS) begin
      scoreboard.error($sformatf("link %0d group longer than %0d words", LINK, GROUP_WORDS));
    end

    // deframe
    rx_buffer = rx_buffer | ({288'b0, word} << rx_count);
    rx_count += WORD_BITS;
    while (rx_count >= FRAME_BITS) begin
      logic [FRAME_BITS-1:0] frame;
      int unsigned tag;
      frame = rx_buffer[FRAME_BITS-1:0];
      rx_buffer = rx_buffer >> FRAME_BITS;
      rx_count -= FRAME_BITS;
      frames_seen++;
      if (frame[20]) begin
        frames_dup_seen++;
      end
      tag = scoreboard.tx_frame(LINK, frame, $realtime);
      if (tag != 0 && loop && loop_contexts[frame[19:16]]) begin
        push_frame(frame, tag, $realtime + delay_ns + REPACK_NS);
      end
    end
  endfunction

  // OUTBOUND FRAMES
  frame_t out_queue[$];

  function automatic void push_frame(logic [FRAME_BITS-1:0] bits, int unsigned tag, real release_at);
    frame_t f;
    f.bits = bits;
    f.tag = tag;
    f.release_at = release_at;
    insert_frame(f);
  endfunction

  // A frame sent later overtakes one held back for longer.
  function automatic void insert_frame(frame_t f);
    int i;
    i = out_queue.size();
    while (i > 0 && out_queue[i - 1].release_at > f.release_at) begin
      i--;
    end
    out_queue.insert(i, f);
  endfunction


  function automatic bit frame_ready(real now);
    return out_queue.size() > 0 && out_queue[0].release_at <= now;
  endfunction

  // GEARBOX
  logic [543:0] gear_buffer = '0;
  int gear_count = 0;
  int gear_words = 0;
  int gear_frames = 0;
  int gear_end[$];
  int unsigned gear_tag[$];

  // Builds the next word: frames back to back, a partial word is padded and ends the group.
  function automatic bit next_word(real now, output logic [255:0] word, output bit group_start,
                                   output int unsigned end_tag);
    bit flushed;
    word = '0;
    group_start = 0;
    end_tag = 0;
    if (gear_count == 0) begin
      if (!frame_ready(now)) begin
        return 0;
      end
      group_start = 1;
      gear_words = 0;
      gear_frames = 0;
    end
    while (gear_count < WORD_BITS && gear_frames < GROUP_FRAMES && frame_ready(now)) begin
      frame_t f;
      f = out_queue.pop_front();
      if (f.tag == scoreboard.debug_tag) begin
        scoreboard.note($sformatf("link %0d packs tag %0d at bit %0d as frame %0d of its group", LINK, f.tag, gear_count,
                                  gear_frames));
      end
      gear_buffer = gear_buffer | ({256'b0, f.bits} << gear_count);
      gear_count += FRAME_BITS;
      gear_end.push_back(gear_count);
      gear_tag.push_back(f.tag);
      gear_frames++;
    end
    flushed = gear_count < WORD_BITS;
    word[WORD_BITS-1:0] = gear_buffer[WORD_BITS-1:0];
    gear_buffer = gear_buffer >> WORD_BITS;
    gear_count = flushed ? 0 : gear_count - WORD_BITS;
    foreach (gear_end[i]) begin
      gear_end[i] -= WORD_BITS;
    end
    if (gear_end.size() > 0 && gear_end[0] <= 0) begin
      end_tag = gear_tag.pop_front();
      void'(gear_end.pop_front());
    end
    gear_words++;
    if (flushed || gear_words == GROUP_WORDS) begin
      gear_count = 0;
      gear_buffer = '0;
    end
    return 1;
  endfunction

  // Far-end transmit reset: the rest of the group is lost.
  function automatic void gearbox_reset();
    gear_buffer = '0;
    gear_count = 0;
    gear_end.delete();
    gear_tag.delete();
  endfunction

  // RECEIVE DRIVER
  logic [LANES-1:0] held_data = '0;
  logic [3:0] held_ctl = '0;
  bit far_toggle = 1;                      // the first word after reset carries toggle 0
  bit seen_toggle = 0;
  bit seen_known = 0;
  int position = 0;
  bit risk = 0;
  int reset_left = 0;
  logic [LANES-1:0] drive_low_data = '0;
  logic [3:0] drive_low_ctl = '0;

  initial begin
    rx_data = '0;
    rx_ctl = '0;
  end

  always begin
    @(negedge rxc);
    if (DDR) begin
      #(QUARTER_NS);
    end
    drive_word();
    if (DDR) begin
      @(posedge rxc);
      #(QUARTER_NS);
      rx_data = drive_low_data;
      rx_ctl = drive_low_ctl;
    end
  end

  function automatic void drive_idle(bit spurious);
    rx_data = held_data;
    rx_ctl = {held_ctl[3:1], spurious};
    drive_low_data = held_data;
    drive_low_ctl = {held_ctl[3:1], spurious};
  endfunction

  function automatic void drive_word();
    real now;
    logic [255:0] word;
    bit group_start;
    int unsigned end_tag;
    bit valid;
    bit word_risk;
    bit far_reset_after;
    bit dropped;
    logic [LANES-1:0] high;
    logic [LANES-1:0] low;
    bit high_parity;
    bit low_parity;
    now = $realtime;
    scoreboard.now_ns = now;

    // far-end reset or pause: idle
    if (reset_left > 0) begin
      reset_left--;
      drive_idle(0);
      return;
    end
    if (paused || (gap_percent > 0 && int'(next_random() % 100) < gap_percent)) begin
      drive_idle(0);
      return;
    end
    if (!next_word(now, word, group_start, end_tag)) begin
      if (impair_kind == SPURIOUS_WORD) begin
        // the receiver sees a repeated word: hunt until the next group start
        impair_kind = NO_FAULT;
        impair_count++;
        risk = 1;
        seen_toggle = held_ctl[3];
        drive_idle(1);
        return;
      end
      drive_idle(0);
      return;
    end

    // toggle and group start
    far_toggle = ~far_toggle;
    if (group_start) begin
      position = 0;
      if (now >= rx_hold_until && !rx_reset && (!seen_known || far_toggle != seen_toggle)) begin
        risk = 0;
      end else begin
        risk = 1;
      end
    end else begin
      position++;
    end

    // impairments
    valid = 1;
    high = word[LANES-1:0];
    low = DDR ? word[2*LANES-1:LANES] : word[LANES-1:0];
    high_parity = ^high;
    low_parity = ^low;
    far_reset_after = 0;
    dropped = 0;
    if (impair_kind != NO_FAULT && impair_kind != SPURIOUS_WORD &&
        (impair_position < 0 || impair_position == position)) begin
      impair_count++;
      case (impair_kind)
        LOSE_WORD: begin
          valid = 0;
          dropped = 1;
          risk = 1;
        end
        FLIP_VALID: begin
          valid = 0;
          risk = 1;
        end
        FLIP_PARITY: begin
          if (impair_phase == 0 || !DDR) high_parity = ~high_parity;
          else low_parity = ~low_parity;
          risk = 1;
        end
        FLIP_DATA: begin
          if (impair_phase == 0 || !DDR) high[impair_lane % LANES] = ~high[impair_lane % LANES];
          else low[impair_lane % LANES] = ~low[impair_lane % LANES];
          risk = 1;
        end
        FLIP_DATA_PAIR: begin
          if (impair_phase == 0 || !DDR) begin
            high[impair_lane % LANES] = ~high[impair_lane % LANES];
            high[(impair_lane + 1) % LANES] = ~high[(impair_lane + 1) % LANES];
          end else begin
            low[impair_lane % LANES] = ~low[impair_lane % LANES];
            low[(impair_lane + 1) % LANES] = ~low[(impair_lane + 1) % LANES];
          end
          risk = 1;
        end
        FAR_RESET: begin
          far_reset_after = 1;
        end
        default: ;
      endcase
      impair_kind = NO_FAULT;
    end
    if (rx_reset || now < rx_hold_until) begin
      risk = 1;
    end
    word_risk = risk;

    // lanes
    if (valid) begin
      words_sent++;
      if (first_word_ns < 0.0) first_word_ns = now;
      last_word_ns = now;
      if (words_sent == pause_after) begin
        paused = 1;
        pause_after = -1;
      end
      rx_data = high;
      rx_ctl = {far_toggle, high_parity, group_start, 1'b1};
      drive_low_data = low;
      drive_low_ctl = {far_toggle, low_parity, group_start, 1'b1};
      held_data = low;
      held_ctl = {far_toggle, low_parity, group_start, 1'b0};
      seen_toggle = far_toggle;
      seen_known = 1;
    end else if (dropped) begin
      drive_idle(0);
    end else begin
      // valid lane flipped: the lanes carry the word with valid low
      rx_data = high;
      rx_ctl = {far_toggle, high_parity, group_start, 1'b0};
      drive_low_data = low;
      drive_low_ctl = {far_toggle, low_parity, group_start, 1'b0};
      held_data = low;
      held_ctl = {far_toggle, low_parity, group_start, 1'b0};
    end
    if (end_tag == scoreboard.debug_tag && end_tag != 0) begin
      scoreboard.note($sformatf("link %0d sends the last word of tag %0d, valid %0d", LINK, end_tag, valid));
    end
    if (end_tag != 0 && valid) begin
      frames_sent++;
      scoreboard.rx_arrival(end_tag, LINK, now, word_risk);
    end

    // far-end transmit reset: the partial group is lost and the toggle restarts
    if (far_reset_after) begin
      gearbox_reset();
      far_toggle = 1;
      reset_left = far_reset_cycles;
    end
  endfunction

  // Far-end power cycle: frames not yet on the lanes are lost with the rest of the group, and the link
  // stays idle for the given number of words.
  function automatic void power_cycle(int idle_words);
    out_queue.delete();
    gearbox_reset();
    far_toggle = 1;
    reset_left = idle_words;
  endfunction

  // RECEIVE RESET WINDOWS
  function automatic void receive_reset_begin();
    rx_reset = 1;
    risk = 1;
    rx_hold_until = 1.0e12;
    seen_known = 0;
  endfunction

  function automatic void receive_reset_end(real hold_ns);
    rx_reset = 0;
    rx_hold_until = $realtime + hold_ns;
  endfunction

  // GENERATOR ENTRY
  function automatic void send_frame(logic [FRAME_BITS-1:0] bits, int unsigned tag, real release_at);
    push_frame(bits, tag, release_at);
  endfunction

  function automatic void impair(int kind, int word_position, int phase, int lane);
    impair_kind = kind;
    impair_position = word_position;
    impair_phase = phase;
    impair_lane = lane;
  endfunction

  function automatic bit idle();
    return out_queue.size() == 0 && gear_count == 0;
  endfunction

  // Back to the state at time 0, with the random state and the samples of the word in flight kept.
  function automatic void restart();
    loop = 1;
    loop_contexts = 16'hFFFF;
    delay_ns = 0.0;
    gap_percent = 0;
    paused = 0;
    pause_after = -1;
    impair_kind = NO_FAULT;
    impair_position = -1;
    impair_phase = 0;
    impair_lane = 0;
    impair_count = 0;
    far_reset_cycles = 16;
    dut_tx_reset = 0;
    rx_reset = 0;
    rx_hold_until = 0.0;

    frames_seen = 0;
    words_seen = 0;
    words_sent = 0;
    first_word_ns = -1.0;
    last_word_ns = 0.0;
    frames_sent = 0;
    frames_dup_seen = 0;
    groups_full = 0;
    groups_short = 0;

    previous_data = '0;
    previous_ctl = '0;
    previous_known = 0;
    rx_buffer = '0;
    rx_count = 0;
    group_words = 0;
    in_group = 0;
    truncation_excused = 1;
    toggle = 0;
    toggle_known = 0;
    reset_edges = 0;

    out_queue.delete();
    gear_words = 0;
    gear_frames = 0;
    gearbox_reset();

    held_data = '0;
    held_ctl = '0;
    far_toggle = 1;
    seen_toggle = 0;
    seen_known = 0;
    position = 0;
    risk = 0;
    reset_left = 0;
    drive_low_data = '0;
    drive_low_ctl = '0;
    rx_data = '0;
    rx_ctl = '0;
  endfunction

endmodule
