module bnd_tests;

  import bnd_model_pkg::*;

  string step = "start";
  string test_name = "workload";
  bit [31:0] random_state = 32'hC0FF_EE11;
  int contexts = 8;

  // Lane to sw_out bound for an in-order packet: 12 core cycles from the FIFO read, plus the
  // FIFO write and its three-flop pointer crossing, plus the output register.
  localparam int IN_ORDER_BOUND = 20;

  // Cells that the release side may read ahead of a held sw_out: read stages, output register and skid.
  localparam int READ_PIPELINE = 16;

  real run_length_ns = 3000.0;
  int laser_seen_mark = 0;
  int eb_seen_mark = 0;
  logic [11:0] unmapped[10] = '{12'h014, 12'h018, 12'h01C, 12'h060, 12'h0FC, 12'h11C, 12'h24C, 12'h2FC, 12'h3F0, 12'hFFC};
  int weights[4][2] = '{'{204, 51}, '{128, 128}, '{30, 90}, '{0, 77}};

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real core_ns();
    return bnd_tb.core_ns;
  endfunction

  // WAITING
  task automatic core_cycles(int count);
    repeat (count) @(posedge bnd_tb.core_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic say(string text);
    step = text;
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endtask

  // REGISTERS
  // Writes and counter reads are refused while the core is seen in reset, so they wait for it.
  task automatic wait_core_running();
    while (bnd_tb.reset_active[bnd_tb.R_CORE] || bnd_tb.reset_active[bnd_tb.R_AHB] ||
           $realtime < bnd_tb.reset_released[bnd_tb.R_CORE] + 80.0 ||
           $realtime < bnd_tb.reset_released[bnd_tb.R_AHB] + 20.0) begin
      #(1.0);
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    bit error;
    wait_core_running();
    // the core may take the value before this task returns
    scoreboard.config_changed($realtime, 400.0);
    bnd_tb.ahb.write(address, value, error);
    scoreboard.now_ns = $realtime;
    if (error) begin
      scoreboard.error($sformatf("write of 0x%08x to 0x%03x got an error response", value, address));
    end else begin
      scoreboard.set_register(address, value, $realtime);
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    if (address >= ADDR_COUNT) begin
      wait_core_running();
    end
    bnd_tb.ahb.read(address, value, error);
    scoreboard.now_ns = $realtime;
    if (error) begin
      scoreboard.error($sformatf("read of 0x%03x got an error response", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      scoreboard.error($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, value, expected));
    end
  endtask

  task automatic read_counters(output int unsigned value[COUNTERS]);
    int id[COUNTERS];
    bit error;
    bit aborted;
    logic [31:0] data;
    wait_core_running();
    for (int i = 0; i < COUNTERS; i++) begin
      id[i] = bnd_tb.ahb.post(0, ADDR_COUNT + 12'(4 * i), '0);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      bnd_tb.ahb.collect(id[i], data, error, aborted);
      value[i] = data;
      if (error || aborted) begin
        scoreboard.error($sformatf("COUNT[%0d] read failed", i));
      end
    end
  endtask

  task automatic check_counters(string where);
    int unsigned value[COUNTERS];
    read_counters(value);
    scoreboard.check_counters(value, where);
  endtask

  task automatic set_timeout(int cycles);
    reg_write(ADDR_TIMEOUT, cycles);
  endtask

  // START
  task automatic power_up();
    real length;
    real release_at[6];
    say("power-up reset");
    for (int r = 0; r < 6; r++) begin
      bnd_tb.assert_reset(r);
    end
    length = 0.0;
    for (int r = 0; r < 6; r++) begin
      if (bnd_tb.reset_min_ns(r) > length) length = bnd_tb.reset_min_ns(r);
    end
    for (int r = 0; r < 6; r++) begin
      release_at[r] = $realtime + length + real'(random_range(0, 400)) / 10.0;
    end
    for (int t = 0; t < 6; t++) begin
      int first;
      first = -1;
      for (int r = 0; r < 6; r++) begin
        if (bnd_tb.reset_active[r] && (first < 0 || release_at[r] < release_at[first])) first = r;
      end
      if (release_at[first] > $realtime) begin
        #(release_at[first] - $realtime);
      end
      bnd_tb.release_reset(first);
    end
    wait_ns(100.0);
    reg_expect(ADDR_ID, ID_VALUE, "identity");
    begin
      logic [31:0] params;
      reg_read(ADDR_PARAMS, params);
      contexts = params[3:0];
      if (contexts < 3 || contexts > 9 || params[31:4] != 0) begin
        scoreboard.error($sformatf("PARAMS reads 0x%08x", params));
        contexts = 8;
      end
      scoreboard.contexts = contexts;
      bnd_tb.source.contexts = 16'((1 << contexts) - 1);
    end
    reg_expect(ADDR_CTRL, CTRL_DEFAULT, "CTRL after reset");
    reg_expect(ADDR_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after reset");
    begin
      logic [31:0] epoch;
      // one core reset exit is counted, unless hresetn was still in effect when it happened
      reg_read(ADDR_EPOCH, epoch);
      if (epoch > 1) begin
        scoreboard.error($sformatf("EPOCH reads %0d after the power-up reset", epoch));
      end
      scoreboard.epoch_register = epoch;
      scoreboard.tx_epoch = epoch;
    end
    bnd_tb.fade.send(204, 51, 0, 0);
  endtask

  // FAR-END SENDER
  int far_seq[16];
  int far_epoch = 1;
  int far_restart_left[16];

  // Our own frames carry our epoch, so the far end's own stream starts one epoch later.
  function automatic void far_mode(bit own_frames);
    if (own_frames && bnd_tb.laser_far.loop && scoreboard.tx_epoch >= 0) begin
      far_epoch = (scoreboard.tx_epoch + 1) & 3;
    end
    bnd_tb.laser_far.loop = !own_frames;
    bnd_tb.eb_far.loop = !own_frames;
  endfunction

  // paths: 1 laser, 2 E-band, 3 both (a duplicate)
  function automatic int unsigned far_send_seq(int ctx, int seq, int paths, real laser_delay, real eb_delay,
                                               bit corrupt = 0);
    int unsigned tag;
    logic [FRAME_BITS-1:0] frame;
    bit restart;
    restart = far_restart_left[ctx & 15] > 0;
    tag = scoreboard.register_far_packet(ctx, seq, far_epoch, restart, paths == 3);
    frame = build_frame(seq, ctx, paths == 3, restart, far_epoch, payload_of(tag));
    if (corrupt) begin
      frame[31:24] = ~frame[31:24];
      scoreboard.packets[tag].ctx = 99;
    end
    if (paths[0]) bnd_tb.laser_far.send_frame(frame, tag, $realtime + laser_delay);
    if (paths[1]) bnd_tb.eb_far.send_frame(frame, tag, $realtime + eb_delay);
    return tag;
  endfunction

  function automatic int unsigned far_send(int ctx, int paths, real laser_delay = 0.0, real eb_delay = 0.0);
    int unsigned tag;
    tag = far_send_seq(ctx, far_seq[ctx], paths, laser_delay, eb_delay);
    far_seq[ctx] = (far_seq[ctx] + 1) & 'hFFFF;
    if (far_restart_left[ctx] > 0) far_restart_left[ctx]--;
    return tag;
  endfunction

  function automatic void far_restart();
    far_epoch = (far_epoch + 1) & 3;
    for (int c = 0; c < 16; c++) begin
      far_seq[c] = 0;
      far_restart_left[c] = RESTART_SPAN;
    end
  endfunction

  function automatic int random_path();
    return (next_random() % 5) == 0 ? 2 : 1;
  endfunction

  task automatic wait_far_idle();
    while (!bnd_tb.laser_far.idle() || !bnd_tb.eb_far.idle()) begin
      core_cycles(8);
    end
  endtask

  task automatic wait_delivered(int unsigned tag, real limit_ns, string what);
    real start;
    start = $realtime;
    while (!scoreboard.packets[tag].delivered && $realtime - start < limit_ns) begin
      core_cycles(1);
    end
    if (!scoreboard.packets[tag].delivered) begin
      scoreboard.error($sformatf("%s: tag %0d (ctx %0d seq %0d) not delivered within %0.0f ns (%0d arrivals, far-end queues %0d/%0d)",
                                 what, tag, scoreboard.packets[tag].ctx, scoreboard.packets[tag].seq, limit_ns,
                                 scoreboard.packets[tag].arrivals, bnd_tb.laser_far.out_queue.size(),
                                 bnd_tb.eb_far.out_queue.size()));
    end
  endtask

  task automatic wait_arrived(int unsigned tag);
    while (scoreboard.packets[tag].arrivals == 0) begin
      core_cycles(2);
    end
  endtask

  // One in-order packet per context, so that no context is left unsynchronised.
  // A context may drop the first arrivals of a new epoch while it sweeps its old window.
  task automatic synchronise_contexts();
    int unsigned tag;
    for (int c = 0; c < contexts; c++) begin
      for (int attempt = 0; attempt < 6; attempt++) begin
        tag = far_send(c, 1);
        wait_arrived(tag);
        for (int i = 0; i < 600 && !scoreboard.packets[tag].delivered; i++) core_cycles(1);
        if (scoreboard.packets[tag].delivered) break;
      end
      if (!scoreboard.packets[tag].delivered) begin
        scoreboard.error($sformatf("ctx %0d does not take the far end's stream", c));
      end
    end
  endtask

  // Keeps both far-end queues full, so that every group has nine words.
  bit filler_on = 0;
  task automatic start_filler();
    filler_on = 1;
    fork
      while (filler_on) begin
        if (bnd_tb.laser_far.out_queue.size() < 12) void'(far_send(random_range(0, contexts - 1), 1));
        if (bnd_tb.eb_far.out_queue.size() < 4) void'(far_send(random_range(0, contexts - 1), 2));
        core_cycles(1);
      end
    join_none
  endtask

  // TRAFFIC
  task automatic stop_traffic();
    bnd_tb.source.load_percent = 0;
    while (!bnd_tb.source.idle()) begin
      core_cycles(4);
    end
  endtask

  // Everything offered has been sent, has crossed the links and has been released or timed out.
  task automatic drain();
    int stable;
    longint last;
    stop_traffic();
    bnd_tb.sink.hold = 0;
    bnd_tb.sink.ready_percent = 100;
    wait_ns(300.0);
    wait_far_idle();
    wait_ns(scoreboard.timeout_cycles * core_ns() + 250.0);
    stable = 0;
    last = bnd_tb.sink.delivered;
    while (stable < 200) begin
      core_cycles(1);
      stable = bnd_tb.sink.delivered == last ? stable + 1 : 0;
      last = bnd_tb.sink.delivered;
    end
    scoreboard.check_tx($realtime - 500.0);
    scoreboard.check_rx($realtime - 300.0);
  endtask

  task automatic checkpoint(string where, bit counters = 1);
    say($sformatf("checkpoint %s", where));
    drain();
    if (counters) begin
      check_counters(where);
    end
  endtask

  function automatic int unsigned count_of(int unsigned value[COUNTERS], int ctx, int slot);
    return value[SLOTS * ctx + slot];
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int release_ctx;
    int unsigned tags[$];
    int unsigned first_tag;
    real start_ns;
    longint first;
    longint last;
    int cycles;

    power_up();

    // accept figure: 300 idle cycles, then 64 beats of one context below its threshold
    say("accept figure");
    core_cycles(300);
    bnd_tb.source.accept_cycles.delete();
    bnd_tb.source.record = 1;
    bnd_tb.source.queue_packets(0, 64);
    stop_traffic();
    bnd_tb.source.record = 0;
    first = bnd_tb.source.accept_cycles[0];
    last = bnd_tb.source.accept_cycles[63];
    $display("FIGURE accept_pct %0.2f", 6400.0 / real'(last - first + 1));
    wait_ns(800.0);

    // release figure: one sequence number held until the next 256 have arrived
    say("release figure");
    release_ctx = contexts - 1;
    bnd_tb.laser_far.loop_contexts[release_ctx] = 0;
    bnd_tb.eb_far.loop_contexts[release_ctx] = 0;
    first_tag = far_send(release_ctx, 1);
    wait_delivered(first_tag, 500.0, "release figure start");
    first_tag = far_send(release_ctx, 1, 2000.0);
    for (int i = 0; i < 256; i++) begin
      tags.push_back(far_send(release_ctx, random_path()));
    end
    foreach (tags[i]) wait_arrived(tags[i]);
    bnd_tb.sink.record_cycles.delete();
    bnd_tb.sink.record_context = release_ctx;
    bnd_tb.sink.record = 1;
    wait_delivered(first_tag, 3000.0, "release figure gap");
    wait_delivered(tags[255], 1000.0, "release figure backlog");
    bnd_tb.sink.record = 0;
    if (bnd_tb.sink.record_cycles.size() >= 257) begin
      cycles = int'(bnd_tb.sink.record_cycles[256] - bnd_tb.sink.record_cycles[0] + 1);
      $display("FIGURE release_pct %0.2f", 25700.0 / real'(cycles));
    end else begin
      scoreboard.error($sformatf("release figure: only %0d beats released", bnd_tb.sink.record_cycles.size()));
    end

    // sustained load both ways, one context duplicated, both links looped with skew
    say("sustained load");
    set_timeout(1500);
    reg_write(ADDR_THRESH + 0, 20);
    bnd_tb.fade.send(204, 51, 60, 10);
    bnd_tb.laser_far.delay_ns = 40.0;
    bnd_tb.source.contexts = 16'((1 << release_ctx) - 1);
    bnd_tb.source.load_percent = 100;
    bnd_tb.sink.ready_percent = 100;
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    wait_ns(run_length_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("sustained: %0d accepted, %0d delivered, %0d laser and %0d E-band frames",
             bnd_tb.source.accepted, bnd_tb.sink.delivered, bnd_tb.laser_far.frames_seen, bnd_tb.eb_far.frames_seen);
    if (bnd_tb.eb_far.frames_dup_seen == 0) begin
      scoreboard.error("sustained load sent no duplicates");
    end
    checkpoint("end of workload");
  endtask

  // IDLE
  task automatic test_idle();
    int unsigned value[COUNTERS];
    power_up();
    bnd_tb.source.noise = 0;
    bnd_tb.fade.noise = 0;
    say("idle links");
    wait_ns(200.0);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_ns(run_length_ns * 2.0 / 3.0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (bnd_tb.laser_far.words_seen != 0 || bnd_tb.eb_far.words_seen != 0) begin
      scoreboard.error($sformatf("idle: %0d laser and %0d E-band words sent", bnd_tb.laser_far.words_seen,
                                 bnd_tb.eb_far.words_seen));
    end
    if (bnd_tb.sink.delivered != 0) begin
      scoreboard.error("idle: packets delivered");
    end
    read_counters(value);
    for (int i = 0; i < COUNTERS; i++) begin
      if (value[i] != 0) scoreboard.error($sformatf("idle: COUNT[%0d] reads %0d", i, value[i]));
    end

    // A lone packet on each link, with 10 us of idle after the first: each leaves without a following frame.
    say("lone packets with 10 us of idle");
    bnd_tb.source.noise = 1;
    for (int n = 0; n < 2; n++) begin
      int unsigned tag;
      if (n == 1) bnd_tb.fade.send(0, 51, 0, 0);
      bnd_tb.source.queue_packets(n, 1);
      core_cycles(2);
      tag = scoreboard.tag_count;
      wait_delivered(tag, 400.0, "lone packet");
      wait_ns(n == 0 ? 10000.0 : 1000.0);
    end
    if (bnd_tb.laser_far.frames_seen != 1 || bnd_tb.eb_far.frames_seen != 1) begin
      scoreboard.error("the lone packets did not take one path each");
    end

    // Reset weights and fades apply after a core reset until the first fade update: 4 of 5 on laser, no duplicates
    say("clear-sky split after a core reset");
    reg_write(ADDR_THRESH, 8);
    bnd_tb.fade.send(128, 128, 0, 0);
    wait_ns(100.0);
    bnd_tb.assert_reset(bnd_tb.R_CORE);
    wait_ns(bnd_tb.reset_min_ns(bnd_tb.R_CORE));
    bnd_tb.release_reset(bnd_tb.R_CORE);
    wait_core_running();
    wait_ns(200.0);
    begin
      int laser_before;
      int eb_before;
      int dup_before;
      laser_before = bnd_tb.laser_far.frames_seen;
      eb_before = bnd_tb.eb_far.frames_seen;
      dup_before = bnd_tb.eb_far.frames_dup_seen + bnd_tb.laser_far.frames_dup_seen;
      bnd_tb.source.queue_packets(0, 20);
      stop_traffic();
      wait_ns(400.0);
      if (bnd_tb.laser_far.frames_seen - laser_before != 16 || bnd_tb.eb_far.frames_seen - eb_before != 4 ||
          bnd_tb.eb_far.frames_dup_seen + bnd_tb.laser_far.frames_dup_seen != dup_before) begin
        scoreboard.error($sformatf("after a core reset 20 packets gave %0d laser, %0d E-band and %0d duplicate frames, expected 16, 4 and 0",
                                   bnd_tb.laser_far.frames_seen - laser_before, bnd_tb.eb_far.frames_seen - eb_before,
                                   bnd_tb.eb_far.frames_dup_seen + bnd_tb.laser_far.frames_dup_seen - dup_before));
      end
    end
  endtask

  // RESETS
  task automatic loop_traffic(int load, int ready, real laser_delay);
    far_mode(0);
    bnd_tb.laser_far.delay_ns = laser_delay;
    bnd_tb.source.load_percent = load;
    bnd_tb.sink.ready_percent = ready;
  endtask

  // An access on every port starts in the first cycle after the reset pin rises.
  task automatic reset_with_access(int which, real length);
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;
    if (which == bnd_tb.R_LASER_RX) bnd_tb.laser_far.paused = 1;
    if (which == bnd_tb.R_EB_RX) bnd_tb.eb_far.paused = 1;
    if (which == bnd_tb.R_CORE) reg_write(ADDR_THRESH, 100);
    bnd_tb.assert_reset(which);
    wait_ns(length);
    bnd_tb.release_reset(which);
    bnd_tb.laser_far.paused = 0;
    bnd_tb.eb_far.paused = 0;
    case (which)
      bnd_tb.R_CORE: begin
        // a fade update held over the first cycles after the reset is taken: context 0 duplicates
        fork
          bnd_tb.fade.send_cycles(204, 51, 200, 200, 5);
        join_none
        bnd_tb.sink.force_ready = 1;
        id = bnd_tb.ahb.post(0, ADDR_COUNT, '0);
        bnd_tb.source.queue_packets(random_range(0, contexts - 1), 1);
        core_cycles(4);
        bnd_tb.sink.force_ready = 0;
        bnd_tb.ahb.collect(id, data, error, aborted);
        if (!error && data > 10) begin
          scoreboard.error($sformatf("COUNT[0] reads %0d just after a core reset", data));
        end
        wait_ns(600.0);
        if (bnd_tb.eb_far.frames_dup_seen == 0) begin
          scoreboard.error("no duplicate after a fade update in the first cycles after a core reset");
        end
        bnd_tb.fade.send(204, 51, 0, 0);
        reg_write(ADDR_THRESH, THRESH_DEFAULT);
      end
      bnd_tb.R_AHB: begin
        int id_thresh;
        id = bnd_tb.ahb.post(0, ADDR_ID, '0);
        scoreboard.config_changed($realtime, 400.0);
        id_thresh = bnd_tb.ahb.post(1, ADDR_THRESH + 4, 32'h0000_0033);
        bnd_tb.ahb.collect(id, data, error, aborted);
        if (error || data != ID_VALUE) begin
          scoreboard.error($sformatf("first read after hresetn: 0x%08x, error %0d", data, error));
        end
        bnd_tb.ahb.collect(id_thresh, data, error, aborted);
        if (error) begin
          scoreboard.error("first write after hresetn got an error response");
        end else begin
          scoreboard.set_register(ADDR_THRESH + 4, 32'h33, $realtime);
        end
        reg_expect(ADDR_THRESH + 4, 32'h33, "THRESH[1] written right after hresetn");
        reg_expect(ADDR_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after hresetn");
      end
      default: ;
    endcase
  endtask

  task automatic test_reset_alone();
    power_up();
    set_timeout(400);
    loop_traffic(60, 90, 30.0);
    for (int which = 0; which < 6; which++) begin
      say($sformatf("%s alone in mid-traffic", bnd_tb.reset_name(which)));
      wait_ns(real'(random_range(300, 400)));
      reset_with_access(which, bnd_tb.reset_min_ns(which));
      if (which == bnd_tb.R_AHB) begin
        set_timeout(400);
        reg_write(ADDR_THRESH + 4, THRESH_DEFAULT);
      end
      wait_ns(750.0);
      scoreboard.check_tx($realtime - 600.0);
      scoreboard.check_rx($realtime - 450.0);
    end
    checkpoint("after single resets");
  endtask

  task automatic test_reset_mix();
    real length;
    power_up();
    set_timeout(400);
    loop_traffic(60, 90, 25.0);
    length = 0.0;
    for (int r = 0; r < 6; r++) begin
      if (bnd_tb.reset_min_ns(r) > length) length = bnd_tb.reset_min_ns(r);
    end

    say("all resets together");
    wait_ns(600.0);
    for (int r = 0; r < 6; r++) bnd_tb.assert_reset(r);
    wait_ns(length);
    for (int r = 0; r < 6; r++) bnd_tb.release_reset(r);
    set_timeout(400);
    wait_ns(900.0);

    say("all resets, released in random order");
    for (int r = 0; r < 6; r++) bnd_tb.assert_reset(r);
    wait_ns(length);
    for (int k = 0; k < 6; k++) begin
      int r;
      do r = random_range(0, 5); while (!bnd_tb.reset_active[r]);
      wait_ns(real'(random_range(0, 300)) / 10.0);
      bnd_tb.release_reset(r);
    end
    set_timeout(400);
    wait_ns(900.0);
    scoreboard.check_tx($realtime - 700.0);
    scoreboard.check_rx($realtime - 600.0);

    say("overlapping resets at random");
    for (int n = 0; n < 2; n++) begin
      int mask;
      real start[6];
      real stop[6];
      mask = random_range(1, 63);
      for (int r = 0; r < 6; r++) begin
        start[r] = $realtime + real'(random_range(0, 1500)) / 10.0;
        stop[r] = start[r] + bnd_tb.reset_min_ns(r) + real'(random_range(0, 600)) / 10.0;
      end
      for (int e = 0; e < 12; e++) begin
        int pick;
        real when;
        pick = -1;
        when = 1.0e12;
        for (int r = 0; r < 6; r++) begin
          if (!mask[r]) continue;
          if (!bnd_tb.reset_active[r] && start[r] > 0.0 && start[r] < when) begin
            when = start[r];
            pick = r;
          end
          if (bnd_tb.reset_active[r] && stop[r] < when) begin
            when = stop[r];
            pick = r + 8;
          end
        end
        if (pick < 0) break;
        if (when > $realtime) #(when - $realtime);
        if (pick < 8) begin
          bnd_tb.assert_reset(pick);
          start[pick] = -1.0;
        end else begin
          bnd_tb.release_reset(pick - 8);
        end
      end
      if (mask[bnd_tb.R_AHB]) set_timeout(400);
      wait_ns(real'(random_range(800, 1000)));
    end
    scoreboard.check_tx($realtime - 700.0);
    scoreboard.check_rx($realtime - 600.0);

    // stored entries must not come out after a core reset
    say("core reset with every context holding entries");
    drain();
    far_mode(1);
    synchronise_contexts();
    for (int c = 0; c < contexts; c++) begin
      far_seq[c]++;
      for (int i = 0; i < 20; i++) void'(far_send(c, random_path()));
    end
    wait_far_idle();
    wait_ns(100.0);
    bnd_tb.pulse_reset(bnd_tb.R_CORE, bnd_tb.reset_min_ns(bnd_tb.R_CORE));
    set_timeout(400);
    wait_ns(300.0);
    for (int c = 0; c < contexts; c++) begin
      for (int i = 0; i < 10; i++) void'(far_send(c, random_path()));
    end
    checkpoint("after stale check", 0);
  endtask

  // First core edge with sw_in_ready high once armed
  bit ready_watch = 0;
  real ready_rise_ns = -1.0;

  always @(posedge bnd_tb.core_clk) begin
    #0.01;
    if (ready_watch && ready_rise_ns < 0.0 && bnd_tb.sw_in_ready === 1'b1) begin
      ready_rise_ns = $realtime - 0.01;
    end
  end

  // A reset at each cycle offset of a configuration, counter or FIFO transfer.
  task automatic test_reset_cross();
    int id;
    real finish;
    logic [31:0] data;
    bit error;
    bit aborted;
    power_up();
    set_timeout(400);
    loop_traffic(0, 100, 0.0);
    bnd_tb.fade.send(128, 128, 0, 0);

    say("core reset across a configuration write");
    for (int k = 0; k < 18; k++) begin
      logic [31:0] value;
      value = k[0] ? 32'hE : 32'hD;
      scoreboard.config_changed($realtime, 400.0);
      id = bnd_tb.ahb.post(1, ADDR_CTRL, value);
      while (bnd_tb.ahb.results[id].start == 0.0) #0.1;
      #(real'(k) * 0.85);
      bnd_tb.pulse_reset(bnd_tb.R_CORE, bnd_tb.reset_min_ns(bnd_tb.R_CORE));
      bnd_tb.ahb.collect(id, data, error, aborted);
      if (!error) scoreboard.set_register(ADDR_CTRL, value, $realtime);
      wait_ns(100.0);
      reg_expect(ADDR_CTRL, scoreboard.ctrl, "CTRL after a core reset across its write");
      set_timeout(400);
      sparse_burst(4, 8, 80.0);
    end
    reg_write(ADDR_CTRL, 'hF);

    say("hresetn across a configuration write");
    laser_seen_mark = bnd_tb.laser_far.frames_seen;
    eb_seen_mark = bnd_tb.eb_far.frames_seen;
    for (int k = 0; k < 12; k++) begin
      logic [31:0] value;
      value = k[0] ? 32'hE : 32'hD;
      scoreboard.config_changed($realtime, 400.0);
      id = bnd_tb.ahb.post(1, ADDR_CTRL, value);
      while (bnd_tb.ahb.results[id].start == 0.0) #0.1;
      #(real'(k) * 0.85);
      bnd_tb.pulse_reset(bnd_tb.R_AHB, bnd_tb.reset_min_ns(bnd_tb.R_AHB));
      bnd_tb.ahb.collect(id, data, error, aborted);
      wait_ns(100.0);
      reg_expect(ADDR_CTRL, CTRL_DEFAULT, "CTRL after hresetn across its write");
      set_timeout(400);
      sparse_burst(4, 8, 80.0);
    end
    check_both_paths_used();

    // With the core out of reset and waiting for its first configuration, the transfer that the release
    // of hresetn starts is the one that raises sw_in_ready. A write in the first cycle after hresetn waits
    // until that transfer has reached the core.
    say("hresetn held past the core reset, write in its first cycle");
    for (int k = 0; k < 4; k++) begin
      bnd_tb.assert_reset(bnd_tb.R_CORE);
      bnd_tb.assert_reset(bnd_tb.R_AHB);
      wait_ns(bnd_tb.reset_min_ns(bnd_tb.R_CORE));
      bnd_tb.release_reset(bnd_tb.R_CORE);
      wait_ns(100.0 + real'(k) * 0.7);
      if (bnd_tb.sw_in_ready) begin
        scoreboard.error("sw_in_ready is high with hresetn still held after a core reset");
      end
      ready_rise_ns = -1.0;
      ready_watch = 1;
      bnd_tb.release_reset(bnd_tb.R_AHB);
      scoreboard.config_changed($realtime, 400.0);
      id = bnd_tb.ahb.post(1, ADDR_THRESH + 4, 32'h0000_0033);
      while (bnd_tb.ahb.results[id].finish < 0.0) #0.1;
      finish = bnd_tb.ahb.results[id].finish;
      bnd_tb.ahb.collect(id, data, error, aborted);
      if (error || aborted) begin
        scoreboard.error("write in the first cycle after hresetn failed");
      end else begin
        scoreboard.set_register(ADDR_THRESH + 4, 32'h33, $realtime);
        wait_ns(50.0);
        $display("write after hresetn: sw_in_ready rose at %0.2f ns, the write completed at %0.2f ns", ready_rise_ns,
                 finish);
        if (ready_rise_ns < 0.0 || finish < ready_rise_ns) begin
          scoreboard.error($sformatf("write in the first cycle after hresetn completed at %0.2f ns, sw_in_ready rose at %0.2f ns",
                                     finish, ready_rise_ns));
        end
      end
      ready_watch = 0;
      reg_expect(ADDR_THRESH + 4, 32'h33, "THRESH[1] written in the first cycle after hresetn");
      reg_write(ADDR_THRESH + 4, THRESH_DEFAULT);
      set_timeout(400);
      sparse_burst(4, 8, 80.0);
    end

    ready_after_core_reset();

    say("core reset across a counter read");
    for (int k = 0; k < 8; k++) begin
      id = bnd_tb.ahb.post(0, ADDR_COUNT + 4 * random_range(0, 8 * contexts - 1), '0);
      while (bnd_tb.ahb.results[id].start == 0.0) #0.1;
      #(real'(k) * 0.85);
      bnd_tb.pulse_reset(bnd_tb.R_CORE, bnd_tb.reset_min_ns(bnd_tb.R_CORE));
      bnd_tb.ahb.collect(id, data, error, aborted);
      wait_ns(100.0);
      set_timeout(400);
      reg_expect(ADDR_COUNT, 0, "COUNT[0] after a core reset across a counter read");
    end

    say("hresetn across a counter read");
    for (int k = 0; k < 6; k++) begin
      id = bnd_tb.ahb.post(0, ADDR_COUNT + 4 * (G_LASER_GOOD + random_range(0, 10)), '0);
      while (bnd_tb.ahb.results[id].start == 0.0) #0.1;
      #(real'(k) * 0.85);
      bnd_tb.pulse_reset(bnd_tb.R_AHB, bnd_tb.reset_min_ns(bnd_tb.R_AHB));
      bnd_tb.ahb.collect(id, data, error, aborted);
      wait_ns(60.0);
      set_timeout(400);
      reg_expect(ADDR_ID, ID_VALUE, "ID after hresetn across a counter read");
    end

    say("receive resets across a frame crossing");
    for (int k = 0; k < 8; k++) begin
      int which;
      int frames;
      which = k[0] ? bnd_tb.R_EB_RX : bnd_tb.R_LASER_RX;
      if (k % 6 == 5) which = bnd_tb.R_CORE;
      bnd_tb.source.queue_packets(random_range(0, contexts - 1), 6);
      frames = which == bnd_tb.R_EB_RX ? bnd_tb.eb_far.frames_sent : bnd_tb.laser_far.frames_sent;
      while ((which == bnd_tb.R_EB_RX ? bnd_tb.eb_far.frames_sent : bnd_tb.laser_far.frames_sent) == frames) #0.1;
      #(real'(k / 2) * 0.7);
      bnd_tb.pulse_reset(which, bnd_tb.reset_min_ns(which));
      wait_ns(250.0);
      set_timeout(400);
    end

    say("transmit resets across a frame crossing");
    for (int k = 0; k < 6; k++) begin
      int which;
      longint accepted;
      which = k[0] ? bnd_tb.R_EB_TX : bnd_tb.R_LASER_TX;
      accepted = bnd_tb.source.accepted;
      bnd_tb.source.queue_packets(random_range(0, contexts - 1), 4);
      while (bnd_tb.source.accepted == accepted) #0.1;
      #(real'(k / 2) * 0.7);
      bnd_tb.pulse_reset(which, bnd_tb.reset_min_ns(which));
      wait_ns(200.0);
    end
    checkpoint("after crossing resets", 0);
  endtask

  // SW_IN_READY AFTER A CORE RESET
  // sw_in_ready rises with the transfer that answers the core's request after its reset, which carries the
  // incremented EPOCH. It can come second, behind the transfer that a write completed as the reset began
  // still owes. A CTRL write that turns the laser off has its address phase at hclk edge k of the assertion
  // or of the release, counted from the last edge before it. The value of a write completed before
  // sw_in_ready rose is in force for the packet accepted in the first ready cycle, and that of a write
  // completed later is not, because a write waits while the transfer ahead of it is in flight.
  localparam int READY_TRIALS = 6;
  int ready_written[2];
  int ready_refused[2];
  int ready_pending;                       // written after the reset pin fell, so still owed at the release

  task automatic ready_after_core_reset();
    say("sw_in_ready after a core reset, CTRL write pending at the release");
    loop_traffic(0, 100, 0.0);
    reg_write(ADDR_CTRL, 'hF);
    bnd_tb.fade.send(204, 51, 0, 0);
    ready_written = '{0, 0};
    ready_refused = '{0, 0};
    ready_pending = 0;
    for (int k = -1; k < READY_TRIALS - 1; k++) ready_trial(0, k);
    for (int k = 2; k < READY_TRIALS + 2; k++) ready_trial(1, k);
    if (ready_pending == 0 || ready_refused[0] == 0 || ready_written[1] == 0 || ready_refused[1] == 0) begin
      scoreboard.error($sformatf("CTRL writes around a core reset: %0d written after the assertion and %0d refused, %0d written and %0d refused at the release",
                                 ready_pending, ready_refused[0], ready_written[1], ready_refused[1]));
    end
  endtask

  // A packet offered on sw_in while sw_in_ready is low, and its tag.
  task automatic offer_one(output int unsigned tag);
    bnd_tb.source.queue_packets(0, 1);
    while (!bnd_tb.source.pending || bnd_tb.source.queued_contexts.size() > 0) #0.1;
    tag = bnd_tb.source.pending_tag;
  endtask

  task automatic ready_trial(bit at_release, int k);
    real hclk_ns;
    logic [31:0] epoch;
    logic [31:0] data;
    int id;
    int unsigned tag;
    int expected;
    bit error;
    bit aborted;
    bit posted;
    real edge_at;
    real address_at;
    real written_at;
    real accepted_at;
    real release_at;
    real assert_at;
    string edge_name;
    string outcome;
    string link_name;

    hclk_ns = bnd_tb.HCLK_NS;
    stop_traffic();
    wait_far_idle();
    wait_ns(100.0);
    reg_read(ADDR_EPOCH, epoch);
    scoreboard.epoch_register = epoch;
    scoreboard.tx_epoch = epoch;

    // the write goes out at edge k - 2 and has its address phase at edge k
    posted = 0;
    assert_at = 0.0;
    release_at = 0.0;
    edge_at = 0.0;
    for (int j = -3; !posted || j <= 0; j++) begin
      @(posedge bnd_tb.hclk);
      #0.1;
      if (j == k - 2) begin
        scoreboard.config_changed($realtime, 400.0);
        id = bnd_tb.ahb.post(1, ADDR_CTRL, 32'hE);
        posted = 1;
      end
      if (j == 0) begin
        edge_at = $realtime - 0.1;
        #(real'(random_range(0, 23)) / 10.0);
        if (!at_release) begin
          bnd_tb.assert_reset(bnd_tb.R_CORE);
          assert_at = $realtime;
        end else begin
          ready_rise_ns = -1.0;
          ready_watch = 1;
          bnd_tb.release_reset(bnd_tb.R_CORE);
          release_at = $realtime;
        end
      end
      if (j == -3 && at_release) begin
        // the reset began long enough before the release to last its minimum length
        bnd_tb.assert_reset(bnd_tb.R_CORE);
        assert_at = $realtime;
        wait_ns(4.0 * core_ns());
        offer_one(tag);
        j = -2;
        while ($realtime < assert_at + bnd_tb.reset_min_ns(bnd_tb.R_CORE) - 2.0 * hclk_ns) #0.1;
      end
    end
    while (bnd_tb.ahb.results[id].finish < 0.0) #0.1;
    address_at = bnd_tb.ahb.results[id].start + hclk_ns;
    written_at = bnd_tb.ahb.results[id].finish;
    bnd_tb.ahb.collect(id, data, error, aborted);
    if (!at_release) begin
      wait_ns(4.0 * core_ns());
      offer_one(tag);
      wait_ns(bnd_tb.reset_min_ns(bnd_tb.R_CORE) - ($realtime - assert_at));
      @(posedge bnd_tb.hclk);
      #(real'(random_range(1, 24)) / 10.0);
      ready_rise_ns = -1.0;
      ready_watch = 1;
      bnd_tb.release_reset(bnd_tb.R_CORE);
      release_at = $realtime;
    end
    wait_ns(16.0 * hclk_ns);
    ready_watch = 0;

    // Refused only while hclk can have seen the reset, which it does through three hclk edges once
    // the assertion or two core edges and three hclk edges once the release
    if (aborted ||
        (!at_release && error && address_at < assert_at) ||
        (!at_release && !error && address_at > assert_at + 3.0 * hclk_ns) ||
        (at_release && error && address_at > release_at + 2.0 * core_ns() + 3.0 * hclk_ns) ||
        (at_release && !error && address_at < release_at)) begin
      scoreboard.error($sformatf("CTRL write with its address phase %0.2f ns after a core reset's %s: error %0d, aborted %0d",
                                 address_at - (at_release ? release_at : assert_at), at_release ? "release" : "assertion",
                                 error, aborted));
    end
    if (error) begin
      ready_refused[at_release]++;
    end else begin
      ready_written[at_release]++;
      if (!at_release && address_at > assert_at) ready_pending++;
      scoreboard.set_register(ADDR_CTRL, 'hE, written_at);
    end

    // rise within two transfers, each within the 8 hclk cycles of an AHB wait
    if (ready_rise_ns < 0.0) begin
      scoreboard.error($sformatf("sw_in_ready still low %0.1f ns after a core reset", 16.0 * hclk_ns));
      return;
    end

    // accepted in the first ready cycle: ready is high after edge e, so the transfer is taken at edge e + 1
    if (!scoreboard.packets.exists(tag)) begin
      scoreboard.error("the packet offered across a core reset was not accepted");
      return;
    end
    accepted_at = scoreboard.packets[tag].accepted;
    if (accepted_at < ready_rise_ns + 0.75 * core_ns() || accepted_at > ready_rise_ns + 1.25 * core_ns()) begin
      scoreboard.error($sformatf("packet offered across a core reset taken at %0.2f ns, sw_in_ready rose at %0.2f ns",
                                 accepted_at, ready_rise_ns));
    end

    // the first packet goes to the laser under the reset CTRL and to E-band under the written one
    while (scoreboard.packets[tag].seen == 2'b00 && $realtime - accepted_at < 400.0) core_cycles(4);
    expected = -1;
    if (error || written_at > ready_rise_ns + core_ns()) begin
      expected = LASER;
    end else if (written_at < ready_rise_ns) begin
      expected = EBAND;
    end
    edge_name = at_release ? "release" : "assertion";
    outcome = error ? "refused" : "written";
    link_name = scoreboard.packets[tag].seen == 2'b01 ? "laser" : scoreboard.packets[tag].seen == 2'b10 ? "E-band" : "neither";
    $display("core reset with a write at the %0s: address %0.2f ns, %0s at %0.2f ns, sw_in_ready at %0.2f ns after the release, first packet on %0s",
             edge_name, address_at - (at_release ? release_at : assert_at), outcome,
             written_at - (at_release ? release_at : assert_at), ready_rise_ns - release_at, link_name);
    if (scoreboard.packets[tag].seen == 2'b00 ||
        (expected >= 0 && scoreboard.packets[tag].seen != (expected == LASER ? 2'b01 : 2'b10))) begin
      scoreboard.error($sformatf("first packet after a core reset sent on %b, expected link %0d (write %s at %0.2f ns, sw_in_ready at %0.2f ns)",
                                 scoreboard.packets[tag].seen, expected, error ? "refused" : "completed", written_at,
                                 ready_rise_ns));
    end

    // EPOCH counted the release, and the scoreboard held the frame's epoch to it
    reg_expect(ADDR_EPOCH, (epoch + 1) & 3, "EPOCH after a core reset");
    reg_expect(ADDR_CTRL, error ? 'hF : 'hE, "CTRL after a write around a core reset");
    if (!error) begin
      sparse_burst(4, 8, 80.0);
      reg_write(ADDR_CTRL, 'hF);
    end
  endtask

  task automatic test_ready_after_reset();
    power_up();
    set_timeout(400);
    ready_after_core_reset();
    checkpoint("after core resets with a write pending", 0);
  endtask

  // A few packets one at a time, so that path choice follows the configuration.
  task automatic sparse_burst(int count, int spacing, real settle = 300.0);
    for (int i = 0; i < count; i++) begin
      bnd_tb.source.queue_packets(random_range(0, contexts - 1), 1);
      core_cycles(spacing);
    end
    wait_ns(settle);
  endtask

  task automatic check_both_paths_used();
    if (bnd_tb.laser_far.frames_seen == laser_seen_mark || bnd_tb.eb_far.frames_seen == eb_seen_mark) begin
      scoreboard.error($sformatf("after hresetn the default configuration does not use both paths (%0d laser, %0d E-band frames)",
                                 bnd_tb.laser_far.frames_seen - laser_seen_mark, bnd_tb.eb_far.frames_seen - eb_seen_mark));
    end
    laser_seen_mark = bnd_tb.laser_far.frames_seen;
    eb_seen_mark = bnd_tb.eb_far.frames_seen;
  endtask

  // LOSS, LATE COPIES, WINDOW EDGES AND TIMEOUTS
  task automatic test_loss();
    int unsigned start_count[COUNTERS];
    int unsigned after[COUNTERS];
    int unsigned tag;
    int unsigned tags[$];
    int lost[16];
    int late[16];
    int range[16];
    int duplicates[16];
    int timeout;
    int bad_ctx;
    real t0;

    power_up();
    timeout = 300;
    set_timeout(timeout);
    far_mode(1);
    synchronise_contexts();
    read_counters(start_count);
    for (int c = 0; c < 16; c++) begin
      lost[c] = 0;
      late[c] = 0;
      range[c] = 0;
      duplicates[c] = 0;
    end

    // context 0: one lost packet, skipped after the timeout and not before
    say("single loss");
    for (int i = 0; i < 20; i++) begin
      if (i == 7) begin
        far_seq[0]++;
        continue;
      end
      tags.push_back(far_send(0, random_path()));
    end
    lost[0] += 1;
    tag = tags[7];
    wait_arrived(tag);
    t0 = $realtime;
    wait_delivered(tag, timeout * core_ns() + 200.0, "single loss");
    if ($realtime - t0 < (timeout - 12) * core_ns()) begin
      scoreboard.error($sformatf("gap skipped after %0.1f ns, timeout %0d cycles", $realtime - t0, timeout));
    end
    tags.delete();

    // two losses ten apart are skipped within one timeout
    say("two losses ten apart");
    for (int i = 0; i < 24; i++) begin
      if (i == 2 || i == 12) begin
        far_seq[1]++;
        continue;
      end
      tags.push_back(far_send(1, random_path()));
    end
    lost[1] += 2;
    wait_arrived(tags[2]);
    wait_delivered(tags[21], timeout * core_ns() + 200.0, "second gap within one timeout");
    tags.delete();

    // copies of six delivered packets, behind the pointer and never sent as duplicates: dropped as late
    say("late copies behind the pointer");
    for (int i = 0; i < 6; i++) begin
      void'(far_send_seq(1, far_seq[1] - 2 - i, random_path(), 0.0, 0.0));
      core_cycles(10);
    end
    late[1] += 6;
    wait_far_idle();
    wait_ns(200.0);

    // a run of losses and gaps in several contexts at once
    say("scattered losses");
    for (int i = 0; i < 120; i++) begin
      int c;
      c = (2 + i % 2) % contexts;
      if (random_range(0, 9) == 0) begin
        far_seq[c]++;
        lost[c]++;
      end else begin
        void'(far_send(c, random_path()));
      end
      // paced so that no link queue outlasts the timeout
      core_cycles(8);
    end
    // the last packet of each context is sent so that no loss trails
    void'(far_send(2 % contexts, 1));
    void'(far_send(3 % contexts, 1));
    wait_far_idle();
    wait_ns((timeout + 100) * core_ns());

    // late copy: a packet that arrives after its gap timed out is dropped and counted
    say("late copies");
    tag = far_send(0, 1);
    wait_delivered(tag, 500.0, "late copy start");
    for (int n = 0; n < 4; n++) begin
      int unsigned late_tag;
      late_tag = far_send(0, 1, (timeout + 80) * core_ns());
      for (int i = 0; i < 5; i++) void'(far_send(0, 1));
      wait_ns((timeout + 140) * core_ns());
      lost[0]++;
      late[0]++;
      if (scoreboard.packets[late_tag].delivered) begin
        scoreboard.error("a packet arriving after its timeout was delivered");
      end
    end
    // The last late copy was dropped with the window and the release queue empty, which starts the
    // fallen-behind timer (specification, Arrival rules). A kept arrival stops it, so that the context
    // keeps its pointer for the timeout race below instead of taking the next arrival as a new one.
    tag = far_send(0, 1);
    wait_delivered(tag, 500.0, "in-range arrival after the late copies");

    // a duplicate whose second copy arrives after the first was released
    say("late duplicate copies");
    for (int n = 0; n < 6; n++) begin
      tag = far_send(4 % contexts, 3, 0.0, 150.0);
      duplicates[4 % contexts]++;
    end
    wait_far_idle();
    wait_ns(200.0);

    // window edges: 511 ahead of the pointer accepted, 512 dropped, one behind dropped
    say("window edges");
    begin
      int c;
      int base;
      int unsigned gap_tag;
      int unsigned edge_tag;
      c = 5 % contexts;
      set_timeout(6000);
      tag = far_send(c, 1);
      wait_delivered(tag, 500.0, "window start");
      base = far_seq[c];
      far_seq[c]++;
      for (int i = 1; i < WINDOW; i++) void'(far_send(c, random_path()));
      edge_tag = far_send(c, 1);
      range[c]++;
      wait_far_idle();
      wait_ns(50.0);
      gap_tag = far_send_seq(c, base, 1, 0.0, 0.0);
      wait_delivered(gap_tag, 500.0, "window gap");
      wait_ns(600.0);
      if (scoreboard.packets[edge_tag].delivered) begin
        scoreboard.error("an arrival 512 ahead of the oldest unread entry was accepted");
      end
      // behind the pointer
      void'(far_send_seq(c, base + 3, 2, 0.0, 0.0));
      late[c]++;
      // the dropped sequence number is skipped after the timeout
      set_timeout(timeout);
      for (int i = 0; i < 4; i++) void'(far_send(c, 1));
      lost[c]++;
      wait_far_idle();
      wait_ns((timeout + 100) * core_ns());
    end

    // an arrival in the cycle of its timeout skip: either released in order or dropped, never both
    say("arrivals around the timeout skip");
    begin
      int c;
      int skipped;
      int unsigned gap_tags[$];
      c = 6 % contexts;
      skipped = 0;
      timeout = 200;
      set_timeout(timeout);
      for (int n = 0; n < 20; n++) begin
        int unsigned after_tag;
        int gap_seq;
        real arrival;
        gap_seq = far_seq[c];
        far_seq[c]++;
        after_tag = far_send(c, 1);
        wait_arrived(after_tag);
        arrival = scoreboard.packets[after_tag].last_arrival;
        // aim the missing packet at the expiry, one core cycle apart per trial
        wait_ns(arrival + (timeout - 10 + n) * core_ns() - $realtime - 4.0 + real'(random_range(0, 68)) / 100.0);
        gap_tags.push_back(far_send_seq(c, gap_seq, 1, 0.0, 0.0));
        wait_ns(40.0);
        void'(far_send(c, 1));
        wait_ns(60.0);
      end
      wait_far_idle();
      wait_ns((timeout + 100) * core_ns());
      foreach (gap_tags[i]) begin
        if (!scoreboard.packets[gap_tags[i]].delivered) begin
          skipped++;
        end
      end
      lost[c] += skipped;
      late[c] += skipped;
      $display("timeout race: %0d of 20 missing packets arrived after their skip", skipped);
      if (skipped == 0 || skipped == 20) begin
        scoreboard.error("timeout race trials did not straddle the expiry");
      end
    end

    // A range drop while the release queue still holds cells starts no timer.
    say("range drop behind a held output");
    begin
      int c;
      int base;
      int unsigned gap_tag;
      int unsigned after_tag;
      c = 7 % contexts;
      bnd_tb.sink.hold = 1;
      base = far_seq[c];
      for (int i = 0; i < 500; i++) void'(far_send(c, 1));
      wait_far_idle();
      wait_ns(50.0);
      void'(far_send_seq(c, base + 520, 1, 0.0, 0.0));
      range[c]++;
      wait_ns((timeout + 150) * core_ns());
      bnd_tb.sink.hold = 0;
      after_tag = far_send_seq(c, base + 501, 1, 0.0, 0.0);
      gap_tag = far_send_seq(c, base + 500, 1, 6.0, 6.0);
      far_seq[c] = (base + 502) & 'hFFFF;
      wait_delivered(gap_tag, 2000.0, "in-order packet after a range drop behind a held output");
      wait_delivered(after_tag, 200.0, "packet after a range drop behind a held output");
    end

    // contexts out of range and bad frame checks are dropped and counted
    say("bad context and bad check");
    bad_ctx = 0;
    for (int i = 0; i < 6; i++) begin
      void'(far_send_seq(contexts + (i % (16 - contexts)), 0, random_path(), 0.0, 0.0));
      bad_ctx++;
    end
    for (int i = 0; i < 3; i++) begin
      void'(far_send_seq(0, far_seq[0] + 100, 1, 0.0, 0.0, 1));
    end
    tag = far_send(0, 1);
    wait_delivered(tag, 1000.0, "after bad frames");

    // The missing packet reaches stage A exactly TIMEOUT cycles after its successor (kept) or one
    // cycle later (dropped), first with a short timeout and then at the last ages before the wrap.
    say("missing packet at the expiry cycle");
    begin
      int c;
      int limit;
      bit kept;
      c = 2 % contexts;
      limit = 300;
      aged_gap(c, limit, limit, kept);
      if (!kept) begin
        scoreboard.error($sformatf("a missing packet %0d cycles after its successor was dropped, TIMEOUT %0d", limit,
                                   limit));
      end
      aged_gap(c, limit, limit + 1, kept);
      if (kept) begin
        scoreboard.error($sformatf("a missing packet %0d cycles after its successor was kept, TIMEOUT %0d", limit + 1,
                                   limit));
      end
      lost[c]++;
      late[c]++;
      aged_gap(c, AGE_LIMIT, AGE_LIMIT + 1, kept);
      if (kept) begin
        scoreboard.error($sformatf("a missing packet %0d cycles after its successor was kept, TIMEOUT %0d",
                                   AGE_LIMIT + 1, AGE_LIMIT));
      end
      lost[c]++;
      late[c]++;
      // above 512 cycles, where bits 8 and 9 of the age compare decide
      c = 0;
      limit = 513;
      aged_gap(c, limit, limit, kept);
      if (!kept) begin
        scoreboard.error($sformatf("a missing packet %0d cycles after its successor was dropped, TIMEOUT %0d", limit,
                                   limit));
      end
      aged_gap(c, limit, limit + 1, kept);
      if (kept) begin
        scoreboard.error($sformatf("a missing packet %0d cycles after its successor was kept, TIMEOUT %0d", limit + 1,
                                   limit));
      end
      lost[c]++;
      late[c]++;
    end

    // An entry between the gap and the search's hit that arrives around the search result becomes the
    // reference, so the gap waits TIMEOUT cycles from that arrival and not from the hit's.
    say("arrival around the search result");
    begin
      int c;
      int limit;
      c = 1 % contexts;
      limit = 60;
      set_timeout(limit);
      for (int offset = SEARCH_FIRST; offset <= SEARCH_LAST; offset++) begin
        int unsigned trial_tags[4];
        int base;
        longint hit_edge;
        base = far_seq[c];
        far_seq[c] = (base + 4) & 'hFFFF;
        // hit at base + 3, pointer entry at base, the nearer entry at base + 2, and the gap at base + 1
        // half a timeout after the nearer entry; the hit alone would have timed out before that
        hit_edge = bnd_tb.core_cycle + 4;
        send_with_core_held(hit_edge, c, (base + 3) & 'hFFFF, trial_tags[3]);
        send_with_core_held(hit_edge + 45 - offset, c, base, trial_tags[0]);
        send_with_core_held(hit_edge + 45, c, (base + 2) & 'hFFFF, trial_tags[2]);
        send_with_core_held(hit_edge + 45 + limit / 2, c, (base + 1) & 'hFFFF, trial_tags[1]);
        wait_delivered(trial_tags[3], 600.0, "hit after an arrival around the search result");
        if (!scoreboard.packets[trial_tags[1]].delivered) begin
          scoreboard.error($sformatf("gap skipped %0d cycles after the nearer entry arrived, %0d after the pointer entry, TIMEOUT %0d",
                                     limit / 2, offset, limit));
          lost[c]++;
          late[c]++;
        end
      end
      // the drops of the skip race above are judged against this timeout
      set_timeout(timeout);
    end

    drain();
    read_counters(after);
    for (int c = 0; c < contexts; c++) begin
      if (after[SLOTS * c + C_LOST] - start_count[SLOTS * c + C_LOST] != lost[c]) begin
        scoreboard.error($sformatf("ctx %0d lost counter moved by %0d, expected %0d", c,
                                   after[SLOTS * c + C_LOST] - start_count[SLOTS * c + C_LOST], lost[c]));
      end
      if (after[SLOTS * c + C_RANGE] - start_count[SLOTS * c + C_RANGE] != range[c]) begin
        scoreboard.error($sformatf("ctx %0d range counter moved by %0d, expected %0d", c,
                                   after[SLOTS * c + C_RANGE] - start_count[SLOTS * c + C_RANGE], range[c]));
      end
      if ((after[SLOTS * c + C_LATE] - start_count[SLOTS * c + C_LATE]) +
          (after[SLOTS * c + C_DUPLICATE] - start_count[SLOTS * c + C_DUPLICATE]) != late[c] + duplicates[c]) begin
        scoreboard.error($sformatf("ctx %0d late and duplicate counters moved by %0d and %0d, expected %0d in all", c,
                                   after[SLOTS * c + C_LATE] - start_count[SLOTS * c + C_LATE],
                                   after[SLOTS * c + C_DUPLICATE] - start_count[SLOTS * c + C_DUPLICATE],
                                   late[c] + duplicates[c]));
      end
    end
    if (after[G_RX_CONTEXT] - start_count[G_RX_CONTEXT] != bad_ctx) begin
      scoreboard.error($sformatf("receive context counter moved by %0d, expected %0d",
                                 after[G_RX_CONTEXT] - start_count[G_RX_CONTEXT], bad_ctx));
    end
    if (after[G_LASER_BAD] - start_count[G_LASER_BAD] < 3) begin
      scoreboard.error("frames with a bad check were not counted");
    end
    scoreboard.check_counters(after, "loss");
  endtask

  // EXPIRY CYCLE
  localparam int AGE_LIMIT = 65534;        // ages wrap at 65,536 cycles
  // Arrivals after the pointer entry that bracket the cycle in which the search result is registered
  localparam int SEARCH_FIRST = 2;
  localparam int SEARCH_LAST = 17;

  // Stops core_clk after the given edge and sends one laser frame while it is stopped. After the restart the
  // frame's words are read and reach stage A a fixed number of edges later, so two frames sent this way
  // enter stage A exactly as many cycles apart as their edges.
  task automatic send_with_core_held(longint held_edge, int ctx, int seq, output int unsigned tag);
    if (held_edge - bnd_tb.core_cycle > 40) begin
      wait_ns(real'(held_edge - bnd_tb.core_cycle - 20) * core_ns());
    end
    while (bnd_tb.core_cycle < held_edge) begin
      @(posedge bnd_tb.core_clk);
      #0.01;
    end
    bnd_tb.core_hold = 1;
    if (bnd_tb.core_cycle != held_edge) begin
      scoreboard.error($sformatf("core_clk held after edge %0d, aimed at %0d", bnd_tb.core_cycle, held_edge));
    end
    wait_ns(2.0);
    tag = far_send_seq(ctx, seq, 1, 0.0, 0.0);
    while (!bnd_tb.laser_far.idle()) wait_ns(1.0);
    wait_ns(20.0);
    bnd_tb.core_hold = 0;
  endtask

  // One missing packet behind its successor, reaching stage A `apart` cycles after it with the timeout
  // at `limit` cycles: kept tells whether it was delivered.
  task automatic aged_gap(int ctx, int limit, longint apart, output bit kept);
    int unsigned tag;
    int unsigned after_tag;
    int unsigned gap_tag;
    int gap_seq;
    longint first_edge;
    set_timeout(limit);
    tag = far_send(ctx, 1);
    wait_delivered(tag, 500.0, "expiry trial start");
    wait_ns(50.0);
    gap_seq = far_seq[ctx];
    far_seq[ctx] = (gap_seq + 2) & 'hFFFF;
    first_edge = bnd_tb.core_cycle + 4;
    send_with_core_held(first_edge, ctx, (gap_seq + 1) & 'hFFFF, after_tag);
    send_with_core_held(first_edge + apart, ctx, gap_seq, gap_tag);
    wait_delivered(after_tag, 600.0, "successor of a missing packet");
    wait_ns(200.0);
    kept = scoreboard.packets[gap_tag].delivered;
    $display("expiry trial: TIMEOUT %0d, missing packet %0d cycles after its successor, %s", limit, apart,
             kept ? "kept" : "dropped");
  endtask

  // CONFIGURATION AND PATH CHANGES
  task automatic register_map();
    logic [31:0] value;
    say("register map");
    reg_write(ADDR_CTRL, 32'hFFFF_FFF0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reserved bits");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'hF, "CTRL reserved bits");
    reg_write(ADDR_TIMEOUT, 32'hFFFF_1234);
    reg_expect(ADDR_TIMEOUT, 32'h1234, "TIMEOUT field");
    for (int c = 0; c < 16; c++) begin
      if (c < contexts) begin
        reg_expect(ADDR_THRESH + 12'(4 * c), THRESH_DEFAULT, "THRESH after reset");
        reg_write(ADDR_THRESH + 12'(4 * c), 32'hABCD_EF00 | c);
        reg_expect(ADDR_THRESH + 12'(4 * c), c, "THRESH field");
        reg_write(ADDR_THRESH + 12'(4 * c), THRESH_DEFAULT);
        reg_expect(ADDR_SKEW + 12'(4 * c), 0, "SKEW after reset");
      end else begin
        reg_write(ADDR_THRESH + 12'(4 * c), 32'h12);
        reg_expect(ADDR_THRESH + 12'(4 * c), 0, "THRESH of a missing context");
        reg_expect(ADDR_SKEW + 12'(4 * c), 0, "SKEW of a missing context");
      end
    end
    reg_write(ADDR_ID, 32'h1);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_PARAMS, 32'hF);
    reg_expect(ADDR_PARAMS, contexts, "PARAMS after a write");
    reg_write(ADDR_EPOCH, 32'h3);
    reg_read(ADDR_EPOCH, value);
    if (value[31:2] != 0) begin
      scoreboard.error($sformatf("EPOCH reads 0x%08x", value));
    end
    if (scoreboard.epoch_register >= 0 && value != scoreboard.epoch_register) begin
      scoreboard.error($sformatf("EPOCH reads %0d, expected %0d", value, scoreboard.epoch_register));
    end
    reg_write(ADDR_COUNT, 32'h55);
    reg_expect(ADDR_COUNT, scoreboard.delivered_count[0], "COUNT[0] after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    reg_write(ADDR_TIMEOUT, TIMEOUT_DEFAULT);
    // haddr[1:0] and hsize are not decoded
    reg_expect(ADDR_ID + 3, ID_VALUE, "ID at a byte address");
    reg_write(ADDR_THRESH + 2, 32'h0000_0042);
    reg_expect(ADDR_THRESH, 32'h42, "THRESH[0] written at a byte address");
    reg_write(ADDR_THRESH, THRESH_DEFAULT);
  endtask

  // COUNTER CARRY
  // A read must return the whole count even when its capture meets a carry inside the counter. Two
  // counters are driven at one event per cycle: the transmit context counter by packets with a context
  // out of range, and the delivered counter of context 0 by a held backlog that sw_out_ready lets go.
  // Reads during such a stream show how many core edges after a fixed hclk edge of the read its last
  // counted event lies. Later reads are aimed so that the event that takes the count to a multiple of
  // 256 falls on that edge, one before it or one after it.
  localparam int CARRY_PHASES = 6;
  localparam int CARRY_READS = 6;
  localparam int CARRY_FILL = 480;
  bit carry_on_delivered = 0;              // else the transmit context counter
  longint carry_reach = 0;
  int carry_phase = 0;

  function automatic logic [11:0] carry_address();
    return carry_on_delivered ? ADDR_COUNT + 12'(4 * C_DELIVERED) : ADDR_COUNT + 12'(4 * G_TX_CONTEXT);
  endfunction

  function automatic longint carry_events();
    return carry_on_delivered ? bnd_tb.sink.delivered : bnd_tb.source.accepted;
  endfunction

  // core edges up to time t, counted from the last edge at or before now
  function automatic longint core_edges_at(real t);
    return bnd_tb.sink.cycle + longint'($floor((t - bnd_tb.sink.last_edge + 0.0005) / core_ns()));
  endfunction

  // Starts a counter read; returns the time of the hclk edge that starts its address phase.
  task automatic post_count_read(output int id, output real start);
    @(posedge bnd_tb.hclk);
    #0.1;
    id = bnd_tb.ahb.post(0, carry_address(), '0);
    @(posedge bnd_tb.hclk);
    #0.05;
    start = bnd_tb.ahb.results[id].start;
  endtask

  task automatic collect_count(int id, output int unsigned value);
    bit error;
    bit aborted;
    logic [31:0] data;
    bnd_tb.ahb.collect(id, data, error, aborted);
    value = data;
    if (error || aborted) begin
      scoreboard.error("counter read across a carry failed");
    end
  endtask

  // Events at one per cycle: packets already queued, or sw_out ready in every cycle.
  task automatic carry_stream(bit on);
    if (carry_on_delivered) begin
      bnd_tb.sink.ready_percent = 100;
      bnd_tb.sink.hold = !on;
    end else if (!on) begin
      stop_traffic();
    end
  endtask

  // Lets the stream run until the count reaches `count`, then holds it.
  task automatic carry_stop_at(longint events);
    if (carry_on_delivered) begin
      if (bnd_tb.sink.delivered < events) bnd_tb.sink.hold = 0;
      while (bnd_tb.sink.delivered < events) begin
        @(posedge bnd_tb.core_clk);
        #0.05;
      end
      bnd_tb.sink.hold = 1;
    end else begin
      bnd_tb.source.queue_packets(contexts, int'(events - bnd_tb.source.accepted));
      stop_traffic();
    end
  endtask

  // The reach of a read from each of its first hclk edges, over reads at several phases; the edge at
  // which it is the same for all of them is the one that starts the snapshot.
  task automatic carry_calibrate(int unsigned base, longint base_events);
    longint reach[CARRY_READS][CARRY_PHASES];
    int unsigned value;
    int id;
    real start;
    if (carry_on_delivered) begin
      bnd_tb.sink.record_cycles.delete();
      bnd_tb.sink.record_context = 0;
      bnd_tb.sink.record = 1;
    end else begin
      bnd_tb.source.accept_cycles.delete();
      bnd_tb.source.record = 1;
      bnd_tb.source.queue_packets(contexts, 40 * CARRY_READS);
    end
    carry_stream(1);
    core_cycles(20);
    for (int r = 0; r < CARRY_READS; r++) begin
      longint at_phase[CARRY_PHASES];
      int included;
      longint last_cycle;
      post_count_read(id, start);
      for (int k = 0; k < CARRY_PHASES; k++) at_phase[k] = core_edges_at(start + real'(k) * 2.5);
      collect_count(id, value);
      included = int'(value - base) - int'(carry_events() - base_events) +
                 (carry_on_delivered ? bnd_tb.sink.record_cycles.size() : bnd_tb.source.accept_cycles.size());
      if (included < 1 || included > (carry_on_delivered ? bnd_tb.sink.record_cycles.size()
                                                          : bnd_tb.source.accept_cycles.size())) begin
        scoreboard.error($sformatf("counter read during a stream returned %0d of its events", included));
        carry_phase = -1;
        return;
      end
      last_cycle = carry_on_delivered ? bnd_tb.sink.record_cycles[included - 1]
                                      : bnd_tb.source.accept_cycles[included - 1];
      for (int k = 0; k < CARRY_PHASES; k++) reach[r][k] = last_cycle - at_phase[k];
      core_cycles(random_range(3, 9));
    end
    carry_stream(0);
    bnd_tb.sink.record = 0;
    bnd_tb.source.record = 0;
    carry_phase = -1;
    for (int k = CARRY_PHASES - 1; k >= 0; k--) begin
      bit same;
      same = 1;
      for (int r = 1; r < CARRY_READS; r++) same &= reach[r][k] == reach[0][k];
      if (same) begin
        carry_phase = k;
        carry_reach = reach[0][k];
      end
    end
    if (carry_phase < 0) begin
      scoreboard.error("counter reads at several phases give no common reach");
    end
  endtask

  // One read with the count one below a multiple of 256 and one event aimed `offset` edges after its reach.
  task automatic carry_attempt(int unsigned base, longint base_events, int offset);
    int unsigned count;
    int unsigned expected;
    int unsigned value;
    longint aim;
    int id;
    real start;
    count = base + int'(carry_events() - base_events);
    carry_stop_at(carry_events() + 255 - longint'(count % 256));
    core_cycles(10);
    count = base + int'(carry_events() - base_events);
    post_count_read(id, start);
    aim = core_edges_at(start + real'(carry_phase) * 2.5) + carry_reach + offset;
    if (aim <= bnd_tb.sink.cycle + 1) begin
      scoreboard.error("a counter read reaches too few edges to aim an event at");
    end
    // offered or made ready after the edge before, taken at the aimed edge
    while (bnd_tb.sink.cycle < aim - 1) begin
      @(posedge bnd_tb.core_clk);
      #0.05;
    end
    if (carry_on_delivered) begin
      if (!bnd_tb.sw_out_valid) scoreboard.error("no packet waits on sw_out for an aimed delivery");
      bnd_tb.sink.force_ready = 1;
      @(posedge bnd_tb.core_clk);
      #0.05;
      bnd_tb.sink.force_ready = 0;
    end else begin
      bnd_tb.source.queue_packets(contexts, 1);
    end
    collect_count(id, value);
    expected = offset <= 0 ? count + 1 : count;
    $display("carry read: COUNT at 0x%03x at %0d, event %0d edges from the reach of hclk edge %0d, read %0d",
             carry_address(), count, offset, carry_phase, value);
    if (value != expected) begin
      scoreboard.error($sformatf("counter at 0x%03x read %0d as it passed %0d, expected %0d", carry_address(), value,
                                 count + 1, expected));
    end
    core_cycles(10);
  endtask

  task automatic counter_carry();
    int unsigned base;
    longint base_events;
    logic [31:0] data;

    say("counter reads across a carry: transmit context counter");
    carry_on_delivered = 0;
    stop_traffic();
    core_cycles(20);
    reg_read(carry_address(), data);
    base = data;
    base_events = carry_events();
    carry_calibrate(base, base_events);
    for (int offset = -1; offset <= 1 && carry_phase >= 0; offset++) carry_attempt(base, base_events, offset);

    // a backlog of context 0 held at sw_out, two fills of 500
    say("counter reads across a carry: delivered counter");
    carry_on_delivered = 1;
    loop_traffic(0, 100, 0.0);
    begin
      int offsets[3] = '{0, -1, 1};
      int done;
      done = 0;
      for (int fill = 0; fill < 3 && carry_phase >= 0 && done < 3; fill++) begin
        longint fill_events;
        bnd_tb.sink.hold = 1;
        bnd_tb.source.queue_packets(0, CARRY_FILL);
        stop_traffic();
        wait_ns(300.0);
        wait_far_idle();
        wait_ns(200.0);
        reg_read(carry_address(), data);
        base = data;
        base_events = carry_events();
        fill_events = base_events;
        if (fill == 0) carry_calibrate(base, base_events);
        // each attempt takes the count to the next multiple of 256, while the backlog lasts
        while (carry_phase >= 0 && done < 3 &&
               carry_events() - fill_events + 256 - longint'((base + int'(carry_events() - base_events)) % 256) < CARRY_FILL - 8) begin
          carry_attempt(base, base_events, offsets[done]);
          done++;
        end
        bnd_tb.sink.hold = 0;
        wait_ns(600.0);
      end
      if (done < 3 && carry_phase >= 0) begin
        scoreboard.error($sformatf("only %0d aimed reads of the delivered counter", done));
      end
    end
  endtask

  task automatic test_config();
    int laser_before;
    int eb_before;
    int laser_count;
    int eb_count;
    logic [31:0] value;
    bit error;

    power_up();
    register_map();
    counter_carry();
    set_timeout(500);
    loop_traffic(0, 100, 0.0);

    // weighted split, one packet at a time
    say("weighted path split");
    foreach (weights[i]) begin
      bnd_tb.fade.send(weights[i][0], weights[i][1], 0, 0);
      laser_before = bnd_tb.laser_far.frames_seen;
      eb_before = bnd_tb.eb_far.frames_seen;
      sparse_burst(25, 20);
      laser_count = bnd_tb.laser_far.frames_seen - laser_before;
      eb_count = bnd_tb.eb_far.frames_seen - eb_before;
      if (laser_count + eb_count != 25 ||
          (laser_count * (weights[i][0] + weights[i][1]) - 25 * weights[i][0]) > 2 * (weights[i][0] + weights[i][1]) ||
          (25 * weights[i][0] - laser_count * (weights[i][0] + weights[i][1])) > 2 * (weights[i][0] + weights[i][1])) begin
        scoreboard.error($sformatf("weights %0d/%0d gave %0d laser and %0d E-band frames",
                                   weights[i][0], weights[i][1], laser_count, eb_count));
      end
    end

    // E-band alone under sustained load: frames wait at the gearbox, so no group is flushed early
    say("sustained load on E-band alone");
    begin
      int short_mark;
      int full_mark;
      longint accepted_mark;
      longint first_cycle;
      bnd_tb.fade.send(0, 77, 0, 0);
      accepted_mark = bnd_tb.source.accepted;
      first_cycle = bnd_tb.core_cycle;
      bnd_tb.source.queue_packets(2 % contexts, 120);
      // the FIFO and queues hold about 32 frames, so backpressure has started well before the 60th
      while (bnd_tb.source.accepted - accepted_mark < 60) core_cycles(1);
      wait_ns(100.0);
      short_mark = bnd_tb.eb_far.groups_short;
      full_mark = bnd_tb.eb_far.groups_full;
      while (!bnd_tb.source.idle()) core_cycles(1);
      if (bnd_tb.core_cycle - first_cycle < 480) begin
        scoreboard.error($sformatf("120 E-band packets were taken in %0d core cycles, so the link never held them back",
                                   bnd_tb.core_cycle - first_cycle));
      end
      wait_ns(100.0);
      $display("sustained E-band load: %0d full and %0d short groups", bnd_tb.eb_far.groups_full - full_mark,
               bnd_tb.eb_far.groups_short - short_mark);
      if (bnd_tb.eb_far.groups_short != short_mark || bnd_tb.eb_far.groups_full - full_mark < 20) begin
        scoreboard.error($sformatf("E-band under sustained load sent %0d short groups and %0d full ones",
                                   bnd_tb.eb_far.groups_short - short_mark, bnd_tb.eb_far.groups_full - full_mark));
      end
      wait_far_idle();
      wait_ns(200.0);
    end

    // both weights zero: nothing leaves and sw_in fills up
    say("no usable path");
    bnd_tb.fade.send(0, 0, 0, 0);
    laser_before = bnd_tb.laser_far.frames_seen + bnd_tb.eb_far.frames_seen;
    bnd_tb.source.queue_packets(1, 4);
    core_cycles(200);
    if (bnd_tb.laser_far.frames_seen + bnd_tb.eb_far.frames_seen != laser_before) begin
      scoreboard.error("frames sent with both weights at zero");
    end
    if (bnd_tb.sw_in_ready) begin
      scoreboard.error("sw_in_ready still high with no usable path and a full holding register");
    end
    bnd_tb.fade.send(204, 51, 0, 0);
    stop_traffic();

    // duplication against each context's threshold
    say("thresholds and fades");
    for (int c = 0; c < contexts; c++) begin
      reg_write(ADDR_THRESH + 12'(4 * c), 12'(20 * c));
    end
    bnd_tb.fade.send(204, 51, 70, 30);
    sparse_burst(16, 25);
    bnd_tb.fade.send(204, 51, 10, 130);
    sparse_burst(16, 25);
    bnd_tb.fade.send(204, 0, 255, 255);
    sparse_burst(8, 25);
    for (int c = 0; c < contexts; c++) begin
      reg_write(ADDR_THRESH + 12'(4 * c), THRESH_DEFAULT);
    end
    bnd_tb.fade.send(204, 51, 0, 0);

    // path enables in mid-traffic
    say("path changes in mid-traffic");
    bnd_tb.source.load_percent = 40;
    bnd_tb.laser_far.delay_ns = 20.0;
    wait_ns(250.0);
    reg_write(ADDR_CTRL, 'hE);
    wait_ns(250.0);
    reg_write(ADDR_CTRL, 'hF);
    wait_ns(200.0);
    reg_write(ADDR_CTRL, 'hD);
    wait_ns(250.0);
    reg_write(ADDR_CTRL, 'hF);
    wait_ns(200.0);
    bnd_tb.fade.send(0, 51, 0, 0);
    wait_ns(250.0);
    bnd_tb.fade.send(204, 51, 0, 0);
    reg_write(ADDR_THRESH + 0, 0);
    bnd_tb.fade.send(204, 51, 5, 5);
    wait_ns(250.0);
    reg_write(ADDR_THRESH + 0, THRESH_DEFAULT);
    set_timeout(400);
    wait_ns(300.0);
    wait_ns(500.0);
    scoreboard.check_tx($realtime - 400.0);
    scoreboard.check_rx($realtime - 300.0);

    // receive disable: frames on that link are not taken
    say("receive disable in mid-traffic");
    bnd_tb.source.load_percent = 30;
    wait_ns(500.0);
    scoreboard.link_risk(LASER, $realtime - 10.0, $realtime + 1.0e9);
    reg_write(ADDR_CTRL, 'hB);
    wait_ns(500.0);
    reg_write(ADDR_CTRL, 'hF);
    scoreboard.link_spans[LASER][$].b = $realtime + 150.0;
    wait_ns(800.0);
    scoreboard.link_risk(EBAND, $realtime - 10.0, $realtime + 1.0e9);
    reg_write(ADDR_CTRL, 'h7);
    wait_ns(500.0);
    reg_write(ADDR_CTRL, 'hF);
    scoreboard.link_spans[EBAND][$].b = $realtime + 150.0;
    wait_ns(500.0);
    wait_ns(600.0);
    scoreboard.check_rx($realtime - 500.0);

    // duplicates with the E-band FIFO full
    say("fade with E-band full");
    for (int c = 0; c < contexts; c++) begin
      reg_write(ADDR_THRESH + 12'(4 * c), 10);
    end
    bnd_tb.fade.send(204, 51, 200, 40);
    bnd_tb.source.load_percent = 100;
    wait_ns(700.0);
    stop_traffic();
    for (int c = 0; c < contexts; c++) begin
      reg_write(ADDR_THRESH + 12'(4 * c), THRESH_DEFAULT);
    end
    bnd_tb.fade.send(204, 51, 0, 0);
    wait_ns(500.0);

    // path skew from duplicates, measured in core cycles, with a laser delay of its own for each context
    // Each delay is just below a multiple of 512 cycles, so that the difference of the two arrival times
    // borrows across bit 9 for almost every arrival phase.
    say("path skew");
    for (int c = 0; c < contexts; c++) begin
      reg_write(ADDR_THRESH + 12'(4 * c), 0);
    end
    bnd_tb.fade.send(204, 51, 50, 50);
    for (int c = 0; c < contexts; c++) begin
      bnd_tb.laser_far.delay_ns = 330.0 + 350.0 * c;
      for (int i = 0; i < 4; i++) begin
        bnd_tb.source.queue_packets(c, 1);
        core_cycles(60);
      end
      wait_ns(bnd_tb.laser_far.delay_ns + 250.0);
    end
    for (int c = 0; c < contexts; c++) begin
      int skew;
      int expected;
      reg_read(ADDR_SKEW + 12'(4 * c), value);
      skew = value[15:0];
      if (skew > 32768) skew = 65536 - skew;
      expected = int'((330.0 + 350.0 * c) / core_ns());
      $display("SKEW[%0d] reads %0d, laser delay %0d cycles", c, skew, expected);
      if (value[31:16] != 0 || skew < expected - 40 || skew > expected + 40) begin
        scoreboard.error($sformatf("SKEW[%0d] reads 0x%08x with %0.0f ns of laser delay (about %0d cycles)", c, value,
                                   330.0 + 350.0 * c, expected));
      end
    end
    for (int c = 0; c < contexts; c++) begin
      reg_write(ADDR_THRESH + 12'(4 * c), THRESH_DEFAULT);
    end
    bnd_tb.fade.send(204, 51, 0, 0);
    bnd_tb.laser_far.delay_ns = 0.0;

    // sparse traffic with contexts out of range
    say("sparse mixed traffic");
    bnd_tb.source.bad_context_percent = 10;
    bnd_tb.source.load_percent = 1;
    bnd_tb.sink.ready_percent = 80;
    wait_ns(600.0);
    bnd_tb.source.bad_context_percent = 0;

    // errors while the core is in reset
    say("access while the core is in reset");
    stop_traffic();
    wait_ns(500.0);
    bnd_tb.assert_reset(bnd_tb.R_CORE);
    wait_ns(20.0);
    bnd_tb.ahb.write(ADDR_CTRL, 32'h3, error);
    if (!error) scoreboard.error("a write while the core is in reset was not refused");
    bnd_tb.ahb.read(ADDR_COUNT + 4, value, error);
    if (!error) scoreboard.error("a counter read while the core is in reset was not refused");
    bnd_tb.ahb.read(ADDR_SKEW, value, error);
    if (!error) scoreboard.error("a SKEW read while the core is in reset was not refused");
    bnd_tb.ahb.read(ADDR_ID, value, error);
    if (error || value != ID_VALUE) scoreboard.error("an ID read while the core is in reset failed");
    wait_ns(bnd_tb.reset_min_ns(bnd_tb.R_CORE));
    bnd_tb.release_reset(bnd_tb.R_CORE);
    wait_ns(200.0);
    reg_expect(ADDR_CTRL, 'hF, "CTRL after a refused write");
    bnd_tb.source.load_percent = 20;
    wait_ns(600.0);
    checkpoint("end of config");
  endtask

  // COPIES AND A FULL STORE
  // Every context fills its window behind one missing packet while sw_out is held off.
  task automatic fill_store(string where);
    int gaps[16];
    int unsigned gap_tags[16];
    int unsigned edge_tags[16];
    int unsigned last_tags[16];
    int unsigned value[COUNTERS];
    int unsigned start_count[COUNTERS];
    int used;
    int saved_timeout;
    used = contexts < 8 ? contexts : 8;
    say($sformatf("fill every window behind a gap (%s)", where));
    read_counters(start_count);
    saved_timeout = scoreboard.timeout_cycles;
    set_timeout(40000);
    bnd_tb.sink.hold = 1;
    for (int c = 0; c < used; c++) begin
      gaps[c] = far_seq[c];
      far_seq[c]++;
    end
    for (int i = 1; i < WINDOW; i++) begin
      for (int c = 0; c < used; c++) last_tags[c] = far_send(c, random_path());
    end
    wait_far_idle();
    for (int c = 0; c < used; c++) gap_tags[c] = far_send_seq(c, gaps[c], 1, 0.0, 0.0);
    wait_far_idle();
    wait_ns(200.0);
    // The pointer has passed every entry but sw_out is held, so only the few cells in the read
    // pipeline can have been read: an arrival that far past 512 ahead is still out of range.
    for (int c = 0; c < used; c++) begin
      far_seq[c] = (far_seq[c] + READ_PIPELINE) & 'hFFFF;
      edge_tags[c] = far_send(c, 2);
    end
    wait_far_idle();
    wait_ns(200.0);
    bnd_tb.sink.hold = 0;
    for (int c = 0; c < used; c++) wait_delivered(gap_tags[c], 10000.0, "fill gap");
    for (int c = 0; c < used; c++) wait_delivered(last_tags[c], 8000.0, "fill drain");
    wait_ns(100.0);
    for (int c = 0; c < used; c++) begin
      if (scoreboard.packets[edge_tags[c]].delivered) begin
        scoreboard.error($sformatf("ctx %0d accepted an arrival 512 ahead of its oldest unread entry", c));
      end
    end
    set_timeout(saved_timeout);
    for (int c = 0; c < used; c++) void'(far_send(c, 1));
    wait_far_idle();
    wait_ns((scoreboard.timeout_cycles + 200) * core_ns());
    read_counters(value);
    for (int c = 0; c < used; c++) begin
      if (value[SLOTS * c + C_NO_CELL] != start_count[SLOTS * c + C_NO_CELL]) begin
        scoreboard.error($sformatf("ctx %0d dropped for want of a cell with every window full", c));
      end
      if (value[SLOTS * c + C_RANGE] - start_count[SLOTS * c + C_RANGE] != 1) begin
        scoreboard.error($sformatf("ctx %0d range counter moved by %0d, expected 1", c,
                                   value[SLOTS * c + C_RANGE] - start_count[SLOTS * c + C_RANGE]));
      end
    end
  endtask

  // A re-base releases every stored entry of the old window without waiting for the timeout.
  task automatic rebase_with_held_cells();
    int unsigned tags[$];
    int used;
    int saved_timeout;
    real released;
    used = contexts < 8 ? contexts : 8;
    say("re-base with held cells");
    saved_timeout = scoreboard.timeout_cycles;
    set_timeout(20000);
    synchronise_contexts();
    for (int c = 0; c < used; c++) begin
      far_seq[c]++;
      for (int i = 0; i < 100; i++) tags.push_back(far_send(c, random_path()));
    end
    wait_far_idle();
    wait_ns(200.0);
    far_restart();
    released = $realtime;
    for (int c = 0; c < used; c++) void'(far_send(c, 1));
    foreach (tags[i]) wait_delivered(tags[i], 3000.0, "re-base releases the old window");
    if ($realtime - released > 2000.0) begin
      scoreboard.error("re-base waited for the timeout before releasing the old window");
    end
    set_timeout(saved_timeout);
    synchronise_contexts();
  endtask

  task automatic test_copies();
    int unsigned tag;
    int c;
    int trials;
    int close;
    power_up();
    set_timeout(1500);
    far_mode(1);
    for (int k = 0; k < contexts; k++) begin
      tag = far_send(k, 1);
      wait_delivered(tag, 500.0, "copies start");
    end

    // two copies whose arrivals sweep across each other
    say("copies at small gaps");
    c = 1;
    trials = 48;
    close = 0;
    for (int i = 0; i < trials; i++) begin
      real offset;
      real arrival[2];
      offset = -9.0 + 0.37 * real'(i);
      arrival = '{-1.0e9, 1.0e9};
      tag = far_send(c, 3, 10.0, 10.0 - 3.84 + offset);
      wait_ns(30.0);
      foreach (scoreboard.arrival_log[c][k]) begin
        if (scoreboard.arrival_log[c][k].tag == tag) arrival[scoreboard.arrival_log[c][k].link] = scoreboard.arrival_log[c][k].t;
      end
      // copies within two core cycles of each other at the lanes
      if (arrival[LASER] - arrival[EBAND] < 2.0 * core_ns() && arrival[EBAND] - arrival[LASER] < 2.0 * core_ns()) begin
        close++;
      end
      if (i % 4 == 3) void'(far_send(c, random_path()));
    end
    $display("copies: %0d of %0d pairs arrived within two core cycles of each other", close, trials);
    if (close < 4) begin
      scoreboard.error("the copy sweep did not bring the copies within two cycles");
    end
    wait_far_idle();
    wait_ns(300.0);
    drain();
    check_counters("copies");

    // a full fill after the copies and a re-base: the free list is back at 4096
    rebase_with_held_cells();
    fill_store("after copies and a re-base");
    if (contexts == 9) begin
      say("nine contexts: a full store drops and counts");
      fill_nine();
    end
    checkpoint("end of copies");
  endtask

  // With nine contexts the windows cover more than the store: arrivals without a cell are dropped.
  task automatic fill_nine();
    int unsigned start_count[COUNTERS];
    int unsigned after[COUNTERS];
    longint dropped;
    read_counters(start_count);
    bnd_tb.sink.hold = 1;
    for (int c = 0; c < 9; c++) far_seq[c]++;
    for (int i = 1; i < WINDOW; i++) begin
      for (int c = 0; c < 9; c++) void'(far_send(c, random_path()));
    end
    wait_far_idle();
    wait_ns(500.0);
    bnd_tb.sink.hold = 0;
    wait_ns((scoreboard.timeout_cycles + 5000) * core_ns());
    read_counters(after);
    dropped = 0;
    for (int c = 0; c < 9; c++) dropped += after[SLOTS * c + C_NO_CELL] - start_count[SLOTS * c + C_NO_CELL];
    if (dropped == 0) begin
      scoreboard.error("nine full windows dropped nothing for want of a cell");
    end
    scoreboard.check_counters(after, "nine contexts");
  endtask

  // IN-ORDER ARRIVALS DURING BACKLOGS
  task automatic in_order_latency(int count, int link, output int worst);
    worst = 0;
    for (int i = 0; i < count; i++) begin
      int unsigned tag;
      int latency;
      tag = far_send(0, link);
      wait_delivered(tag, 200.0, "in-order packet");
      latency = int'((scoreboard.packets[tag].delivered_at - scoreboard.packets[tag].last_arrival) / core_ns());
      if (latency > worst) worst = latency;
      core_cycles(random_range(3, 9));
    end
  endtask

  task automatic test_backlog();
    int quiet[2];
    int busy[2];
    int used;
    power_up();
    set_timeout(3000);
    far_mode(1);
    used = contexts < 8 ? contexts : 8;
    for (int k = 0; k < used; k++) begin
      void'(far_send(k, 1));
    end
    wait_far_idle();
    wait_ns(200.0);

    say("in-order latency, quiet");
    in_order_latency(20, 1, quiet[0]);
    in_order_latency(20, 2, quiet[1]);
    $display("in-order latency quiet: laser %0d, E-band %0d cycles", quiet[0], quiet[1]);

    for (int round = 0; round < 2; round++) begin
      int gaps[16];
      int unsigned gap_tags[16];
      say($sformatf("in-order arrivals during backlogs, round %0d", round));
      for (int c = 1; c < used; c++) begin
        gaps[c] = far_seq[c];
        far_seq[c]++;
        for (int i = 0; i < 80; i++) void'(far_send(c, random_path()));
      end
      wait_far_idle();
      wait_ns(50.0);
      for (int c = 1; c < used; c++) gap_tags[c] = far_send_seq(c, gaps[c], 1, 0.0, 0.0);
      wait_arrived(gap_tags[used - 1]);
      in_order_latency(20, round == 1 ? 2 : 1, busy[round == 1 ? 1 : 0]);
      if (busy[round == 1 ? 1 : 0] > quiet[round == 1 ? 1 : 0] + 2 || busy[round == 1 ? 1 : 0] > IN_ORDER_BOUND) begin
        scoreboard.error($sformatf("in-order packet took %0d cycles behind backlogs (quiet %0d)",
                                   busy[round == 1 ? 1 : 0], quiet[round == 1 ? 1 : 0]));
      end
      wait_ns(600.0);
    end
    if (quiet[0] > IN_ORDER_BOUND || quiet[1] > IN_ORDER_BOUND) begin
      scoreboard.error($sformatf("in-order packet took %0d/%0d cycles from the lanes", quiet[0], quiet[1]));
    end

    // arrivals 0 to 4 cycles after the context's own queue empties keep their order
    say("arrivals as the queue empties");
    for (int n = 0; n < 10; n++) begin
      int gap;
      int unsigned gap_tag;
      gap = far_seq[0];
      far_seq[0]++;
      for (int i = 0; i < 20; i++) void'(far_send(0, 1));
      wait_far_idle();
      gap_tag = far_send_seq(0, gap, 1, 0.0, 0.0);
      wait_arrived(gap_tag);
      // the queue drains in about 21 cycles after the gap's release
      wait_ns(real'(14 + n) * core_ns() + real'(random_range(0, 68)) / 100.0);
      void'(far_send(0, random_path()));
      void'(far_send(0, 1));
      wait_ns(150.0);
    end
    set_timeout(400);
    checkpoint("end of backlog");
  endtask

  // LINK FAULTS
  // A fault waits for its word position; it is dropped if that word does not come within 2 us.
  task automatic impair_and_wait(int link, int kind, int word_position, int phase, int lane);
    int count;
    real start;
    start = $realtime;
    if (link == LASER) begin
      count = bnd_tb.laser_far.impair_count;
      bnd_tb.laser_far.impair(kind, word_position, phase, lane);
      while (bnd_tb.laser_far.impair_count == count && $realtime - start < 2000.0) core_cycles(2);
      bnd_tb.laser_far.impair_kind = NO_FAULT;
    end else begin
      count = bnd_tb.eb_far.impair_count;
      bnd_tb.eb_far.impair(kind, word_position, phase, lane);
      while (bnd_tb.eb_far.impair_count == count && $realtime - start < 2000.0) core_cycles(2);
      bnd_tb.eb_far.impair_kind = NO_FAULT;
    end
  endtask

  task automatic test_link();
    int unsigned start_count[COUNTERS];
    int unsigned after[COUNTERS];
    power_up();
    set_timeout(400);
    far_mode(1);
    synchronise_contexts();
    read_counters(start_count);
    start_filler();

    for (int link = 0; link < 2; link++) begin
      say($sformatf("far-end transmit reset at each word of a group, link %0d", link));
      for (int word = 0; word < GROUP_WORDS; word++) begin
        impair_and_wait(link, FAR_RESET, word, 0, 0);
        wait_ns(real'(random_range(150, 250)));
      end
      scoreboard.check_rx($realtime - 300.0);
    end

    // idle cycles inside groups from here on
    bnd_tb.laser_far.gap_percent = 5;
    bnd_tb.eb_far.gap_percent = 5;
    for (int link = 0; link < 2; link++) begin
      say($sformatf("flipped valid, lost words and bit errors, link %0d", link));
      for (int n = 0; n < 4; n++) begin
        impair_and_wait(link, FLIP_VALID, random_range(0, GROUP_WORDS - 1), 0, 0);
        wait_ns(80.0);
        impair_and_wait(link, LOSE_WORD, random_range(0, GROUP_WORDS - 1), 0, 0);
        wait_ns(80.0);
        impair_and_wait(link, FLIP_PARITY, random_range(0, GROUP_WORDS - 1), n % 2, 0);
        wait_ns(80.0);
        impair_and_wait(link, FLIP_DATA, random_range(0, GROUP_WORDS - 1), n % 2, random_range(0, 127));
        wait_ns(80.0);
        impair_and_wait(link, FLIP_DATA_PAIR, random_range(0, GROUP_WORDS - 1), n % 2, random_range(0, 126));
        wait_ns(120.0);
      end
    end

    filler_on = 0;
    bnd_tb.laser_far.gap_percent = 0;
    bnd_tb.eb_far.gap_percent = 0;
    wait_far_idle();
    wait_ns(500.0);
    say("spurious valid on idle lanes");
    loop_traffic(10, 100, 0.0);
    for (int n = 0; n < 8; n++) begin
      impair_and_wait(n % 2, SPURIOUS_WORD, -1, 0, 0);
      wait_ns(150.0);
    end

    say("lost words under light load");
    for (int n = 0; n < 8; n++) begin
      impair_and_wait(n % 2, LOSE_WORD, -1, 0, 0);
      wait_ns(120.0);
    end

    drain();
    read_counters(after);
    if (after[G_LASER_BAD] == start_count[G_LASER_BAD] || after[G_EB_BAD] == start_count[G_EB_BAD]) begin
      scoreboard.error("link faults were not counted as bad frames");
    end
    scoreboard.check_counters(after, "link");

    overflow_phase();
  endtask

  // RECEIVE FIFO OVERFLOW
  // At its specified period the core reads a receive FIFO faster than a link can fill it, so these
  // phases run core_clk outside that period. At 2 ns the reader takes at most one word per core cycle
  // while a link sends one every 1.28 ns. A burst into an empty FIFO therefore writes 128 words and at
  // most one more for every core cycle of the burst, and loses the rest. It writes at least one more for
  // every core cycle at the specified link rate of 0.531 words per core cycle, less the few words of
  // the pointer round trip.
  localparam int RX_FIFO_WORDS = 128;
  localparam real SLOW_CORE_NS = 2.0;
  localparam real READ_RATE = 0.531;
  localparam int ROUND_TRIP_WORDS = 16;
  bit overflow_feed = 0;
  int overflow_link = 0;

  task automatic read_overflow(output int unsigned count[2]);
    logic [31:0] value;
    reg_read(ADDR_COUNT + 12'(4 * G_LASER_OVERFLOW), value);
    count[LASER] = value;
    reg_read(ADDR_COUNT + 12'(4 * G_EB_OVERFLOW), value);
    count[EBAND] = value;
  endtask

  // Full-rate frames on one link: the words sent and the core cycles from the first to the last.
  task automatic overflow_burst(int link, real length_ns, output int sent, output int cycles);
    int start_words;
    real first;
    real last;
    start_words = link == LASER ? bnd_tb.laser_far.words_sent : bnd_tb.eb_far.words_sent;
    bnd_tb.laser_far.first_word_ns = -1.0;
    bnd_tb.eb_far.first_word_ns = -1.0;
    overflow_link = link;
    overflow_feed = 1;
    fork
      while (overflow_feed) begin
        if (overflow_link == LASER) begin
          while (bnd_tb.laser_far.out_queue.size() < 12) void'(far_send(random_range(0, contexts - 1), 1));
        end else begin
          while (bnd_tb.eb_far.out_queue.size() < 4) void'(far_send(random_range(0, contexts - 1), 2));
        end
        wait_ns(1.0);
      end
    join_none
    wait_ns(length_ns);
    overflow_feed = 0;
    wait_far_idle();
    if (link == LASER) begin
      sent = bnd_tb.laser_far.words_sent - start_words;
      first = bnd_tb.laser_far.first_word_ns;
      last = bnd_tb.laser_far.last_word_ns;
    end else begin
      sent = bnd_tb.eb_far.words_sent - start_words;
      first = bnd_tb.eb_far.first_word_ns;
      last = bnd_tb.eb_far.last_word_ns;
    end
    cycles = int'((last - first) / SLOW_CORE_NS);
  endtask

  task automatic overflow_phase();
    int unsigned earlier[2];
    int unsigned now[2];
    int unsigned after[COUNTERS];
    int unsigned later[COUNTERS];
    int sent;
    int cycles;
    int lost;
    int low;
    int high;
    real nominal;
    int unsigned tags[$];

    say("receive FIFO overflow with core_clk at 2 ns");
    read_overflow(earlier);
    if (earlier[LASER] != 0 || earlier[EBAND] != 0) begin
      scoreboard.error($sformatf("overflow counters %0d/%0d before the overflow phase", earlier[LASER], earlier[EBAND]));
    end
    nominal = bnd_tb.core_ns;
    scoreboard.link_risk(LASER, $realtime - 50.0, 1.0e12);
    scoreboard.link_risk(EBAND, $realtime - 50.0, 1.0e12);
    for (int link = 0; link < 2; link++) begin
      bnd_tb.core_ns = SLOW_CORE_NS;
      wait_ns(10.0);
      overflow_burst(link, 1000.0, sent, cycles);
      bnd_tb.core_ns = nominal;
      wait_ns(300.0);
      read_overflow(now);
      lost = int'(now[link] - earlier[link]);
      high = sent - RX_FIFO_WORDS - int'(READ_RATE * real'(cycles)) + ROUND_TRIP_WORDS;
      low = sent - RX_FIFO_WORDS - cycles - 2;
      $display("overflow link %0d: %0d words sent over %0d core cycles, %0d counted as lost (bounds %0d..%0d)", link,
               sent, cycles, lost, low, high);
      if (lost < low || lost > high) begin
        scoreboard.error($sformatf("link %0d overflow counter moved by %0d after %0d words in %0d slow cycles, expected %0d..%0d",
                                   link, lost, sent, cycles, low, high));
      end
      if (now[1 - link] != earlier[1 - link]) begin
        scoreboard.error($sformatf("link %0d overflow counter moved during a burst on the other link", 1 - link));
      end
      scoreboard.overflow_expected = now;
      earlier = now;
    end
    read_counters(after);

    // framing and delivery recover at the specified period
    say("recovery after overflow");
    wait_ns(400 * core_ns() + 300.0);
    scoreboard.link_spans[LASER][$].b = $realtime;
    scoreboard.link_spans[EBAND][$].b = $realtime;
    synchronise_contexts();
    for (int i = 0; i < 40; i++) begin
      tags.push_back(far_send(i % contexts, i % 3 == 2 ? 2 : 1));
      core_cycles(4);
    end
    foreach (tags[i]) wait_delivered(tags[i], 2000.0, "delivery after overflow");
    drain();
    read_counters(later);
    if (later[G_LASER_GOOD] == after[G_LASER_GOOD] || later[G_EB_GOOD] == after[G_EB_GOOD]) begin
      scoreboard.error("no good frames after the overflow phase");
    end
    if (later[G_LASER_BAD] != after[G_LASER_BAD] || later[G_EB_BAD] != after[G_EB_BAD]) begin
      scoreboard.error($sformatf("bad frames after the overflow phase: %0d/%0d", later[G_LASER_BAD] - after[G_LASER_BAD],
                                 later[G_EB_BAD] - after[G_EB_BAD]));
    end
    scoreboard.check_counters(later, "after overflow");

    // Two counts of 5 in a row take the Gray count across both halves of its range.
    overflow_held(LASER, 5);
    overflow_held(LASER, 5);
    overflow_held(EBAND, 3);
    drain();
    check_counters("after the held overflows");
  endtask

  // The next frame of a far-end context, registered but not sent.
  function automatic logic [FRAME_BITS-1:0] far_frame(int ctx, output int unsigned tag);
    bit restart;
    restart = far_restart_left[ctx] > 0;
    tag = scoreboard.register_far_packet(ctx, far_seq[ctx], far_epoch, restart, 0);
    far_frame = build_frame(far_seq[ctx], ctx, 0, restart, far_epoch, payload_of(tag));
    far_seq[ctx] = (far_seq[ctx] + 1) & 'hFFFF;
    if (far_restart_left[ctx] > 0) far_restart_left[ctx]--;
  endfunction

  // With core_clk held the reader is still, so the FIFO takes exactly 128 words and every later word
  // is lost and counted. The lost words cut a group: two of its words are in the FIFO, the next ones
  // are lost, and the rest follow after an idle gap in which the core drains the FIFO. The words after
  // the gap must not complete the frame that the loss cut. The bench sets one byte of a lost frame so
  // that this joined frame would pass its check, and it would then reach sw_out corrupt.
  task automatic overflow_held(int link, int lost_words);
    int word_bits;
    int group_frames;
    int cut_group;
    int kept_words;
    int cut_frame;
    int position;
    int group_bit;
    int donor;
    int donor_bit;
    int index;
    int stream_words;
    int c;
    bit found;
    int unsigned tags[$];
    logic [FRAME_BITS-1:0] frames[$];
    logic [2303:0] group;
    logic [2303:0] stream;
    logic [FRAME_BITS-1:0] joined;
    logic [255:0] payload;
    int unsigned earlier[2];
    int unsigned after[2];
    int lost;

    say($sformatf("overflow of a held core, link %0d", link));
    word_bits = link == LASER ? 256 : 64;
    group_frames = GROUP_WORDS * word_bits / FRAME_BITS;
    cut_group = RX_FIFO_WORDS / GROUP_WORDS;
    kept_words = RX_FIFO_WORDS % GROUP_WORDS;
    cut_frame = kept_words * word_bits / FRAME_BITS;
    c = 1 % contexts;
    for (int i = 0; i < (cut_group + 3) * group_frames; i++) begin
      int unsigned tag;
      frames.push_back(far_frame(c, tag));
      tags.push_back(tag);
    end

    // the lost frame that supplies a byte of the joined frame
    position = FRAME_BITS * cut_frame + 240;
    group_bit = (position / word_bits < kept_words ? position / word_bits : position / word_bits + lost_words) * word_bits +
                position % word_bits;
    donor = group_bit / FRAME_BITS;
    donor_bit = group_bit % FRAME_BITS;
    index = cut_group * group_frames + donor;
    stream_words = GROUP_WORDS - lost_words;
    if (donor == cut_frame || donor_bit < 32 || FRAME_BITS * (cut_frame + 1) > stream_words * word_bits) begin
      scoreboard.error("overflow of a held core: the joined frame cannot be built");
    end
    found = 0;
    for (int value = 0; value < 256 && !found; value++) begin
      payload = payload_of(tags[index]);
      payload[donor_bit - 32 +: 8] = 8'(value);
      frames[index] = build_frame(scoreboard.packets[tags[index]].seq, c, 0, scoreboard.packets[tags[index]].restart,
                                  scoreboard.packets[tags[index]].epoch, payload);
      group = '0;
      for (int f = 0; f < group_frames; f++) begin
        group[FRAME_BITS * f +: FRAME_BITS] = frames[cut_group * group_frames + f];
      end
      stream = '0;
      for (int w = 0, k = 0; w < GROUP_WORDS; w++) begin
        if (w >= kept_words && w < kept_words + lost_words) continue;
        for (int b = 0; b < word_bits; b++) stream[k * word_bits + b] = group[w * word_bits + b];
        k++;
      end
      joined = stream[FRAME_BITS * cut_frame +: FRAME_BITS];
      found = crc8(joined) == joined[31:24];
    end
    if (!found) begin
      scoreboard.error("overflow of a held core: no byte gives the joined frame a good check");
    end

    wait_far_idle();
    wait_ns(300.0);
    read_overflow(earlier);
    scoreboard.link_risk(link, $realtime, 1.0e12);
    if (link == LASER) begin
      bnd_tb.laser_far.pause_after = bnd_tb.laser_far.words_sent + RX_FIFO_WORDS + lost_words;
    end else begin
      bnd_tb.eb_far.pause_after = bnd_tb.eb_far.words_sent + RX_FIFO_WORDS + lost_words;
    end
    bnd_tb.core_hold = 1;
    wait_ns(2.0);
    foreach (frames[i]) begin
      if (link == LASER) bnd_tb.laser_far.send_frame(frames[i], tags[i], $realtime);
      else bnd_tb.eb_far.send_frame(frames[i], tags[i], $realtime);
    end
    while (!(link == LASER ? bnd_tb.laser_far.paused : bnd_tb.eb_far.paused)) wait_ns(1.0);
    wait_ns(5.0);
    bnd_tb.core_hold = 0;
    wait_ns(500.0);
    bnd_tb.laser_far.paused = 0;
    bnd_tb.eb_far.paused = 0;
    wait_far_idle();
    wait_ns((scoreboard.timeout_cycles + 100) * core_ns());
    scoreboard.link_spans[link][$].b = $realtime;

    // frames wholly in the FIFO, and the groups after the cut one, are delivered
    foreach (tags[i]) begin
      if (i < cut_group * group_frames + cut_frame || i >= (cut_group + 1) * group_frames) begin
        wait_delivered(tags[i], 2000.0, "frame around a held overflow");
      end
    end
    read_overflow(after);
    lost = int'(after[link] - earlier[link]);
    if (lost != lost_words || after[1 - link] != earlier[1 - link]) begin
      scoreboard.error($sformatf("link %0d overflow counter moved by %0d with %0d words lost to a full FIFO (other link %0d)",
                                 link, lost, lost_words, after[1 - link] - earlier[1 - link]));
    end
    scoreboard.overflow_expected = after;
  endtask

  // Both overflow counters at the end of a run, while the core is out of reset.
  task automatic check_overflow_counters();
    if (bnd_tb.reset_active[bnd_tb.R_CORE] || bnd_tb.reset_active[bnd_tb.R_AHB]) return;
    reg_expect(ADDR_COUNT + 12'(4 * G_LASER_OVERFLOW), scoreboard.overflow_expected[LASER], "laser overflow counter at the end");
    reg_expect(ADDR_COUNT + 12'(4 * G_EB_OVERFLOW), scoreboard.overflow_expected[EBAND], "E-band overflow counter at the end");
  endtask

  // RESTARTS
  task automatic test_restart();
    int unsigned tag;
    int unsigned tags[$];
    real released;
    power_up();
    set_timeout(800);

    // our core reset in mid-traffic: delivery resumes within one timeout
    say("core reset in mid-traffic, looped");
    loop_traffic(60, 100, 150.0);
    wait_ns(600.0);
    bnd_tb.pulse_reset(bnd_tb.R_CORE, bnd_tb.reset_min_ns(bnd_tb.R_CORE));
    released = $realtime;
    // every context delivers again within one timeout of the release
    wait_ns(800 * core_ns() + 400.0);
    for (int c = 0; c < contexts; c++) begin
      if (scoreboard.delivery_log[c].size() == 0 || scoreboard.delivery_log[c][$].t < released) begin
        scoreboard.error($sformatf("ctx %0d delivered nothing within one timeout of a core reset", c));
      end
    end
    wait_ns(300.0);
    checkpoint("after our core reset", 0);

    // far-end restarts with late copies in flight
    say("far-end restart with late flagged copies");
    // The timeout must exceed the skew of the late copies, or one of them can be taken as the
    // pointer after a fallen-behind expiry and delivered twice.
    set_timeout(3000);
    far_mode(1);
    synchronise_contexts();
    for (int i = 0; i < 60; i++) begin
      void'(far_send(i % 3, 3, 0.0, 400.0));
      if (i % 8 == 7) core_cycles(6);
    end
    far_restart();
    released = $realtime;
    for (int i = 0; i < 40; i++) begin
      tags.push_back(far_send(i % 3, 3, 0.0, 400.0));
      if (i % 8 == 7) core_cycles(6);
    end
    // Copies of the first epoch must be gone before the second restart, or an epoch two ahead
    // reads as newer again (2-bit epoch).
    wait_far_idle();
    for (int i = 0; i < 20; i++) begin
      tags.push_back(far_send(i % 3, 3, 0.0, 400.0));
      if (i % 8 == 7) core_cycles(6);
    end
    far_restart();
    for (int i = 0; i < 40; i++) begin
      tags.push_back(far_send(i % 3, 3, 0.0, 400.0));
      if (i % 8 == 7) core_cycles(6);
    end
    wait_far_idle();
    wait_ns(1000.0);
    for (int i = 0; i < 40; i++) begin
      tags.push_back(far_send(i % 3, 1));
    end
    wait_delivered(tags[$], 800 * core_ns() + 1500.0, "delivery after far-end restarts");
    tags.delete();
    wait_far_idle();
    set_timeout(800);
    checkpoint("after far-end restarts", 0);

    // Three far-end restarts while a context hears nothing: its next arrivals are one epoch
    // behind, and the fallen-behind timer ends the lockout.
    say("three restarts with a context idle");
    far_restart();
    begin
      int c;
      int unsigned first_tag;
      real first_at;
      real earliest;
      c = 5 % contexts;
      first_tag = far_send(c, 1);
      wait_arrived(first_tag);
      first_at = scoreboard.packets[first_tag].last_arrival;
      for (int i = 0; i < 30; i++) begin
        tags.push_back(far_send(c, random_path()));
        core_cycles(40);
      end
      wait_delivered(tags[$], 2000.0, "delivery after three restarts");
      earliest = 1.0e12;
      foreach (tags[i]) begin
        if (scoreboard.packets[tags[i]].delivered && scoreboard.packets[tags[i]].delivered_at < earliest) begin
          earliest = scoreboard.packets[tags[i]].delivered_at;
        end
      end
      if (earliest - first_at > (800 + 150) * core_ns()) begin
        scoreboard.error($sformatf("a context locked out after three restarts resumed %0.0f ns after its first arrival",
                                   earliest - first_at));
      end
      tags.delete();
    end
    synchronise_contexts();

    // a re-base releases every stored entry, so a full fill still fits
    // a context falls 512 and more behind, then resumes within one timeout
    say("context falls behind by more than a window");
    begin
      int c;
      int unsigned first_tag;
      int unsigned resume_tag;
      real first_at;
      c = 2;
      tag = far_send(c, 1);
      wait_delivered(tag, 800.0, "fall-behind start");
      far_seq[c] = (far_seq[c] + 700) & 'hFFFF;
      first_tag = far_send(c, 1);
      wait_arrived(first_tag);
      first_at = $realtime;
      for (int i = 0; i < 30; i++) begin
        resume_tag = far_send(c, random_path());
        core_cycles(40);
      end
      wait_delivered(resume_tag, 800 * core_ns() + 1500.0, "resume after falling behind");
      if (scoreboard.packets[resume_tag].delivered_at - first_at > (800 + 200) * core_ns() + 30 * 40 * core_ns()) begin
        scoreboard.error("delivery did not resume within one timeout after falling behind");
      end
    end
    checkpoint("end of restart", 0);
    far_power_cycle();
  endtask

  task automatic test_far_power_cycle();
    power_up();
    far_power_cycle();
  endtask

  // FAR-END POWER CYCLE
  // A far end reset by hresetn and its core reset together numbers from 0 again in epoch 0. Our contexts
  // hold epoch 0 with their pointers far above, so its new packets are dropped as late. Once a context's
  // old window and release queue are empty, such a drop starts the fallen-behind timer, and at its expiry
  // the next arrival becomes the pointer.
  localparam int FAR_TIMEOUT = 500;
  localparam int FAR_BASE = 20000;         // our pointers before the power cycle
  localparam int FAR_PACE = 4;             // core cycles between far-end packets, round robin over contexts
  localparam real FAR_RESET_NS = 200.0;    // far-end lanes idle while it is in reset
  bit far_pacer_on = 0;
  bit far_pacer_run = 0;
  int unsigned far_tags[$];

  task automatic far_pacer();
    int c;
    c = 0;
    far_pacer_run = 1;
    fork
      while (far_pacer_run) begin
        if (far_pacer_on) begin
          far_tags.push_back(far_send(c, random_path()));
          c = (c + 1) % contexts;
        end
        core_cycles(FAR_PACE);
      end
    join_none
  endtask

  task automatic far_power_cycle();
    int unsigned start_count[COUNTERS];
    int unsigned after[COUNTERS];
    int old_life;
    int slack;
    real reset_at;
    real limit;
    real bound[16];

    say("far end power-cycled in mid-traffic");
    bnd_tb.pulse_reset(bnd_tb.R_CORE, bnd_tb.reset_min_ns(bnd_tb.R_CORE));
    set_timeout(FAR_TIMEOUT);
    far_mode(1);
    far_epoch = 0;
    for (int c = 0; c < 16; c++) begin
      far_seq[c] = FAR_BASE + 1000 * c;
      far_restart_left[c] = 0;
    end
    synchronise_contexts();
    read_counters(start_count);
    far_tags.delete();
    old_life = scoreboard.far_life;

    // Context 0 misses one packet shortly before the reset, so that its old window drains through a loss
    // timeout. The far end then drops what it has not sent, stays idle through its reset and starts
    // again from 0.
    far_pacer_on = 1;
    far_pacer();
    wait_ns(340.0);
    far_seq[0]++;
    wait_ns(60.0);
    far_pacer_on = 0;
    core_cycles(1);
    bnd_tb.laser_far.power_cycle(int'(FAR_RESET_NS / 1.28));
    bnd_tb.eb_far.power_cycle(int'(FAR_RESET_NS / 1.28));
    reset_at = $realtime;
    scoreboard.far_end_reset(reset_at);
    far_epoch = 0;
    for (int c = 0; c < 16; c++) begin
      far_seq[c] = 0;
      far_restart_left[c] = RESTART_SPAN;
    end
    wait_ns(FAR_RESET_NS);
    far_pacer_on = 1;

    // Resumption within the drain, one timeout and the slack: the timer starts from the RTL's own arrival
    // time, the search and timer read take up to 16 cycles as for a loss, the pointer is the next arrival,
    // which can be up to three turns of the pacer later on E-band, and it reaches sw_out within the
    // in-order bound.
    slack = 16 + IN_ORDER_BOUND + 3 * contexts * FAR_PACE;
    limit = reset_at + FAR_RESET_NS + 2.0 * real'(FAR_TIMEOUT + slack) * core_ns() + 300.0;
    while ($realtime < limit && !far_all_resumed(old_life)) core_cycles(20);
    wait_ns(300.0);
    far_pacer_on = 0;
    far_pacer_run = 0;
    for (int c = 0; c < contexts; c++) begin
      far_judge(c, old_life, reset_at, slack, bound[c]);
      scoreboard.add_context_span(c, reset_at + FAR_RESET_NS - 1.0, bound[c] + scoreboard.margin_ns);
    end
    drain();
    read_counters(after);
    for (int c = 0; c < contexts; c++) far_counts(c, old_life, bound[c], start_count, after);
    scoreboard.check_counters(after, "after a far-end power cycle");
    set_timeout(800);
  endtask

  function automatic bit far_all_resumed(int old_life);
    bit [15:0] resumed;
    resumed = '0;
    foreach (far_tags[i]) begin
      if (scoreboard.packets[far_tags[i]].life != old_life && scoreboard.packets[far_tags[i]].delivered) begin
        resumed[scoreboard.packets[far_tags[i]].ctx] = 1;
      end
    end
    return resumed == 16'((1 << contexts) - 1);
  endfunction

  // Resumption time against its bound, and the new numbers delivered once each, consecutive and after
  // every old one.
  task automatic far_judge(int c, int old_life, real reset_at, int slack, output real bound);
    real drained;
    real first_new;
    real first_late;
    real resumed;
    int previous;
    bit new_seen;
    drained = reset_at;
    first_new = -1.0;
    first_late = -1.0;
    resumed = -1.0;
    foreach (far_tags[i]) begin
      bnd_model::packet_t p;
      p = scoreboard.packets[far_tags[i]];
      if (p.ctx != c) continue;
      if (p.life == old_life && p.delivered && p.delivered_at > drained) drained = p.delivered_at;
      if (p.life != old_life && p.delivered && (resumed < 0.0 || p.delivered_at < resumed)) resumed = p.delivered_at;
    end
    foreach (far_tags[i]) begin
      bnd_model::packet_t p;
      p = scoreboard.packets[far_tags[i]];
      if (p.ctx != c || p.life == old_life || p.arrivals == 0) continue;
      if (first_new < 0.0 || p.last_arrival < first_new) first_new = p.last_arrival;
      if (p.last_arrival >= drained && (first_late < 0.0 || p.last_arrival < first_late)) first_late = p.last_arrival;
    end
    bound = (first_late < 0.0 ? drained : first_late) + real'(FAR_TIMEOUT + slack) * core_ns();
    $display("far-end power cycle: ctx %0d drained %0.1f ns after the reset, first late arrival after that %0.1f ns, resumed %0.1f ns (bound %0.1f ns, %0d cycles after the first late arrival)",
             c, drained - reset_at, first_late - reset_at, resumed < 0.0 ? -1.0 : resumed - reset_at, bound - reset_at,
             resumed < 0.0 ? -1 : int'((resumed - first_late) / core_ns()));
    if (resumed < 0.0) begin
      scoreboard.error($sformatf("ctx %0d delivered none of the far end's packets after its power cycle (TIMEOUT %0d)", c,
                                 FAR_TIMEOUT));
    end else if (resumed < first_new + real'(FAR_TIMEOUT) * core_ns()) begin
      scoreboard.error($sformatf("ctx %0d took the far end's new numbering %0.1f ns after the first of them arrived, before the timeout of %0d cycles",
                                 c, resumed - first_new, FAR_TIMEOUT));
    end else if (first_late < 0.0 || resumed > bound) begin
      scoreboard.error($sformatf("ctx %0d resumed %0.1f ns after a far-end power cycle, %0.1f ns after its first late arrival with the old window drained, bound %0d cycles",
                                 c, resumed - reset_at, resumed - first_late, FAR_TIMEOUT + slack));
    end

    // order of the new numbers and no old one after them
    new_seen = 0;
    previous = 0;
    foreach (scoreboard.delivery_log[c][i]) begin
      bnd_model::packet_t p;
      p = scoreboard.packets[scoreboard.delivery_log[c][i].tag];
      if (p.source != 1 || scoreboard.delivery_log[c][i].t < reset_at) continue;
      if (p.life == old_life) begin
        if (new_seen) scoreboard.error($sformatf("ctx %0d delivered seq %0d of the far end's old numbering after its new one", c, p.seq));
      end else begin
        if (new_seen && p.seq != previous + 1) begin
          scoreboard.error($sformatf("ctx %0d delivered seq %0d after seq %0d of the far end's new numbering", c, p.seq, previous));
        end
        new_seen = 1;
        previous = p.seq;
      end
    end
  endtask

  // Drops: new numbers that arrived and were not delivered are late, old numbers missing below the last old
  // arrival are lost, and nothing else is dropped. Every new number that arrived after the bound is delivered.
  task automatic far_counts(int c, int old_life, real bound, int unsigned start_count[COUNTERS],
                            int unsigned after[COUNTERS]);
    int late_low;
    int late_high;
    int lost;
    int missed;
    int first_missed;
    int last_old;
    bit have_old;
    int moved[SLOTS];
    have_old = 0;
    last_old = 0;
    foreach (far_tags[i]) begin
      bnd_model::packet_t p;
      p = scoreboard.packets[far_tags[i]];
      if (p.ctx == c && p.life == old_life && p.arrivals > 0 && (!have_old || seq_diff(p.seq, last_old) > 0)) begin
        last_old = p.seq;
        have_old = 1;
      end
    end
    late_low = 0;
    late_high = 0;
    lost = 0;
    missed = 0;
    first_missed = 0;
    foreach (far_tags[i]) begin
      bnd_model::packet_t p;
      p = scoreboard.packets[far_tags[i]];
      if (p.ctx != c) continue;
      if (p.life != old_life && p.arrivals > 0 && !p.delivered) begin
        if (p.last_arrival > bound) begin
          if (missed == 0) first_missed = p.seq;
          missed++;
        end
        late_high++;
        if (!far_at_risk(c, far_tags[i])) late_low++;
      end
      if (p.life == old_life && p.arrivals == 0 && have_old && seq_diff(p.seq, last_old) < 0) lost++;
    end
    if (c == 0) lost++;
    if (missed > 0) begin
      scoreboard.error($sformatf("ctx %0d left %0d of the far end's new packets undelivered that arrived after the resumption bound, from seq %0d",
                                 c, missed, first_missed));
    end
    for (int k = 0; k < SLOTS; k++) moved[k] = int'(after[SLOTS * c + k] - start_count[SLOTS * c + k]);
    $display("far-end power cycle: ctx %0d counted %0d late (expected %0d to %0d) and %0d lost (expected %0d)", c,
             moved[C_LATE], late_low, late_high, moved[C_LOST], lost);
    if (moved[C_LATE] < late_low || moved[C_LATE] > late_high || moved[C_LOST] != lost || moved[C_DUPLICATE] != 0 ||
        moved[C_RANGE] != 0 || moved[C_NO_CELL] != 0 || moved[C_RESTART] != 0) begin
      scoreboard.error($sformatf("ctx %0d drops over a far-end power cycle: late %0d (expected %0d to %0d), lost %0d (expected %0d), duplicate %0d, range %0d, no cell %0d, restart %0d",
                                 c, moved[C_LATE], late_low, late_high, moved[C_LOST], lost, moved[C_DUPLICATE],
                                 moved[C_RANGE], moved[C_NO_CELL], moved[C_RESTART]));
    end
  endtask

  function automatic bit far_at_risk(int c, int unsigned tag);
    foreach (scoreboard.arrival_log[c][i]) begin
      if (scoreboard.arrival_log[c][i].tag == tag && scoreboard.arrival_log[c][i].risk) return 1;
    end
    return 0;
  endfunction

  // RANDOM
  task automatic test_random();
    power_up();
    set_timeout(random_range(200, 1500));
    loop_traffic(random_range(20, 100), random_range(50, 100), real'(random_range(0, 300)));
    for (int n = 0; n < 8; n++) begin
      int action;
      action = random_range(0, 9);
      say($sformatf("random action %0d", action));
      case (action)
        0: bnd_tb.fade.send(random_range(0, 255), random_range(0, 255), random_range(0, 255), random_range(0, 255));
        1: reg_write(ADDR_THRESH + 12'(4 * random_range(0, contexts - 1)), random_range(0, 255));
        2: reg_write(ADDR_CTRL, random_range(1, 3) | 32'hC);
        3: bnd_tb.laser_far.delay_ns = real'(random_range(0, 300));
        4: bnd_tb.eb_far.delay_ns = real'(random_range(0, 300));
        5: impair_and_wait(random_range(0, 1), random_range(LOSE_WORD, FAR_RESET), random_range(-1, 1), random_range(0, 1),
                           random_range(0, 126));
        6: begin
          int which;
          which = random_range(2, 5);
          bnd_tb.pulse_reset(which, bnd_tb.reset_min_ns(which) + real'(random_range(0, 50)));
        end
        7: bnd_tb.source.load_percent = random_range(0, 100);
        8: bnd_tb.sink.ready_percent = random_range(20, 100);
        default: bnd_tb.fade.send(random_range(1, 255), random_range(1, 255), random_range(0, 255),
                                  random_range(0, 255));
      endcase
      wait_ns(real'(random_range(300, 700)));
    end
    reg_write(ADDR_CTRL, 'hF);
    checkpoint("end of random run", 0);
  endtask

  // OUTPUTS AT A RESET ASSERTION
  // A domain is in reset from the assertion of its pin, so sw_in_ready and sw_out_valid are 0 from then on
  // and no transfer happens at the next edge. E-band launches its lanes at each rising eb_txc edge. A laser
  // phase is launched at the edge before the one that opens it, so the phase that the first edge after the
  // assertion opens was launched before it, and every later one must be 0. The modem sides see a core
  // reset by their third rising edge.
  localparam int CORE_TO_MODEM_EDGES = 3;

  // One link's lanes a quarter period into every phase from the given edge counts on, until `until_ns`.
  // Edges count from the call, both edges on the laser and rising edges on E-band.
  task automatic lanes_zero_after(int link, int first_edge, int first_rise, real until_ns, string what);
    int edges;
    int rises;
    bit lanes_zero;
    edges = 0;
    rises = 0;
    while ($realtime < until_ns) begin
      if (link == LASER) begin
        @(bnd_tb.laser_txc);
        if (bnd_tb.laser_txc) rises++;
      end else begin
        @(posedge bnd_tb.eb_txc);
        rises++;
      end
      edges++;
      if (edges < first_edge || rises < first_rise) continue;
      #(bnd_tb.MODEM_NS / 4.0);
      if ($realtime >= until_ns) break;
      if (link == LASER) begin
        lanes_zero = bnd_tb.laser_tx_data === '0 && bnd_tb.laser_tx_ctl === '0;
      end else begin
        lanes_zero = bnd_tb.eb_tx_data === '0 && bnd_tb.eb_tx_ctl === '0;
      end
      if (!lanes_zero) begin
        scoreboard.now_ns = $realtime;
        scoreboard.error($sformatf("%s: %s lanes not 0 in the phase after edge %0d (rising edge %0d), ctl %b",
                                   what, link == LASER ? "laser" : "E-band", edges, rises,
                                   link == LASER ? bnd_tb.laser_tx_ctl : bnd_tb.eb_tx_ctl));
        break;
      end
    end
    // the caller releases the reset on return, so a failed check still waits out the length
    if ($realtime < until_ns) wait_ns(until_ns - $realtime);
  endtask

  task automatic switch_outputs_zero(string what);
    if (bnd_tb.sw_in_ready !== 1'b0 || bnd_tb.sw_out_valid !== 1'b0) begin
      scoreboard.now_ns = $realtime;
      scoreboard.error($sformatf("%s: sw_in_ready %b, sw_out_valid %b", what, bnd_tb.sw_in_ready, bnd_tb.sw_out_valid));
    end
  endtask

  // rst_core_n falls between two edges while sw_in and sw_out both offer a transfer.
  task automatic core_reset_outputs(int trial);
    real asserted;
    real length;
    real phase;
    bit found;
    bit in_transfer;
    bit out_transfer;
    found = 0;
    for (int i = 0; i < 4000 && !found; i++) begin
      @(posedge bnd_tb.core_clk);
      #(0.3 * core_ns());
      found = bnd_tb.sw_in_valid && bnd_tb.sw_in_ready && bnd_tb.sw_out_valid && bnd_tb.sw_out_ready;
    end
    if (!found) begin
      scoreboard.error("no cycle with transfers offered on both sw_in and sw_out");
      return;
    end
    #(core_ns() * real'(random_range(0, 60)) / 100.0);
    phase = ($realtime - bnd_tb.sink.last_edge) / core_ns();
    length = bnd_tb.reset_min_ns(bnd_tb.R_CORE);
    asserted = $realtime;
    bnd_tb.assert_reset(bnd_tb.R_CORE);
    fork
      lanes_zero_after(LASER, 0, CORE_TO_MODEM_EDGES + 1, asserted + length, "rst_core_n");
      lanes_zero_after(EBAND, 0, CORE_TO_MODEM_EDGES + 1, asserted + length, "rst_core_n");
      begin
        #0.01;
        switch_outputs_zero($sformatf("trial %0d, rst_core_n fell at %0.2f of the cycle", trial, phase));
        @(posedge bnd_tb.core_clk);
        in_transfer = bnd_tb.sw_in_valid && bnd_tb.sw_in_ready;
        out_transfer = bnd_tb.sw_out_valid && bnd_tb.sw_out_ready;
        if (in_transfer || out_transfer) begin
          scoreboard.now_ns = $realtime;
          scoreboard.error($sformatf("trial %0d: transfer on%s%s at the first core_clk edge after rst_core_n fell",
                                     trial, in_transfer ? " sw_in" : "", out_transfer ? " sw_out" : ""));
        end
        #0.01;
        switch_outputs_zero($sformatf("trial %0d, just after the first edge in reset", trial));
        while ($realtime < asserted + length - core_ns()) begin
          @(posedge bnd_tb.core_clk);
          #0.01;
          switch_outputs_zero($sformatf("trial %0d, in reset", trial));
        end
      end
    join
    bnd_tb.release_reset(bnd_tb.R_CORE);
    wait_ns(300.0);
  endtask

  // A transmit reset falls at `phase` ns after a rising edge of its clock, with traffic on the link.
  task automatic tx_reset_outputs(int link, real phase);
    int which;
    int words;
    real asserted;
    string what;
    which = link == LASER ? bnd_tb.R_LASER_TX : bnd_tb.R_EB_TX;
    what = $sformatf("%s %0.2f ns after a rising edge", bnd_tb.reset_name(which), phase);
    words = link == LASER ? bnd_tb.laser_far.words_seen : bnd_tb.eb_far.words_seen;
    for (int i = 0; i < 400 && words == (link == LASER ? bnd_tb.laser_far.words_seen : bnd_tb.eb_far.words_seen); i++) begin
      core_cycles(1);
    end
    if (words == (link == LASER ? bnd_tb.laser_far.words_seen : bnd_tb.eb_far.words_seen)) begin
      scoreboard.error($sformatf("%s: no traffic on the link", what));
    end
    if (link == LASER) @(posedge bnd_tb.laser_txc);
    else @(posedge bnd_tb.eb_txc);
    #(phase);
    asserted = $realtime;
    bnd_tb.assert_reset(which);
    lanes_zero_after(link, link == LASER ? 2 : 1, 0, asserted + bnd_tb.reset_min_ns(which), what);
    bnd_tb.release_reset(which);
    wait_ns(300.0);
  endtask

  // hresetn falls between two hclk edges, idle or with a counter read waiting.
  task automatic ahb_reset_outputs(bit with_read);
    int id;
    real asserted;
    real length;
    logic [31:0] data;
    bit error;
    bit aborted;
    if (with_read) begin
      id = bnd_tb.ahb.post(0, ADDR_COUNT, '0);
      while (bnd_tb.ahb.results[id].start == 0.0) #0.1;
    end
    @(posedge bnd_tb.hclk);
    #(bnd_tb.HCLK_NS * real'(random_range(10, 90)) / 100.0);
    length = bnd_tb.reset_min_ns(bnd_tb.R_AHB);
    asserted = $realtime;
    bnd_tb.assert_reset(bnd_tb.R_AHB);
    #0.01;
    while (1) begin
      if (bnd_tb.hreadyout !== 1'b0 || bnd_tb.hresp !== 1'b0) begin
        scoreboard.now_ns = $realtime;
        scoreboard.error($sformatf("hresetn %0.2f ns ago: hreadyout %b, hresp %b", $realtime - asserted,
                                   bnd_tb.hreadyout, bnd_tb.hresp));
        break;
      end
      if ($realtime >= asserted + length - bnd_tb.HCLK_NS) break;
      @(posedge bnd_tb.hclk);
      #0.01;
    end
    wait_ns(asserted + length - $realtime);
    bnd_tb.release_reset(bnd_tb.R_AHB);
    if (with_read) bnd_tb.ahb.collect(id, data, error, aborted);
    set_timeout(400);
  endtask

  task automatic test_reset_outputs();
    power_up();
    set_timeout(400);
    loop_traffic(100, 100, 0.0);
    wait_ns(400.0);

    say("rst_core_n between two edges with sw_in and sw_out offering");
    for (int trial = 0; trial < 6; trial++) begin
      core_reset_outputs(trial);
    end

    say("transmit resets between two edges of their clock");
    for (int k = 0; k < 8; k++) begin
      tx_reset_outputs(k[0] ? EBAND : LASER, 0.1 + 0.3 * real'(k / 2));
    end

    say("hresetn between two hclk edges");
    ahb_reset_outputs(0);
    ahb_reset_outputs(1);
    checkpoint("after resets at each phase", 0);
  endtask

  // CONFIGURATION APPLY EDGE
  // Each new configuration takes effect at one core_clk edge for every field. The reload at the release of
  // hresetn brings CTRL 0xF and THRESH 255 in one transfer where CTRL 0xD and THRESH 10 were in force, and
  // neither of them duplicates anything at a fade of 200.
  localparam int RELOAD_ROUNDS = 12;
  localparam int LOW_THRESH = 10;
  localparam int HIGH_FADE = 200;

  // A TIMEOUT cut while a timeout runs expires it in the first decision that sees the new value, which is the
  // first in which a CTRL written the same way ignores a frame of a disabled link. Both are aimed at one
  // core_clk edge by writing them while core_clk is held, and both judge the frame at its lookup.
  localparam int LONG_TIMEOUT = 2000;
  localparam int SHORT_TIMEOUT = 40;
  localparam int RUNNING_AGE = 120;        // held edges from the successor's send to the TIMEOUT write
  localparam int EDGE_FIRST = -16;
  localparam int EDGE_LAST = 8;

  // Holds core_clk after `held_edge` and, while it is stopped, sends a laser frame, writes a register, or both.
  task automatic held_step(longint held_edge, int ctx, int seq, bit send, bit write, logic [11:0] address,
                           logic [31:0] value, output int unsigned tag);
    tag = 0;
    if (held_edge - bnd_tb.core_cycle > 40) begin
      wait_ns(real'(held_edge - bnd_tb.core_cycle - 20) * core_ns());
    end
    while (bnd_tb.core_cycle < held_edge) begin
      @(posedge bnd_tb.core_clk);
      #0.01;
    end
    bnd_tb.core_hold = 1;
    if (bnd_tb.core_cycle != held_edge) begin
      scoreboard.error($sformatf("core_clk held after edge %0d, aimed at %0d", bnd_tb.core_cycle, held_edge));
    end
    wait_ns(2.0);
    if (write) reg_write(address, value);
    if (send) tag = far_send_seq(ctx, seq, 1, 0.0, 0.0);
    while (!bnd_tb.laser_far.idle()) wait_ns(1.0);
    wait_ns(20.0);
    bnd_tb.core_hold = 0;
  endtask

  // A frame `offset` held edges after (or before) a write to `address`, in that order of time.
  task automatic held_pair(longint write_edge, int offset, int ctx, int seq, logic [11:0] address,
                           logic [31:0] value, output int unsigned tag);
    int unsigned unused;
    if (offset == 0) begin
      held_step(write_edge, ctx, seq, 1, 1, address, value, tag);
    end else if (offset < 0) begin
      held_step(write_edge + offset, ctx, seq, 1, 0, address, value, tag);
      held_step(write_edge, ctx, seq, 0, 1, address, value, unused);
    end else begin
      held_step(write_edge, ctx, seq, 0, 1, address, value, unused);
      held_step(write_edge + offset, ctx, seq, 1, 0, address, value, tag);
    end
  endtask

  task automatic take_context(int ctx);
    int unsigned tag;
    for (int attempt = 0; attempt < 6; attempt++) begin
      tag = far_send(ctx, 1);
      wait_arrived(tag);
      for (int i = 0; i < 600 && !scoreboard.packets[tag].delivered; i++) core_cycles(1);
      if (scoreboard.packets[tag].delivered) return;
    end
    scoreboard.error($sformatf("ctx %0d does not take the far end's stream", ctx));
  endtask

  // The next in-order laser frame `offset` held edges from a CTRL write that clears the laser receive
  // enable: taken tells whether it was delivered.
  task automatic enable_trial(int ctx, int offset, output bit taken);
    int unsigned tag;
    int seq;
    longint write_edge;
    seq = far_seq[ctx];
    scoreboard.link_risk(LASER, $realtime, $realtime + 1.0e9);
    write_edge = bnd_tb.core_cycle + 8 + (offset < 0 ? -offset : 0);
    held_pair(write_edge, offset, ctx, seq, ADDR_CTRL, 'hB, tag);
    far_seq[ctx] = (seq + 1) & 'hFFFF;
    wait_ns(150.0);
    taken = scoreboard.packets[tag].delivered;
    reg_write(ADDR_CTRL, 'hF);
    wait_ns(20.0);
    scoreboard.link_spans[LASER][$].b = $realtime;
    $display("enable trial: frame %0d held edges after the CTRL write, %s", offset, taken ? "taken" : "ignored");
    if (!taken) begin
      tag = far_send_seq(ctx, seq, 1, 0.0, 0.0);
      wait_delivered(tag, 500.0, "frame sent again after the receive enable returned");
    end
  endtask

  // A missing packet `offset` held edges from a TIMEOUT write that cuts the timeout of its successor, which
  // was sent RUNNING_AGE held edges before the write: kept tells whether it was delivered.
  task automatic timeout_trial(int ctx, int offset, output bit kept);
    int unsigned tag;
    int unsigned after_tag;
    int unsigned gap_tag;
    int gap_seq;
    longint first_edge;
    tag = far_send(ctx, 1);
    wait_delivered(tag, 500.0, "timeout trial start");
    wait_ns(50.0);
    gap_seq = far_seq[ctx];
    far_seq[ctx] = (gap_seq + 2) & 'hFFFF;
    first_edge = bnd_tb.core_cycle + 4;
    held_step(first_edge, ctx, (gap_seq + 1) & 'hFFFF, 1, 0, ADDR_TIMEOUT, 0, after_tag);
    held_pair(first_edge + RUNNING_AGE, offset, ctx, gap_seq, ADDR_TIMEOUT, SHORT_TIMEOUT, gap_tag);
    wait_delivered(after_tag, 600.0, "successor of a missing packet");
    wait_ns(200.0);
    kept = scoreboard.packets[gap_tag].delivered;
    // The trial judges the missing packet itself. The scoreboard keeps only the last two TIMEOUT values, so
    // once TIMEOUT is written again it would expect a dropped packet to be delivered.
    scoreboard.add_context_span(ctx, scoreboard.packets[gap_tag].last_arrival - 1.0,
                                scoreboard.packets[gap_tag].last_arrival + 1.0);
    set_timeout(LONG_TIMEOUT);
    wait_ns(50.0);
    $display("timeout trial: missing packet %0d held edges after the TIMEOUT write, %s", offset,
             kept ? "kept" : "dropped");
  endtask

  task automatic test_config_edge();
    real released[RELOAD_ROUNDS];
    int dup_mark;
    int duplicates;
    int ctx;
    int low;
    int high;
    bit taken;
    bit kept;

    power_up();
    set_timeout(400);
    loop_traffic(0, 100, 0.0);

    say("CTRL and THRESH of one reload, a packet offered every cycle");
    bnd_tb.fade.send(204, 51, HIGH_FADE, HIGH_FADE);
    dup_mark = bnd_tb.laser_far.frames_dup_seen + bnd_tb.eb_far.frames_dup_seen;
    for (int round = 0; round < RELOAD_ROUNDS; round++) begin
      reg_write(ADDR_CTRL, 'hD);
      for (int c = 0; c < contexts; c++) begin
        reg_write(ADDR_THRESH + 12'(4 * c), LOW_THRESH);
      end
      bnd_tb.source.load_percent = 100;
      wait_ns(100.0);
      bnd_tb.pulse_reset(bnd_tb.R_AHB, bnd_tb.reset_min_ns(bnd_tb.R_AHB) + 5.0 * real'(round) / real'(RELOAD_ROUNDS - 1));
      released[round] = $realtime;
      wait_ns(100.0);
    end
    stop_traffic();
    wait_ns(600.0);
    duplicates = bnd_tb.laser_far.frames_dup_seen + bnd_tb.eb_far.frames_dup_seen - dup_mark;
    foreach (scoreboard.packets[tag]) begin
      if (scoreboard.packets[tag].source == 0 && scoreboard.packets[tag].seen == 2'b11 &&
          scoreboard.packets[tag].accepted > released[0] - 300.0) begin
        int nearest;
        nearest = 0;
        for (int r = 1; r < RELOAD_ROUNDS; r++) begin
          if (released[r] <= scoreboard.packets[tag].accepted) nearest = r;
        end
        $display("reload round %0d: ctx %0d seq %0d sent on both paths, accepted %0.2f ns after hresetn rose", nearest,
                 scoreboard.packets[tag].ctx, scoreboard.packets[tag].seq, scoreboard.packets[tag].accepted - released[nearest]);
      end
    end
    if (duplicates != 0) begin
      scoreboard.error($sformatf("%0d frames flagged dup across %0d reloads from CTRL 0xD and THRESH %0d to CTRL 0xF and THRESH 255 at a fade of %0d",
                                 duplicates, RELOAD_ROUNDS, LOW_THRESH, HIGH_FADE));
    end
    bnd_tb.fade.send(204, 51, 0, 0);
    set_timeout(LONG_TIMEOUT);
    wait_ns(600.0);

    say("receive enable and a cut TIMEOUT aimed at one edge");
    ctx = 1 % contexts;
    far_mode(1);
    wait_far_idle();
    take_context(ctx);
    low = EDGE_FIRST;
    high = EDGE_LAST;
    enable_trial(ctx, low, taken);
    if (!taken) scoreboard.error($sformatf("a frame %0d held edges before the receive enable was cleared was ignored", -low));
    enable_trial(ctx, high, taken);
    if (taken) scoreboard.error($sformatf("a frame %0d held edges after the receive enable was cleared was taken", high));
    // low is taken and high ignored
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      enable_trial(ctx, middle, taken);
      if (taken) low = middle;
      else high = middle;
    end
    $display("first frame ignored at %0d held edges after the CTRL write", high);
    timeout_trial(ctx, high, kept);
    if (!kept) begin
      scoreboard.error($sformatf("a missing packet %0d held edges after a TIMEOUT write was dropped, the lookup at which a CTRL written the same way first applies",
                                 high));
    end
    timeout_trial(ctx, high + 1, kept);
    if (kept) begin
      scoreboard.error($sformatf("a missing packet %0d held edges after a TIMEOUT write was kept, one lookup after the first one at which a CTRL written the same way applies",
                                 high + 1));
    end
    set_timeout(400);
    checkpoint("end of apply edge", 0);
  endtask

  // LINK CAPACITY UNDER LOAD
  // With clear-sky weights a full-rate burst fills each transmit FIFO at up to 0.47 words per cycle, so an
  // empty FIFO takes at least this many cycles of it before sw_in_ready falls.
  localparam int BURST_CYCLES = 270;
  // The FIFOs have filled long before MEASURE_FROM. Frames per word and packets per cycle are then within
  // RATE_TOLERANCE of 8/9 (laser), 2/9 (E-band) and the links' 0.590 frames per core cycle.
  localparam int LOAD_CYCLES = 14000;
  localparam int MEASURE_FROM = 2000;
  localparam real RATE_TOLERANCE = 0.01;

  function automatic void check_rate(string what, real measured, real expected);
    $display("%s: %0.4f, expected %0.4f", what, measured, expected);
    if (measured < expected * (1.0 - RATE_TOLERANCE) || measured > expected * (1.0 + RATE_TOLERANCE)) begin
      scoreboard.error($sformatf("%s %0.4f, expected %0.4f within %0.1f%%", what, measured, expected,
                                 100.0 * RATE_TOLERANCE));
    end
  endfunction

  task automatic test_link_capacity();
    int cycles;
    int first;
    int stall;
    longint accepted_mark;
    int word_mark[2];
    int frame_mark[2];
    int words[2];
    int frames[2];
    real time_mark;

    power_up();
    set_timeout(400);
    far_mode(1);
    bnd_tb.sink.ready_percent = 100;
    bnd_tb.fade.send(204, 51, 0, 0);
    wait_ns(200.0);

    say("full-rate burst into empty transmit FIFOs");
    cycles = 0;
    first = -1;
    stall = -1;
    bnd_tb.source.load_percent = 100;
    while (stall < 0 && cycles < LOAD_CYCLES) begin
      @(posedge bnd_tb.core_clk);
      cycles++;
      if (first < 0 && bnd_tb.sw_in_valid && bnd_tb.sw_in_ready) first = cycles;
      if (first >= 0 && bnd_tb.sw_in_valid && !bnd_tb.sw_in_ready) stall = cycles;
    end
    $display("burst: %0d cycles from the first accepted beat to the first cycle with sw_in_ready low", stall - first);
    if (stall < 0 || stall - first < BURST_CYCLES) begin
      scoreboard.error($sformatf("a full-rate burst into empty FIFOs met backpressure after %0d cycles, expected at least %0d",
                                 stall - first, BURST_CYCLES));
    end

    say("sustained load with clear-sky weights");
    core_cycles(MEASURE_FROM - cycles);
    accepted_mark = bnd_tb.source.accepted;
    word_mark = '{bnd_tb.laser_far.words_seen, bnd_tb.eb_far.words_seen};
    frame_mark = '{bnd_tb.laser_far.frames_seen, bnd_tb.eb_far.frames_seen};
    time_mark = $realtime;
    core_cycles(LOAD_CYCLES - MEASURE_FROM);
    words = '{bnd_tb.laser_far.words_seen - word_mark[0], bnd_tb.eb_far.words_seen - word_mark[1]};
    frames = '{bnd_tb.laser_far.frames_seen - frame_mark[0], bnd_tb.eb_far.frames_seen - frame_mark[1]};
    $display("sustained: %0d laser words with %0d frames, %0d E-band words with %0d frames, %0d accepted in %0d cycles",
             words[0], frames[0], words[1], frames[1], bnd_tb.source.accepted - accepted_mark, LOAD_CYCLES - MEASURE_FROM);
    $display("valid words per modem cycle: laser %0.4f, E-band %0.4f",
             real'(words[0]) * bnd_tb.MODEM_NS / ($realtime - time_mark),
             real'(words[1]) * bnd_tb.MODEM_NS / ($realtime - time_mark));
    if (words[0] == 0 || words[1] == 0) begin
      scoreboard.error("sustained load: a link sent no words");
      words = '{1, 1};
    end
    check_rate("laser frames per word", real'(frames[0]) / real'(words[0]), 8.0 / 9.0);
    check_rate("E-band frames per word", real'(frames[1]) / real'(words[1]), 2.0 / 9.0);
    check_rate("packets accepted per core cycle", real'(bnd_tb.source.accepted - accepted_mark) /
               real'(LOAD_CYCLES - MEASURE_FROM), 10.0 / 9.0 * core_ns() / bnd_tb.MODEM_NS);
    checkpoint("end of link capacity", 0);
  endtask

  // FULL RELEASE QUEUE
  // With sw_out_ready held low, seven beats wait in the sw_out registers and the skid buffer and reads
  // pause, so 519 in-order packets of one context leave its release queue holding 512 entries.
  localparam int HELD_BEATS = 7;

  // Releases a held sw_out: every packet in the list leaves once, and nothing else leaves.
  task automatic release_held(int unsigned tags[$], string what);
    int unsigned start[COUNTERS];
    int unsigned after[COUNTERS];
    int expected[16];
    int missing;
    int stable;
    longint beats;
    longint last;
    real released;
    foreach (tags[i]) begin
      wait_arrived(tags[i]);
    end
    core_cycles(64);
    read_counters(start);
    beats = bnd_tb.sink.delivered;
    bnd_tb.sink.hold = 0;
    released = $realtime;

    // one read per cycle, after the seven waiting beats
    missing = tags.size();
    while (missing > 0 && $realtime - released < (tags.size() + 100) * core_ns()) begin
      core_cycles(1);
      missing = 0;
      foreach (tags[i]) begin
        if (!scoreboard.packets[tags[i]].delivered) missing++;
      end
    end
    if (missing > 0) begin
      scoreboard.error($sformatf("%s: %0d of %0d packets not delivered within %0d cycles of sw_out_ready rising",
                                 what, missing, tags.size(), tags.size() + 100));
    end

    // second deliveries would follow the first ones
    stable = 0;
    last = bnd_tb.sink.delivered;
    while (stable < 200) begin
      core_cycles(1);
      stable = bnd_tb.sink.delivered == last ? stable + 1 : 0;
      last = bnd_tb.sink.delivered;
    end
    beats = bnd_tb.sink.delivered - beats;
    $display("%s: %0d packets, %0d beats on sw_out", what, tags.size(), beats);
    if (beats != tags.size()) begin
      scoreboard.error($sformatf("%s: %0d beats on sw_out for %0d packets", what, beats, tags.size()));
    end

    read_counters(after);
    for (int c = 0; c < 16; c++) expected[c] = 0;
    foreach (tags[i]) expected[scoreboard.packets[tags[i]].ctx]++;
    for (int c = 0; c < contexts; c++) begin
      if (after[SLOTS * c + C_DELIVERED] - start[SLOTS * c + C_DELIVERED] != expected[c]) begin
        scoreboard.error($sformatf("%s: COUNT[%0d, 0] moved by %0d for %0d packets", what, c,
                                   after[SLOTS * c + C_DELIVERED] - start[SLOTS * c + C_DELIVERED], expected[c]));
      end
    end
  endtask

  // In-order packets of one context sent while sw_out_ready is low
  task automatic held_in_order(int c, int count);
    int unsigned tags[$];
    string what;
    what = $sformatf("%0d in-order packets behind a held sw_out", count);
    say(what);
    bnd_tb.sink.hold = 1;
    core_cycles(4);
    for (int i = 0; i < count; i++) begin
      tags.push_back(far_send(c, 1));
    end
    release_held(tags, what);
  endtask

  // Seven beats of another context wait in sw_out, 511 packets are stored behind one missing packet,
  // and its late arrival lets the pointer pass all 512 entries.
  task automatic held_late_packet(int c, int other);
    int unsigned tags[$];
    int base;
    string what;
    what = "512 entries passed at a late packet behind a held sw_out";
    say(what);
    bnd_tb.sink.hold = 1;
    core_cycles(4);
    for (int i = 0; i < HELD_BEATS; i++) begin
      tags.push_back(far_send(other, 1));
    end
    foreach (tags[i]) begin
      wait_arrived(tags[i]);
    end
    core_cycles(40);
    base = far_seq[c];
    far_seq[c] = (base + 1) & 'hFFFF;
    for (int i = 1; i < WINDOW; i++) begin
      tags.push_back(far_send(c, 1));
    end
    wait_far_idle();
    core_cycles(20);
    tags.push_back(far_send_seq(c, base, 1, 0.0, 0.0));
    release_held(tags, what);
  endtask

  // +queue_case=N runs only case N: 1 a queue of 511, 2 a queue of 512, 3 a queue of 512 at a late packet.
  // TIMEOUT must outlast the 511 packets on the laser, about 1,100 cycles, so that no gap expires.
  task automatic full_queue();
    int only;
    only = 0;
    void'($value$plusargs("queue_case=%d", only));
    if (only == 0 || only == 1) held_in_order(contexts - 1, WINDOW + HELD_BEATS - 1);
    if (only == 0 || only == 2) held_in_order(contexts - 1, WINDOW + HELD_BEATS);
    if (only == 0 || only == 3) held_late_packet(0, 1);
    checkpoint("end of full queue");
  endtask

  task automatic test_full_queue();
    power_up();
    set_timeout(3000);
    far_mode(1);
    synchronise_contexts();
    full_queue();
  endtask

  // SKIP RATE
  // A skip ends within 16 cycles plus one for every four missing entries after its expiry. The expiry
  // comes TIMEOUT cycles after the packet past the gap entered the arrival stage, and once the skip ends
  // that packet leaves as an in-order packet does, so from the lanes it takes at most
  // TIMEOUT + 16 + ceil(n / 4) + IN_ORDER_BOUND cycles.
  localparam int SKIP_TIMEOUT = 100;
  localparam int SKIP_SEARCH = 16;         // search for the first arrived entry and the read of its time
  int skip_gaps[6] = '{1, 4, 50, 173, 400, 511};

  task automatic gap_skip(int c, int missing);
    int unsigned first_tag;
    int unsigned after_tag;
    int unsigned last_tag;
    int bound;
    real taken;
    first_tag = far_send(c, 1);
    wait_delivered(first_tag, 500.0, "packet in front of a gap");
    far_seq[c] = (far_seq[c] + missing) & 'hFFFF;
    // a few more behind it, as far as the acceptance range reaches
    after_tag = far_send(c, 1);
    last_tag = after_tag;
    for (int i = 0; i < 3 && missing + 1 + i < WINDOW; i++) begin
      last_tag = far_send(c, 1);
    end
    bound = SKIP_TIMEOUT + SKIP_SEARCH + (missing + 3) / 4 + IN_ORDER_BOUND;
    wait_delivered(last_tag, (SKIP_TIMEOUT + 2 * missing + 300) * core_ns(), $sformatf("packets past a gap of %0d", missing));
    taken = (scoreboard.packets[after_tag].delivered_at - scoreboard.packets[after_tag].last_arrival) / core_ns();
    $display("gap of %0d: the packet past it left %0.1f cycles after the lanes, bound %0d", missing, taken, bound);
    if (!scoreboard.packets[after_tag].delivered || taken > real'(bound)) begin
      scoreboard.error($sformatf("gap of %0d missing entries: the packet past it left %0.1f cycles after the lanes, bound %0d",
                                 missing, taken, bound));
    end
  endtask

  // The old window holds `runs` gaps of `gap` missing entries, each followed by `stored` entries, and is
  // swept as if every gap had timed out at once, so each gap is passed within 16 cycles plus one for every
  // four missing entries. The far end keeps sending at the laser's full rate: every arrival until the
  // sweep ends is a restart drop, and the first after it becomes the pointer. Both ends of the hold-off
  // are taken at the lanes, and the margin covers the start of the sweep in stage B, the read of the last
  // stored entry, one frame spacing on the laser (at most two words) and the spread of the lane to
  // arrival stage delay.
  localparam int SWEEP_MARGIN = 12;

  task automatic sweep_skip(int c, int gap, int runs, int stored);
    int unsigned start[COUNTERS];
    int unsigned after[COUNTERS];
    int unsigned tag;
    int unsigned old_tags[$];
    int unsigned new_tags[$];
    int first;
    int bound;
    real held;
    string what;
    what = $sformatf("re-base sweep of %0d gaps of %0d missing entries, each before %0d stored", runs, gap, stored);
    say(what);
    tag = far_send(c, 1);
    wait_delivered(tag, 500.0, "packet in front of the old window");
    for (int r = 0; r < runs; r++) begin
      far_seq[c] = (far_seq[c] + gap) & 'hFFFF;
      for (int s = 0; s < stored; s++) begin
        old_tags.push_back(far_send(c, 1));
      end
    end
    wait_arrived(old_tags[$]);
    core_cycles(20);
    read_counters(start);
    far_restart();
    for (int i = 0; i < 300; i++) begin
      new_tags.push_back(far_send(c, 1));
    end
    wait_delivered(new_tags[$], 2000.0, $sformatf("%s: last packet of the new epoch", what));
    core_cycles(40);
    read_counters(after);

    foreach (old_tags[i]) begin
      if (!scoreboard.packets[old_tags[i]].delivered) begin
        scoreboard.error($sformatf("%s: stored entry %0d of the old window not delivered", what, i));
      end
    end
    first = 0;
    while (first < new_tags.size() && !scoreboard.packets[new_tags[first]].delivered) first++;
    for (int i = first; i < new_tags.size(); i++) begin
      if (!scoreboard.packets[new_tags[i]].delivered) begin
        scoreboard.error($sformatf("%s: packet %0d of the new epoch dropped after the pointer was taken", what, i));
      end
    end
    if (after[SLOTS * c + C_RESTART] - start[SLOTS * c + C_RESTART] != first) begin
      scoreboard.error($sformatf("%s: COUNT[%0d, 6] moved by %0d for %0d packets held off", what, c,
                                 after[SLOTS * c + C_RESTART] - start[SLOTS * c + C_RESTART], first));
    end
    if (after[SLOTS * c + C_LOST] - start[SLOTS * c + C_LOST] != gap * runs) begin
      scoreboard.error($sformatf("%s: COUNT[%0d, 1] moved by %0d for %0d missing entries", what, c,
                                 after[SLOTS * c + C_LOST] - start[SLOTS * c + C_LOST], gap * runs));
    end

    bound = runs * (SKIP_SEARCH + (gap + 3) / 4) + SWEEP_MARGIN;
    if (first >= new_tags.size()) begin
      scoreboard.error($sformatf("%s: no packet of the new epoch delivered", what));
    end else begin
      held = (scoreboard.packets[new_tags[first]].last_arrival - scoreboard.packets[new_tags[0]].last_arrival) / core_ns();
      $display("%s: new epoch held off for %0.1f cycles at the lanes, %0d restart drops, bound %0d", what, held,
               first, bound);
      if (held > real'(bound)) begin
        scoreboard.error($sformatf("%s: new epoch held off for %0.1f cycles at the lanes, bound %0d", what, held, bound));
      end
    end
  endtask

  // The TIMEOUT in force before is restored, because the bench judges earlier drops against it.
  task automatic skip_rate();
    int unsigned start[COUNTERS];
    int unsigned after[COUNTERS];
    int c;
    int lost;
    int previous;
    c = 1;
    previous = scoreboard.timeout_cycles;
    set_timeout(SKIP_TIMEOUT);
    read_counters(start);
    lost = 0;
    foreach (skip_gaps[i]) begin
      say($sformatf("gap of %0d missing entries", skip_gaps[i]));
      gap_skip(c, skip_gaps[i]);
      lost += skip_gaps[i];
    end
    read_counters(after);
    if (after[SLOTS * c + C_LOST] - start[SLOTS * c + C_LOST] != lost) begin
      scoreboard.error($sformatf("ctx %0d lost counter moved by %0d for %0d missing entries", c,
                                 after[SLOTS * c + C_LOST] - start[SLOTS * c + C_LOST], lost));
    end

    // no gap may expire before the restart
    set_timeout(4000);
    sweep_skip(contexts - 1, 2, 2, 1);
    sweep_skip(contexts - 1, 450, 1, 3);
    sweep_skip(contexts - 1, 150, 3, 1);
    set_timeout(previous);
    checkpoint("end of skip rate");
  endtask

  task automatic test_skip_rate();
    power_up();
    set_timeout(400);
    far_mode(1);
    synchronise_contexts();
    skip_rate();
  endtask

  // DISPATCH
  // +test takes one test or several separated by commas, which run in turn in one simulation.
  int seed = 1;
  string test_list = "workload";
  string tests_to_run[$];

  function automatic void split_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        if (i > start) tests_to_run.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic real watchdog_share(string name);
    case (name)
      "idle": return 40.0;
      "reset_cross", "config", "copies": return 80.0;
      "loss": return 100.0;
      default: return 50.0;
    endcase
  endfunction

  // Every test draws the same random numbers as it would in a run of its own.
  function automatic void seed_test();
    random_state = 32'hC0FF_EE11 ^ (seed * 32'h85EB_CA6B);
    void'(next_random());
    bnd_tb.source.random_state = next_random() | 1;
    bnd_tb.sink.random_state = next_random() | 1;
    bnd_tb.fade.random_state = next_random() | 1;
    bnd_tb.laser_far.random_state = next_random() | 1;
    bnd_tb.eb_far.random_state = next_random() | 1;
    for (int c = 0; c < 16; c++) begin
      far_seq[c] = random_range(0, 65535);
      far_restart_left[c] = 0;
    end
    far_epoch = random_range(0, 3);
  endfunction

  function automatic void set_scoreboard_clock();
    bnd_tb.source.core_ns = bnd_tb.core_ns;
    bnd_tb.sink.core_ns = bnd_tb.core_ns;
    bnd_tb.fade.core_ns = bnd_tb.core_ns;
    scoreboard.core_ns = bnd_tb.core_ns;
    if ($test$plusargs("debug")) scoreboard.debug = 1;
    void'($value$plusargs("debug_tag=%d", scoreboard.debug_tag));
  endfunction

  // Holds every reset and returns the components, the scoreboard and this module to their state at time 0.
  // The error count carries over to the verdict.
  task automatic restart_bench();
    int errors;
    say("restart for the next test");
    for (int r = 0; r < 6; r++) begin
      bnd_tb.assert_reset(r);
    end
    wait_ns(20.0);
    bnd_tb.source.restart();
    bnd_tb.sink.restart();
    bnd_tb.fade.restart();
    bnd_tb.ahb.restart();
    bnd_tb.laser_far.restart();
    bnd_tb.eb_far.restart();
    bnd_tb.restart();
    errors = scoreboard.errors;
    bnd_model_pkg::scoreboard = new();
    scoreboard.errors = errors;
    set_scoreboard_clock();

    contexts = 8;
    laser_seen_mark = 0;
    eb_seen_mark = 0;
    filler_on = 0;
    ready_watch = 0;
    ready_rise_ns = -1.0;
    ready_written = '{0, 0};
    ready_refused = '{0, 0};
    ready_pending = 0;
    carry_on_delivered = 0;
    carry_reach = 0;
    carry_phase = 0;
    overflow_feed = 0;
    overflow_link = 0;
    far_pacer_on = 0;
    far_pacer_run = 0;
    far_tags.delete();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "reset_alone": test_reset_alone();
      "reset_mix": test_reset_mix();
      "reset_cross": test_reset_cross();
      "ready_after_reset": test_ready_after_reset();
      "loss": test_loss();
      "config": test_config();
      "copies": test_copies();
      "backlog": test_backlog();
      "link": test_link();
      "restart": test_restart();
      "far_power_cycle": test_far_power_cycle();
      "random": test_random();
      "reset_outputs": test_reset_outputs();
      "config_edge": test_config_edge();
      "link_capacity": test_link_capacity();
      "full_queue": test_full_queue();
      "skip_rate": test_skip_rate();
      default: scoreboard.error($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  initial begin
    real watchdog;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length_ns=%f", run_length_ns));
    split_tests();
    watchdog = 0.0;
    foreach (tests_to_run[i]) begin
      watchdog += watchdog_share(tests_to_run[i]);
    end
    bnd_tb.watchdog_us = watchdog;
    #0.001;
    set_scoreboard_clock();
    if (!bnd_model_pkg::crc8_matches_package()) begin
      scoreboard.error("frame check of the model and of bnd_pkg::frame_crc8 differ");
    end
    foreach (tests_to_run[i]) begin
      int errors_before;
      test_name = tests_to_run[i];
      if (i > 0) restart_bench();
      errors_before = scoreboard.errors;
      seed_test();
      // the test's background processes end with it
      fork
        run_test();
      join
      disable fork;
      check_overflow_counters();
      $display("%s: %0d accepted on sw_in, %0d delivered on sw_out, %0d laser and %0d E-band frames sent, %0d errors",
               test_name, bnd_tb.source.accepted, bnd_tb.sink.delivered, bnd_tb.laser_far.frames_seen,
               bnd_tb.eb_far.frames_seen, scoreboard.errors - errors_before);
    end
    bnd_tb.finish_run();
  end

endmodule
