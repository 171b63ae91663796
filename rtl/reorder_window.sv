// Reorder window of one context: arrived and duplicate bits, one-hot release pointer, loss timer.
module reorder_window (
  input  logic         clk,
  input  logic         time_clk,       // ungated, for the time copy
  input  logic         rst,
  input  logic         test_en,

  // CONFIGURATION AND TIME
  input  logic [15:0]  now,
  input  logic [15:0]  timeout_less,   // max(TIMEOUT, 1) - 1

  // LOOKUP FOR STAGE A
  input  logic [1:0][63:0] lookup_block,   // one-hot
  output logic [1:0][7:0] lookup_arrived,
  output logic [1:0][7:0] lookup_dup,
  output logic [1:0]   mode,
  output logic [1:0]   epoch,
  output logic         epoch_known,
  output logic [15:0]  ptr_seq,
  output logic [15:0]  rd_seq,
  output logic         skip_busy,
  output logic [15:0]  skip_target,
  output logic         empty,

  // UPDATE FROM STAGE B
  input  logic [511:0] update_select,
  input  logic [7:0]   update_group,
  input  logic         update_busy,
  input  logic         update_set,
  input  logic         update_take,
  input  logic         update_clear_dup,
  input  logic         update_sweep,
  input  logic         update_far,
  input  logic [15:0]  update_seq,
  input  logic         update_dup,
  input  logic [1:0]   update_epoch,
  input  logic [15:0]  update_time,

  // READS ISSUED BY RELEASE
  input  logic         read_issue,
  input  logic [511:0] read_select,
  input  logic [7:0]   read_group,

  // TIMER READ OF A DESCRIPTOR
  output logic         timer_request,
  output logic [8:0]   timer_slot,
  input  logic         timer_grant,
  input  logic         timer_response,
  input  logic [15:0]  timer_time,

  // EVENTS AND LOOKAHEAD
  output logic         lost,
  output logic [2:0]   lost_count,
  output logic [1:0]   lookahead,

  // CLOCK GATE
  output logic         busy
);

  localparam logic [1:0] UNSYNC = 2'd0;
  localparam logic [1:0] SYNC = 2'd1;
  localparam logic [1:0] SWEEP = 2'd2;
  localparam logic [1:0] SKIP_IDLE = 2'd0;
  localparam logic [1:0] SKIP_PENDING = 2'd1;
  localparam logic [1:0] SKIP_ACTIVE = 2'd2;

  // WINDOW BITS
  logic [511:0] arrived;
  logic [511:0] dup;
  logic [511:0] ptr;
  logic [7:0]   group_any;
  logic         read_clear;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |arrived[64*g +: 64];
    end
  end

  // The window's empty flag is registered: the arrived bits of the next cycle are those of this one
  // less the slot cleared now, unless an arrival sets one, so the 512-entry OR ends at a flop.
  logic [7:0] group_left;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_left[g] = |(arrived[64*g +: 64] & ~(read_select[64*g +: 64] & {64{read_clear}}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= ~|group_left & ~update_set & ~update_take;
    end
  end

  // LOOKUP
  // Each link reads its own block of eight slots before the arbitration, and stage B picks the
  // slot, which keeps the arbitration and most of the 512-way selection out of one cycle. The
  // read issued last cycle clears its arrived bit only now, so the lookup masks that slot.
  // The slot cleared now is the one read last cycle, rd_seq of that cycle, which is kept as a slot
  // number and as one-hot flags of its block and entry
  logic [8:0]  cleared_slot;
  logic [63:0] cleared_block;
  logic [7:0]  cleared_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared_slot <= 9'd0;
      cleared_block <= 64'd1;
      cleared_bit <= 8'd1;
    end else begin
      cleared_slot <= rd_seq[8:0];
      cleared_block <= 64'd1 << rd_seq[8:3];
      cleared_bit <= 8'd1 << rd_seq[2:0];
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0] mask;
      mask = {8{read_clear & |(lookup_block[l] & cleared_block)}} & cleared_bit;
      lookup_arrived[l] = '0;
      lookup_dup[l] = '0;
      for (int b = 0; b < 64; b++) begin
        lookup_arrived[l] = lookup_arrived[l] | ({8{lookup_block[l][b]}} & arrived[8*b +: 8]);
        lookup_dup[l] = lookup_dup[l] | ({8{lookup_block[l][b]}} & dup[8*b +: 8]);
      end
      lookup_arrived[l] = lookup_arrived[l] & ~mask;
    end
  end

  // POINTER LOOP
  // Passing is one cycle: four selections from window_q, a chain of four passes and a rotation of the
  // pointer's block and entry flags (the one-hot pointer is their product)
  logic [1:0]  skip_state;
  logic [9:0]  skip_remaining;
  logic [3:0]  ahead;
  logic [3:0]  room;
  logic        queue_empty;
  logic        lost_ok;
  logic [9:0]  remaining_less [5];

  always_comb begin
    for (int j = 1; j < 5; j++) begin
      remaining_less[j] = skip_remaining - 10'(j);
    end
    remaining_less[0] = skip_remaining;
  end
  logic [3:0]  pass;
  logic [3:0]  joined;           // passed arrived entries, which join the queue
  logic [3:0]  usable;           // arrived, or to be passed as lost
  logic [3:0]  lost_at;
  logic [3:0]  lost_now;
  logic [9:0]  queued;

  // The arrived bits at the pointer are read one cycle ahead. window_q holds the eight entries from
  // the pointer up as they are at the start of this cycle, taken from the two 8-entry blocks at the
  // pointer and corrected for the set and the clear of the last cycle. The loop then only picks four
  // of them by the count passed in the last cycle, which keeps the 512-entry selection out of it.
  logic [63:0]  ptr_block;       // 8-entry block of the pointer, one-hot, zero before the first take
  logic [7:0]   ptr_bits;        // entry of the pointer within its block, one-hot
  logic [15:0]  block_pair;
  logic [7:0]   window_next;
  logic [7:0]   window_q;
  logic [2:0]   passed_q;

  always_comb begin
    block_pair = '0;
    for (int b = 0; b < 64; b++) begin
      block_pair[7:0] = block_pair[7:0] | ({8{ptr_block[b]}} & arrived[8*b +: 8]);
      block_pair[15:8] = block_pair[15:8] | ({8{ptr_block[b]}} & arrived[8*((b+1)%64) +: 8]);
    end
  end

  always_comb begin
    logic [15:0] shifted;
    logic [8:0]  set_offset;
    logic [8:0]  clear_offset;
    shifted = block_pair >> ptr_seq[2:0];
    set_offset = 9'(bnd_pkg::seq_diff({7'd0, update_seq[8:0]}, {7'd0, ptr_seq[8:0]}));
    clear_offset = 9'(bnd_pkg::seq_diff({7'd0, cleared_slot}, {7'd0, ptr_seq[8:0]}));
    for (int m = 0; m < 8; m++) begin
      logic set_here;
      logic clear_here;
      set_here = (update_set | update_take) & (set_offset == 9'(m));
      clear_here = read_clear & (clear_offset == 9'(m));
      window_next[m] = set_here | (shifted[m] & ~clear_here);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ahead[j] = window_q[passed_q + 3'(j)];
    end
  end

  // An entry may pass only while it is less than 511 ahead of the oldest unread entry. At 512 the
  // pointer's slot would be that of rd_seq, whose arrived bit stays set for a cycle after its read,
  // and window_q would show it as an arrived entry at the pointer.
  // The room and empty flags are registered: every count that the pass and the read can leave
  // is compared in advance, and the loop selects the result.
  logic [3:0]  room_q;
  logic        queue_empty_q;
  logic [3:0]  room_after [5][2];
  logic        empty_after [5][2];

  // The unread count ptr_seq - rd_seq is kept as a register of its own, moved by the same passes and
  // reads, so the flags below start from it rather than from a subtraction
  logic [9:0] queued_after [5][2];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int r = 0; r < 2; r++) begin
        queued_after[k][r] = queued + 10'(k) - 10'(r);
      end
    end
  end
  assign queue_empty = queue_empty_q;
  assign room = room_q;

  // queued + k - r is compared by moving k and r to the constant side
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int r = 0; r < 2; r++) begin
        empty_after[k][r] = (queued == 10'(r - k));
        for (int j = 0; j < 4; j++) begin
          room_after[k][r][j] = ((k >= r) || (queued >= 10'(r - k))) && (queued <= 10'(510 - j - k + r));
        end
      end
    end
  end

  // Missing entries are passed as lost from the pointer up to the first arrived entry, and only
  // with an empty queue, so that no lost entry enters the queue and rd_seq moves over them all.
  // The lost runs are formed from the registers for every count that the last cycle can have
  // passed, and selected beside the arrived bits, so the pass chain is as deep as for arrived
  // entries alone. An empty queue has all room flags set.
  assign lost_ok = (skip_state == SKIP_ACTIVE) & queue_empty;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lost_now[j] = lost_ok & (skip_remaining > 10'(j));
    end
    usable = '0;
    lost_at = '0;
    for (int s = 0; s < 5; s++) begin
      logic       run;
      logic [3:0] run_lost;
      run = 1'b1;
      for (int j = 0; j < 4; j++) begin
        run = run & ~window_q[s + j];
        run_lost[j] = run & lost_now[j];
      end
      if (passed_q == 3'(s)) begin
        lost_at = run_lost;
        usable = window_q[s +: 4] | run_lost;
      end
    end
  end

  assign pass[0] = usable[0] & room[0];
  assign pass[1] = pass[0] & usable[1] & room[1];
  assign pass[2] = pass[1] & usable[2] & room[2];
  assign pass[3] = pass[2] & usable[3] & room[3];
  assign joined[0] = ahead[0] & room[0];
  assign joined[1] = pass[0] & ahead[1] & room[1];
  assign joined[2] = pass[1] & ahead[2] & room[2];
  assign joined[3] = pass[2] & ahead[3] & room[3];
  assign lost = lost_at[0];
  assign lost_count = {lost_at[3], lost_at[1] & ~lost_at[3], (lost_at[0] & ~lost_at[1]) | (lost_at[2] & ~lost_at[3])};

  // Arrived entries just past a missing pointer entry, for the release to fetch early
  assign lookahead = {ahead[2] & room[2], ahead[1] & room[1]} & {2{~ahead[0] & (mode != UNSYNC)}};

  logic [15:0]  ptr_seq_next;
  logic         moved;
  logic [15:0]  ptr_plus [4];
  logic [15:0]  rd_plus [4];

  // Sums are formed from the registers alone; the loop only selects among them
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ptr_plus[j] = ptr_seq + 16'(j + 1);
      rd_plus[j] = rd_seq + 16'(j + 1);
    end
  end

  always_comb begin
    ptr_seq_next = ptr_seq;
    case (pass)
      4'b0001: ptr_seq_next = ptr_plus[0];
      4'b0011: ptr_seq_next = ptr_plus[1];
      4'b0111: ptr_seq_next = ptr_plus[2];
      4'b1111: ptr_seq_next = ptr_plus[3];
      default: ptr_seq_next = ptr_seq;
    endcase
  end

  assign moved = pass[0] | update_take;

  // BIT UPDATE
  // Each group of 64 entries has its own clock gate, opened by a write into the group
  logic         clear_all_dup;
  logic [7:0]   ptr_group;
  logic         bit_write;
  logic [511:0] lost_slot;
  logic [7:0]   lost_bits;       // lost entries within the pointer's block
  logic [2:0]   lost_spill;      // and within the next block

  // Lost entries as entry flags of the pointer's block and the next, so that each slot takes one
  // AND-OR with the block flags
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      lost_bits[e] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (e >= j) begin
          lost_bits[e] = lost_bits[e] | (ptr_bits[e - j] & lost_at[j]);
        end
      end
    end
    for (int e = 0; e < 3; e++) begin
      lost_spill[e] = 1'b0;
      for (int j = e + 1; j < 4; j++) begin
        lost_spill[e] = lost_spill[e] | (ptr_bits[e - j + 8] & lost_at[j]);
      end
    end
    for (int i = 0; i < 512; i++) begin
      lost_slot[i] = ptr_block[i / 8] & lost_bits[i % 8];
      if (i % 8 < 3) begin
        lost_slot[i] = lost_slot[i] | (ptr_block[(i / 8 + 63) % 64] & lost_spill[i % 8]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      ptr_group[g] = |ptr_block[8*g +: 8];
    end
  end

  assign bit_write = update_set | update_take | update_clear_dup;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic group_clk;
    logic group_enable;
    logic [63:0] arrived_bits;
    logic [63:0] dup_bits;

    assign arrived[64*g +: 64] = arrived_bits;
    assign dup[64*g +: 64] = dup_bits;

    assign group_enable = (update_group[g] & bit_write) | (read_group[g] & read_clear)
                          | (ptr_group[g] & lost_at[0]) | (ptr_block[(8 * g + 63) % 64] & lost_at[1])
                          | clear_all_dup;

    bnd_icg u_bits_icg (
      .clk     (clk),
      .en      (group_enable),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 64; i++) begin
        if (rst) begin
          arrived_bits[i] <= 1'b0;
          dup_bits[i] <= 1'b0;
        end else begin
          if (update_select[64*g+i] && (update_set || update_take)) begin
            arrived_bits[i] <= 1'b1;
          end else if (read_select[64*g+i] && read_clear) begin
            arrived_bits[i] <= 1'b0;
          end
          if (update_select[64*g+i] && (update_set || update_take)) begin
            dup_bits[i] <= update_dup;
          end else if ((update_select[64*g+i] && update_clear_dup) || lost_slot[64*g+i] || clear_all_dup) begin
            dup_bits[i] <= 1'b0;
          end
        end
      end
    end
  end

  // SEARCH FOR THE FIRST ARRIVED ENTRY
  // Three steps: the pointer's group from the pointer up, the next group with an arrived entry,
  // then the pointer's group below the pointer. Entries behind the oldest unread entry are
  // found last, and a result that is not ahead of the pointer is dropped.
  logic [1:0]  search_step;
  logic [2:0]  search_group;
  logic [63:0] search_bits;
  logic [63:0] search_mask;
  logic [63:0] search_hits;
  logic        search_found;
  logic [5:0]  search_index;
  logic [2:0]  next_group;
  logic        next_found;
  logic        search_start;
  logic        search_nothing;
  logic [8:0]  result_slot;
  logic [8:0]  result_distance;
  logic        result_ahead;

  // The group summary is registered; an arrival it misses is caught by the nearest-arrival register
  logic [7:0] group_any_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_any_q <= 8'd0;
    end else begin
      group_any_q <= group_any;
    end
  end

  // The next group is found as a one-hot flag: a group with an arrived entry and none between the
  // search group and it, circularly. It is formed a cycle ahead from the summary that group_any_q
  // will hold and registered; the search group cannot change between, because it changes only
  // when a search starts, and the next group is used only in its second step.
  logic [7:0] next_hot;
  logic [7:0] next_hot_early;
  logic [7:0] group_hot;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [7:0] between;
      logic [2:0] to_group;
      to_group = 3'(g) - search_group;
      for (int h = 0; h < 8; h++) begin
        logic [2:0] to_other;
        to_other = 3'(h) - search_group;
        between[h] = (to_other != 3'd0) & (to_other < to_group);
      end
      next_hot_early[g] = group_any[g] & (to_group != 3'd0) & ~|(group_any & between);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_hot <= 8'd0;
    end else begin
      next_hot <= next_hot_early;
    end
  end

  always_comb begin
    next_found = |next_hot;
    next_group = 3'd0;
    for (int g = 0; g < 8; g++) begin
      next_group = next_group | ({3{next_hot[g]}} & 3'(g));
    end
  end

  // Each step takes two cycles: the masked group is captured, then its first bit is found
  logic        search_phase;
  logic [63:0] offset_mask;
  logic [63:0] hits;
  logic [2:0]  hits_group;
  logic        hits_usable;
  logic [9:0]  capture_limit;

  always_comb begin
    logic [63:0] group_arrived;
    logic [63:0] group_read;
    if (search_step == 2'd2) begin
      group_hot = next_found ? next_hot : 8'd1;
    end else begin
      group_hot = 8'd1 << search_group;
    end
    group_arrived = '0;
    group_read = '0;
    for (int g = 0; g < 8; g++) begin
      group_arrived = group_arrived | ({64{group_hot[g]}} & arrived[64*g +: 64]);
      group_read = group_read | ({64{group_hot[g]}} & read_select[64*g +: 64]);
    end
    search_bits = group_arrived & ~(group_read & {64{read_clear}});
    search_mask = (search_step == 2'd1) ? offset_mask : (search_step == 2'd3) ? ~offset_mask : '1;
    search_hits = search_bits & search_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_mask <= '0;
      hits <= '0;
      hits_group <= 3'd0;
      hits_usable <= 1'b0;
      capture_limit <= 10'd0;
    end else begin
      if (search_start) begin
        for (int i = 0; i < 64; i++) begin
          offset_mask[i] <= (6'(i) >= ptr_seq[5:0]);
        end
      end
      if (search_step != 2'd0 && !search_phase) begin
        hits <= search_hits;
        hits_group <= (search_step == 2'd2) ? next_group : search_group;
        hits_usable <= (search_step != 2'd2) | next_found;
        capture_limit <= 10'd512 - queued;
      end
    end
  end

  // First set bit of hits, by bytes: the first byte with a hit, then the first bit within it
  always_comb begin
    logic [7:0]      byte_any;
    logic [7:0]      byte_first;
    logic [7:0][2:0] byte_index;
    for (int b = 0; b < 8; b++) begin
      byte_any[b] = |hits[8*b +: 8];
      byte_index[b] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        logic first;
        first = hits[8*b + i] & ~|(hits[8*b +: 8] & 8'((1 << i) - 1));
        byte_index[b] = byte_index[b] | ({3{first}} & 3'(i));
      end
    end
    for (int b = 0; b < 8; b++) begin
      byte_first[b] = byte_any[b] & ~|(byte_any & 8'((1 << b) - 1));
    end
    search_index = 6'd0;
    for (int b = 0; b < 8; b++) begin
      search_index = search_index | ({6{byte_first[b]}} & {3'(b), byte_index[b]});
    end
    search_found = (|hits) & hits_usable;
    result_slot = {hits_group, search_index};
  end

  // TIMER REFERENCE
  logic        f_valid;
  logic        f_far;
  logic [15:0] f_seq;
  logic [15:0] f_age;
  logic        f_time_ok;
  logic        near_valid;
  logic [15:0] near_seq;
  logic [15:0] near_age;
  logic        timer_wait;
  logic        timer_busy;
  logic        timer_outstanding;
  logic        arrival_before_f;
  logic        arrival_before_near;
  logic        near_before_result;
  logic [15:0] result_seq;

  // (later - earlier) mod 65536 in [1, 512], from a 9-bit compare and two 7-bit equalities, so that
  // no 16-bit subtraction follows the stage B sequence number
  function automatic logic within_512(input logic [15:0] later, input logic [15:0] earlier);
    logic [6:0] earlier_next;
    logic       low_later;
    earlier_next = earlier[15:9] + 7'd1;
    low_later = ~bnd_pkg::seq_ge({7'd0, earlier[8:0]}, {7'd0, later[8:0]});
    return low_later ? (later[15:9] == earlier[15:9]) : (later[15:9] == earlier_next);
  endfunction

  assign arrival_before_f = within_512(f_seq, update_seq);
  assign arrival_before_near = within_512(near_seq, update_seq);
  // The search result is registered before it is used
  logic        result_valid;
  logic        result_found;
  logic [8:0]  result_slot_q;
  logic [9:0]  result_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_found <= 1'b0;
      result_slot_q <= 9'd0;
      result_limit <= 10'd0;
    end else begin
      result_valid <= (search_step != 2'd0) & search_phase & (search_found | (search_step == 2'd3)) & ~moved & ~update_sweep;
      result_found <= search_found;
      result_slot_q <= result_slot;
      result_limit <= capture_limit;
    end
  end

  // A hit counts only if it lies ahead of the pointer, judged with the unread count of the search
  // cycle: a queue entry read since then still has its arrived bit for a cycle
  assign result_distance = result_slot_q - ptr_seq[8:0];
  assign result_ahead = result_found & ({1'b0, result_distance} < result_limit);
  // The hit lies less than 512 ahead of the pointer, so its sequence number is the slot under
  // the pointer's upper bits, or under those bits plus one when the slot wrapped below the pointer.
  // Both candidates are compared with the arrivals at once, which keeps a 16-bit adder off the path.
  logic        result_wrap;
  logic [15:0] result_seq_same;
  logic [15:0] result_seq_next;

  assign result_wrap = (result_slot_q < ptr_seq[8:0]);
  assign result_seq_same = {ptr_seq[15:9], result_slot_q};
  assign result_seq_next = {ptr_seq[15:9] + 7'd1, result_slot_q};
  assign result_seq = result_wrap ? result_seq_next : result_seq_same;
  // An arrival in the cycle of the result counts as one made during the search
  logic        near_any;
  logic [15:0] near_any_seq;
  logic [15:0] near_any_age;

  always_comb begin
    near_any = near_valid;
    near_any_seq = near_seq;
    near_any_age = near_age;
    if (update_set && (!near_valid || arrival_before_near)) begin
      near_any = 1'b1;
      near_any_seq = update_seq;
      near_any_age = 16'd1;
    end
  end

  // Both candidates are compared with the result at once and the answer is selected after
  logic        update_before_result;
  logic        near_seq_before_result;

  assign near_seq_before_result = result_wrap ? within_512(result_seq_next, near_seq)
                                              : within_512(result_seq_same, near_seq);
  assign update_before_result = result_wrap ? within_512(result_seq_next, update_seq)
                                            : within_512(result_seq_same, update_seq);
  assign near_before_result = (update_set && (!near_valid || arrival_before_near)) ? update_before_result
                                                                                 : near_seq_before_result;

  assign search_start = (mode != UNSYNC) & (search_step == 2'd0) & ~result_valid & ~f_valid & ~search_nothing & ~timer_busy
                        & (skip_state == SKIP_IDLE) & ~ahead[0] & ~empty & ~moved;

  // EXPIRY
  logic        aged;
  logic        near_expire;
  logic        far_expire;
  logic        sweep_done;

  // Age is judged one cycle ahead for every age that the reference can take, and registered with it,
  // so a new TIMEOUT acts from the edge after the one that loads it, as every other field does. The
  // next age (now + 1 - t) reaches max(TIMEOUT, 1) when now - t reaches one less, unless now - t is 0xFFFF.
  logic        aged_hold;
  logic        aged_update;
  logic        aged_near;
  logic        aged_timer;
  logic        aged_near_any;
  logic [15:0] limit_less;

  function automatic logic aged_after(input logic [15:0] elapsed, input logic [15:0] bound);
    return bnd_pkg::seq_ge(elapsed, bound) & (elapsed != 16'hFFFF);
  endfunction

  assign limit_less = timeout_less;

  // Each window counts its own copy of the arrival stage's time, which starts with the same reset, so
  // the age compares do not wait for the shared counter's wires
  logic [15:0] time_now;
  // and the time of the next cycle, so that a descriptor's time enters the age with one subtraction
  logic [15:0] time_next;

  always_ff @(posedge time_clk) begin
    if (rst) begin
      time_now <= 16'd0;
      time_next <= 16'd1;
    end else begin
      time_now <= time_now + 16'd1;
      time_next <= time_next + 16'd1;
    end
  end
  // The reference's age, now - t, is kept in a register rather than its time t, so that the age compares
  // need no subtraction: it counts up with the clock, and a new reference loads the age that its time has
  // in the next cycle. An update's time is one cycle before now, so it enters at an age of 2; a time read
  // from a descriptor enters at now + 1 - t. The window's clock runs while f_valid or near_valid is set,
  // which is while the ages are read.
  assign aged_hold = aged_after(f_age, limit_less);
  // An update carries the time of its stage A, exactly one cycle before now
  assign aged_update = aged_after(16'd1, limit_less);
  assign aged_near = aged_after(near_age, limit_less);
  assign aged_timer = aged_after(bnd_pkg::seq_diff(time_now, timer_time), limit_less);
  assign aged_near_any = (update_set && (!near_valid || arrival_before_near)) ? aged_update : aged_near;
  assign near_expire = (skip_state == SKIP_IDLE) & f_valid & ~f_far & ~ahead[0]
                       & (((mode == SYNC) & f_time_ok & aged) | (mode == SWEEP));
  assign far_expire = (mode != SWEEP) & f_valid & f_far & aged & empty & ~update_busy;
  assign sweep_done = (mode == SWEEP) & empty & (skip_state == SKIP_IDLE) & ~update_busy;
  assign clear_all_dup = far_expire | sweep_done;

  // CONTROL STATE
  logic [1:0]  new_epoch;
  logic [15:0] rd_seq_next;

  always_comb begin
    case ({read_issue, lost_at})
      5'b10000: rd_seq_next = rd_plus[0];
      5'b00001: rd_seq_next = rd_plus[0];
      5'b00011: rd_seq_next = rd_plus[1];
      5'b00111: rd_seq_next = rd_plus[2];
      5'b01111: rd_seq_next = rd_plus[3];
      default: rd_seq_next = rd_seq;
    endcase
  end

  // A taken pointer sits on the only arrived entry of the window
  always_ff @(posedge clk) begin
    if (rst) begin
      window_q <= 8'd0;
      passed_q <= 3'd0;
    end else if (update_take) begin
      window_q <= 8'd1;
      passed_q <= 3'd0;
    end else begin
      window_q <= window_next;
      passed_q <= 3'(pass[0]) + 3'(pass[1]) + 3'(pass[2]) + 3'(pass[3]);
    end
  end

  // The pointer's block moves on by one when the passes cross an 8-entry boundary
  logic block_cross;

  always_comb begin
    case (pass)
      4'b0001: block_cross = (ptr_seq[2:0] >= 3'd7);
      4'b0011: block_cross = (ptr_seq[2:0] >= 3'd6);
      4'b0111: block_cross = (ptr_seq[2:0] >= 3'd5);
      4'b1111: block_cross = (ptr_seq[2:0] >= 3'd4);
      default: block_cross = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_block <= '0;
    end else if (update_take) begin
      ptr_block <= 64'd1 << update_seq[8:3];
    end else if (block_cross) begin
      ptr_block <= {ptr_block[62:0], ptr_block[63]};
    end
  end

  // The entry within the block, one-hot, rotated by the number passed
  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_bits <= '0;
    end else if (update_take) begin
      ptr_bits <= 8'd1 << update_seq[2:0];
    end else begin
      case (pass)
        4'b0001: ptr_bits <= {ptr_bits[6:0], ptr_bits[7]};
        4'b0011: ptr_bits <= {ptr_bits[5:0], ptr_bits[7:6]};
        4'b0111: ptr_bits <= {ptr_bits[4:0], ptr_bits[7:5]};
        4'b1111: ptr_bits <= {ptr_bits[3:0], ptr_bits[7:4]};
        default: ptr_bits <= ptr_bits;
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      ptr[i] = ptr_block[i / 8] & ptr_bits[i % 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || update_take) begin
      room_q <= 4'b1111;
      queue_empty_q <= 1'b1;
      queued <= 10'd0;
    end else begin
      logic [2:0] k;
      logic       r;
      k = 3'(joined[0]) + 3'(joined[1]) + 3'(joined[2]) + 3'(joined[3]);
      r = read_issue;
      room_q <= room_after[k][r];
      queue_empty_q <= empty_after[k][r];
      queued <= queued_after[k][r];
    end
  end

  // SKIP DISTANCE
  // An entry that arrived in the expiry cycle is passed while the skip is pending, so the count
  // is taken from the pointer after that cycle's passes. The target is f_seq of the expiry cycle, so
  // its distance from the pointer is registered in every cycle, and the pending cycle takes off the
  // entries passed in the expiry cycle (passed_q) and its own: d - m is 0 or above 512 when d is m,
  // below m or above 512 + m.
  logic [15:0] target_distance;
  logic [9:0]  pending_count [5];
  logic [4:0]  pending_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_distance <= 16'd0;
    end else begin
      target_distance <= bnd_pkg::seq_diff(f_seq, ptr_seq);
    end
  end

  always_comb begin
    logic [9:0] count_after [9];
    logic [8:0] end_after;
    for (int m = 0; m < 9; m++) begin
      count_after[m] = target_distance[9:0] - 10'(m);
      end_after[m] = (target_distance == 16'(m)) | (target_distance < 16'(m))
                     | (target_distance > 16'(512 + m));
    end
    for (int k = 0; k < 5; k++) begin
      pending_count[k] = count_after[k];
      pending_end[k] = end_after[k];
      for (int j = 1; j < 5; j++) begin
        if (passed_q == 3'(j)) begin
          pending_count[k] = count_after[j + k];
          pending_end[k] = end_after[j + k];
        end
      end
    end
  end

  assign skip_busy = (skip_state != SKIP_IDLE);
  assign timer_busy = timer_request | timer_outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= UNSYNC;
      epoch <= 2'd0;
      epoch_known <= 1'b0;
      new_epoch <= 2'd0;
      ptr_seq <= 16'd0;
      rd_seq <= 16'd0;
      read_clear <= 1'b0;
      skip_state <= SKIP_IDLE;
      skip_target <= 16'd0;
      skip_remaining <= 10'd0;
      f_valid <= 1'b0;
      f_far <= 1'b0;
      f_seq <= 16'd0;
      f_age <= 16'd0;
      aged <= 1'b0;
      f_time_ok <= 1'b0;
      near_valid <= 1'b0;
      near_seq <= 16'd0;
      near_age <= 16'd0;
      search_step <= 2'd0;
      search_group <= 3'd0;
      search_phase <= 1'b0;
      search_nothing <= 1'b0;
      timer_request <= 1'b0;
      timer_slot <= 9'd0;
      timer_outstanding <= 1'b0;
      timer_wait <= 1'b0;
    end else begin
      read_clear <= read_issue;

      // pointer and oldest unread entry
      if (update_take) begin
        ptr_seq <= update_seq;
        rd_seq <= update_seq;
      end else begin
        ptr_seq <= ptr_seq_next;
        rd_seq <= rd_seq_next;
      end

      // mode and epoch
      if (update_take) begin
        mode <= SYNC;
        epoch <= update_epoch;
        epoch_known <= 1'b1;
      end else if (update_sweep) begin
        mode <= SWEEP;
        new_epoch <= update_epoch;
      end else if (far_expire) begin
        mode <= UNSYNC;
        epoch_known <= 1'b0;
      end else if (sweep_done) begin
        mode <= UNSYNC;
        epoch <= new_epoch;
        epoch_known <= 1'b1;
      end

      // skip
      case (skip_state)
        SKIP_IDLE: begin
          if (near_expire) begin
            skip_state <= SKIP_PENDING;
            skip_target <= f_seq;
          end
        end
        SKIP_PENDING: begin
          logic       ends;
          logic [9:0] count;
          case (pass)
            4'b0001: {ends, count} = {pending_end[1], pending_count[1]};
            4'b0011: {ends, count} = {pending_end[2], pending_count[2]};
            4'b0111: {ends, count} = {pending_end[3], pending_count[3]};
            4'b1111: {ends, count} = {pending_end[4], pending_count[4]};
            default: {ends, count} = {pending_end[0], pending_count[0]};
          endcase
          skip_state <= ends ? SKIP_IDLE : SKIP_ACTIVE;
          skip_remaining <= count;
        end
        default: begin
          if ((pass[0] && skip_remaining == 10'd1) || (pass[1] && skip_remaining == 10'd2)
              || (pass[2] && skip_remaining == 10'd3) || (pass[3] && skip_remaining <= 10'd4)) begin
            skip_state <= SKIP_IDLE;
            skip_remaining <= 10'd0;
          end else begin
            case (pass)
              4'b0001: skip_remaining <= remaining_less[1];
              4'b0011: skip_remaining <= remaining_less[2];
              4'b0111: skip_remaining <= remaining_less[3];
              4'b1111: skip_remaining <= remaining_less[4];
              default: skip_remaining <= skip_remaining;
            endcase
          end
        end
      endcase
      if (update_take) begin
        skip_state <= SKIP_IDLE;
      end

      // search
      if (moved || update_sweep) begin
        search_step <= 2'd0;
        search_nothing <= 1'b0;
      end else if (search_start) begin
        search_step <= 2'd1;
        search_phase <= 1'b0;
        search_group <= ptr_seq[8:6];
        near_valid <= 1'b0;
      end else if (search_step != 2'd0 && !search_phase) begin
        search_phase <= 1'b1;
      end else if (search_step != 2'd0) begin
        search_phase <= 1'b0;
        if (search_found || search_step == 2'd3) begin
          search_step <= 2'd0;
        end else begin
          search_step <= search_step + 2'd1;
        end
      end
      if (update_set && !moved && !f_valid) begin
        search_nothing <= 1'b0;
      end

      // timer reference
      // A kept arrival replaces a fallen-behind reference. The expiry then cannot take a late copy of a
      // packet kept while that timer ran as the new pointer.
      aged <= aged_hold;
      f_age <= f_age + 16'd1;
      near_age <= near_age + 16'd1;
      if (moved || update_sweep) begin
        f_valid <= 1'b0;
        timer_wait <= 1'b0;
      end else if (result_valid) begin
        if (near_any && (!result_ahead || near_before_result)) begin
          f_valid <= 1'b1;
          f_far <= 1'b0;
          f_seq <= near_any_seq;
          f_age <= near_any_age + 16'd1;
          aged <= aged_near_any;
          f_time_ok <= 1'b1;
        end else if (result_ahead) begin
          f_valid <= 1'b1;
          f_far <= 1'b0;
          f_seq <= result_seq;
          f_time_ok <= 1'b0;
          timer_wait <= 1'b1;
          timer_request <= 1'b1;
          timer_slot <= result_slot_q;
        end else begin
          search_nothing <= 1'b1;
        end
      end else if (update_set && search_step != 2'd0) begin
        if (!near_valid || arrival_before_near) begin
          near_valid <= 1'b1;
          near_seq <= update_seq;
          near_age <= 16'd2;
        end
      end else if (update_set && (!f_valid || f_far || arrival_before_f)) begin
        f_valid <= 1'b1;
        f_far <= 1'b0;
        f_seq <= update_seq;
        f_age <= 16'd2;
        aged <= aged_update;
        f_time_ok <= 1'b1;
        timer_wait <= 1'b0;
      end else if (update_far && empty && !f_valid) begin
        f_valid <= 1'b1;
        f_far <= 1'b1;
        f_age <= 16'd2;
        aged <= aged_update;
        f_time_ok <= 1'b1;
      end else if (timer_response && timer_wait) begin
        f_age <= time_next - timer_time;
        aged <= aged_timer;
        f_time_ok <= 1'b1;
        timer_wait <= 1'b0;
      end
      if (update_take || far_expire || sweep_done) begin
        f_valid <= 1'b0;
      end
      if (near_expire) begin
        f_valid <= 1'b0;
      end

      // timer read in flight
      if (timer_grant) begin
        timer_request <= 1'b0;
        timer_outstanding <= 1'b1;
      end else if (timer_response) begin
        timer_outstanding <= 1'b0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(mode != UNSYNC && $countones(ptr) != 1))
        else $error("reorder_window: pointer is not one-hot");
      assert (10'(ptr_seq - rd_seq) <= 10'd511)
        else $error("reorder_window: more than 511 entries unread");
      assert (queued == 10'(ptr_seq - rd_seq))
        else $error("reorder_window: registered unread count is wrong");
      assert (queue_empty_q == (queued == 10'd0))
        else $error("reorder_window: registered queue empty flag is wrong");
      for (int j = 0; j < 4; j++) begin
        assert (room_q[j] == (queued <= 10'(510 - j)))
          else $error("reorder_window: registered room flag is wrong");
      end
      for (int j = 0; j < 4; j++) begin
        assert (!(pass[j] && read_clear && 9'(ptr_seq[8:0] + 9'(j)) == cleared_slot))
          else $error("reorder_window: pointer passed the slot whose read clears now");
      end
      assert ($countones(lost_slot) == $countones(lost_at))
        else $error("reorder_window: lost slot flags are wrong");
      for (int j = 0; j < 4; j++) begin
        assert (!lost_at[j] || lost_slot[9'(ptr_seq[8:0] + 9'(j))])
          else $error("reorder_window: lost entry %0d has no slot flag", j);
      end
      assert (!(read_issue && lost_at[0]))
        else $error("reorder_window: read issued in a cycle that passes lost entries");
      assert (!(read_issue && queue_empty && !pass[0]))
        else $error("reorder_window: read issued with an empty queue");
      assert (ptr == '0 || ptr == (512'd1 << ptr_seq[8:0]))
        else $error("reorder_window: pointer and its sequence number disagree");
      if (skip_state == SKIP_PENDING) begin
        for (int k = 0; k < 5; k++) begin
          assert (pending_count[k] == 10'(skip_target - ptr_seq - 16'(k))
                  && pending_end[k] == ((16'(skip_target - ptr_seq - 16'(k)) == 16'd0)
                                        || (16'(skip_target - ptr_seq - 16'(k)) > 16'd512)))
            else $error("reorder_window: registered skip count %0d is wrong", k);
        end
      end
      assert (time_now == now)
        else $error("reorder_window: time copy differs from the arrival stage's time");
      assert (time_next == 16'(time_now + 16'd1))
        else $error("reorder_window: next time copy is wrong");
      assert (!(update_set || update_far) || update_time == 16'(time_now - 16'd1))
        else $error("reorder_window: an update's time is not one cycle before now");
      assert (empty == ~|arrived)
        else $error("reorder_window: registered empty flag is wrong");
      assert (!(update_take && !empty))
        else $error("reorder_window: pointer taken with arrived entries in the window");
      assert (!read_clear || (read_select[cleared_slot] && cleared_slot == 9'(rd_seq[8:0] - 9'd1)))
        else $error("reorder_window: cleared slot is not the slot read");
      for (int j = 0; j < 4; j++) begin
        assert (ahead[j] == |(ptr & ((arrived >> j) | (arrived << (512 - j)))))
          else $error("reorder_window: early window bit %0d is wrong", j);
      end
      for (int b = 0; b < 64; b++) begin
        assert (ptr_block[b] == |ptr[8*b +: 8])
          else $error("reorder_window: pointer block flag %0d is wrong", b);
      end
      if (hits != '0) begin
        assert (hits[search_index] && (hits & ((64'd1 << search_index) - 64'd1)) == '0)
          else $error("reorder_window: first hit index is wrong");
      end
      for (int i = 1; i < 8; i++) begin
        if (search_step == 2'd2 && group_any_q[3'(search_group + 3'(i))]) begin
          assert (next_found && next_group == 3'(search_group + 3'(i)))
            else $error("reorder_window: next group is wrong");
          break;
        end
      end
      assert (search_step != 2'd2 || next_found || (group_any_q & ~(8'd1 << search_group)) == '0)
        else $error("reorder_window: next group missed");
    end
  end

  // CLOCK GATE TERMS
  // aged follows the time only while f_valid is set. Every branch that sets f_valid loads it or
  // clears f_time_ok, so a stale value behind a shut gate is never used.
  assign busy = ~empty | f_valid | near_valid | result_valid | (search_step != 2'd0) | search_phase
                | (skip_state != SKIP_IDLE) | (mode == SWEEP) | timer_request | timer_outstanding
                | ~queue_empty_q | read_clear;

endmodule
