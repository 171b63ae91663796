// Reorder window of one context: arrived and duplicate bits, one-hot release pointer, loss timer.
module reorder_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // CONFIGURATION AND TIME
  input  logic [15:0]  now,
  input  logic [15:0]  timeout,

  // LOOKUP FOR STAGE A
  input  logic [1:0][5:0] lookup_block,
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
  output logic [1:0]   lookahead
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

  assign empty = ~|group_any;

  // LOOKUP
  // Each link reads its own block of eight slots before the arbitration, and stage B picks the
  // slot, which keeps the arbitration and most of the 512-way selection out of one cycle. The
  // read issued last cycle clears its arrived bit only now, so the lookup masks that slot.
  logic [8:0] cleared_slot;
  logic [7:0] cleared_bit;

  assign cleared_slot = rd_seq[8:0] - 9'd1;
  assign cleared_bit = 8'd1 << cleared_slot[2:0];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0] mask;
      mask = {8{read_clear & (lookup_block[l] == cleared_slot[8:3])}} & cleared_bit;
      lookup_arrived[l] = arrived[8*lookup_block[l] +: 8] & ~mask;
      lookup_dup[l] = dup[8*lookup_block[l] +: 8];
    end
  end

  // POINTER LOOP
  // Passing is one cycle: four AND-OR selections, a chain of four passes and a one-hot shift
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
  logic        lost_pass;
  logic [9:0]  queued;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [511:0] rotated;
      rotated = (arrived >> j) | (arrived << (512 - j));
      ahead[j] = |(ptr & rotated);
    end
  end

  // An entry may pass only while it is less than 512 ahead of the oldest unread entry.
  // The room and empty flags are registered: every count that the pass and the read can leave
  // is compared in advance, and the loop selects the result.
  logic [3:0]  room_q;
  logic        queue_empty_q;
  logic [3:0]  room_after [5][2];
  logic        empty_after [5][2];

  assign queued = 10'(ptr_seq - rd_seq);
  assign queue_empty = queue_empty_q;
  assign room = room_q;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      for (int r = 0; r < 2; r++) begin
        logic [9:0] after;
        after = 10'(queued + 10'(k) - 10'(r));
        empty_after[k][r] = (after == 10'd0);
        for (int j = 0; j < 4; j++) begin
          room_after[k][r][j] = (after <= 10'(511 - j));
        end
      end
    end
  end

  assign lost_ok = (skip_state == SKIP_ACTIVE) & (skip_remaining != 10'd0) & queue_empty;
  assign lost_pass = lost_ok & ~ahead[0];
  assign pass[0] = (ahead[0] & room[0]) | lost_pass;
  assign pass[1] = pass[0] & ahead[1] & room[1];
  assign pass[2] = pass[1] & ahead[2] & room[2];
  assign pass[3] = pass[2] & ahead[3] & room[3];
  assign lost = lost_pass;

  // Arrived entries just past a missing pointer entry, for the release to fetch early
  assign lookahead = {ahead[2] & room[2], ahead[1] & room[1]} & {2{~ahead[0] & (mode != UNSYNC)}};

  logic [511:0] ptr_next;
  logic [15:0]  ptr_seq_next;
  logic         moved;
  logic [15:0]  ptr_plus [4];
  logic [15:0]  rd_plus;

  // Sums are formed from the registers alone; the loop only selects among them
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ptr_plus[j] = ptr_seq + 16'(j + 1);
    end
    rd_plus = rd_seq + 16'd1;
  end

  always_comb begin
    logic [511:0] shift1;
    logic [511:0] shift2;
    logic [511:0] shift3;
    logic [511:0] shift4;
    shift1 = {ptr[510:0], ptr[511]};
    shift2 = {ptr[509:0], ptr[511:510]};
    shift3 = {ptr[508:0], ptr[511:509]};
    shift4 = {ptr[507:0], ptr[511:508]};
    ptr_next = (ptr & {512{~pass[0]}})
             | (shift1 & {512{pass[0] & ~pass[1]}})
             | (shift2 & {512{pass[1] & ~pass[2]}})
             | (shift3 & {512{pass[2] & ~pass[3]}})
             | (shift4 & {512{pass[3]}});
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

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      ptr_group[g] = |ptr[64*g +: 64];
    end
  end

  assign bit_write = update_set | update_take | update_clear_dup;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic group_clk;
    logic pointer_clk;
    logic group_enable;
    logic pointer_enable;
    logic [63:0] arrived_bits;
    logic [63:0] dup_bits;
    logic [63:0] ptr_bits;

    assign arrived[64*g +: 64] = arrived_bits;
    assign dup[64*g +: 64] = dup_bits;
    assign ptr[64*g +: 64] = ptr_bits;

    assign group_enable = (update_group[g] & bit_write) | (read_group[g] & read_clear)
                          | (ptr_group[g] & lost_pass) | clear_all_dup;
    assign pointer_enable = ptr_group[g] | ptr_group[(g + 7) % 8] | update_take;

    bnd_icg u_bits_icg (
      .clk     (clk),
      .en      (group_enable),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    bnd_icg u_pointer_icg (
      .clk     (clk),
      .en      (pointer_enable),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (pointer_clk)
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
          end else if ((update_select[64*g+i] && update_clear_dup) || (ptr_bits[i] && lost_pass) || clear_all_dup) begin
            dup_bits[i] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge pointer_clk) begin
      for (int i = 0; i < 64; i++) begin
        if (rst) begin
          ptr_bits[i] <= 1'b0;
        end else if (update_take) begin
          ptr_bits[i] <= update_select[64*g+i];
        end else begin
          ptr_bits[i] <= ptr_next[64*g+i];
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

  always_comb begin
    logic [2:0] g;
    next_found = 1'b0;
    next_group = 3'd0;
    for (int i = 1; i < 8; i++) begin
      g = 3'(search_group + 3'(i));
      if (!next_found && group_any_q[g]) begin
        next_group = g;
        next_found = 1'b1;
      end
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
    logic [2:0] group;
    group = (search_step == 2'd2) ? next_group : search_group;
    search_bits = arrived[64 * group +: 64] & ~(read_select[64 * group +: 64] & {64{read_clear}});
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

  always_comb begin
    search_found = (|hits) & hits_usable;
    search_index = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (hits[i]) begin
        search_index = 6'(i);
      end
    end
    result_slot = {hits_group, search_index};
  end

  // TIMER REFERENCE
  logic        f_valid;
  logic        f_far;
  logic [15:0] f_seq;
  logic [15:0] f_time;
  logic        f_time_ok;
  logic        near_valid;
  logic [15:0] near_seq;
  logic [15:0] near_time;
  logic        timer_wait;
  logic        timer_busy;
  logic        timer_outstanding;
  logic        arrival_before_f;
  logic        arrival_before_near;
  logic        near_before_result;
  logic [15:0] result_seq;

  logic [15:0] f_gap;
  logic [15:0] near_gap;

  assign f_gap = f_seq - update_seq;
  assign near_gap = near_seq - update_seq;
  assign arrival_before_f = (f_gap != 16'd0) & (f_gap <= 16'd512);
  assign arrival_before_near = (near_gap != 16'd0) & (near_gap <= 16'd512);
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
  logic [15:0] near_any_time;

  always_comb begin
    near_any = near_valid;
    near_any_seq = near_seq;
    near_any_time = near_time;
    if (update_set && (!near_valid || arrival_before_near)) begin
      near_any = 1'b1;
      near_any_seq = update_seq;
      near_any_time = update_time;
    end
  end

  // Both candidates are compared with the result at once and the answer is selected after
  logic        update_before_result;
  logic        near_seq_before_result;

  function automatic logic within_512(input logic [15:0] gap);
    return (gap != 16'd0) & (gap <= 16'd512);
  endfunction

  assign near_seq_before_result = result_wrap ? within_512(result_seq_next - near_seq)
                                              : within_512(result_seq_same - near_seq);
  assign update_before_result = result_wrap ? within_512(result_seq_next - update_seq)
                                            : within_512(result_seq_same - update_seq);
  assign near_before_result = (update_set && (!near_valid || arrival_before_near)) ? update_before_result
                                                                                 : near_seq_before_result;

  assign search_start = (mode != UNSYNC) & (search_step == 2'd0) & ~result_valid & ~f_valid & ~search_nothing & ~timer_busy
                        & (skip_state == SKIP_IDLE) & ~ahead[0] & ~empty & ~moved;

  // EXPIRY
  logic        aged;
  logic        near_expire;
  logic        far_expire;
  logic        sweep_done;

  // Age is judged one cycle ahead for every time that f_time can take, and registered with it,
  // so a new TIMEOUT takes effect one cycle late. The next age (now + 1 - t) reaches
  // max(TIMEOUT, 1) when now - t reaches one less, unless now - t is 0xFFFF.
  logic        aged_hold;
  logic        aged_update;
  logic        aged_near;
  logic        aged_timer;
  logic        aged_near_any;
  logic [15:0] limit_less;

  function automatic logic aged_after(input logic [15:0] elapsed, input logic [15:0] bound);
    return (elapsed >= bound) & (elapsed != 16'hFFFF);
  endfunction

  assign limit_less = (timeout == 16'd0) ? 16'd0 : timeout - 16'd1;
  assign aged_hold = aged_after(now - f_time, limit_less);
  // An update carries the time of its stage A, exactly one cycle before now
  assign aged_update = aged_after(16'd1, limit_less);
  assign aged_near = aged_after(now - near_time, limit_less);
  assign aged_timer = aged_after(now - timer_time, limit_less);
  assign aged_near_any = (update_set && (!near_valid || arrival_before_near)) ? aged_update : aged_near;
  assign near_expire = (skip_state == SKIP_IDLE) & f_valid & ~f_far & ~ahead[0]
                       & (((mode == SYNC) & f_time_ok & aged) | (mode == SWEEP));
  assign far_expire = (mode != SWEEP) & f_valid & f_far & aged & empty & ~update_busy;
  assign sweep_done = (mode == SWEEP) & empty & (skip_state == SKIP_IDLE) & ~update_busy;
  assign clear_all_dup = far_expire | sweep_done;

  // CONTROL STATE
  logic [1:0]  new_epoch;
  logic [15:0] rd_seq_next;

  assign rd_seq_next = (read_issue | lost_pass) ? rd_plus : rd_seq;

  always_ff @(posedge clk) begin
    if (rst || update_take) begin
      room_q <= 4'b1111;
      queue_empty_q <= 1'b1;
    end else begin
      logic [2:0] k;
      logic       r;
      k = 3'(pass[0]) + 3'(pass[1]) + 3'(pass[2]) + 3'(pass[3]);
      r = read_issue | lost_pass;
      room_q <= room_after[k][r];
      queue_empty_q <= empty_after[k][r];
    end
  end

  // SKIP DISTANCE
  // An entry that arrived in the expiry cycle is passed while the skip is pending, so the count
  // is taken from the pointer after that cycle's passes. Every outcome is formed from registers.
  logic [9:0] pending_count [5];
  logic [4:0] pending_end;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [15:0] distance;
      distance = skip_target - ptr_seq - 16'(k);
      pending_count[k] = 10'(distance);
      pending_end[k] = (distance == 16'd0) | (distance > 16'd512);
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
      f_time <= 16'd0;
      aged <= 1'b0;
      f_time_ok <= 1'b0;
      near_valid <= 1'b0;
      near_seq <= 16'd0;
      near_time <= 16'd0;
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
      aged <= aged_hold;
      if (moved || update_sweep) begin
        f_valid <= 1'b0;
        timer_wait <= 1'b0;
      end else if (result_valid) begin
        if (near_any && (!result_ahead || near_before_result)) begin
          f_valid <= 1'b1;
          f_far <= 1'b0;
          f_seq <= near_any_seq;
          f_time <= near_any_time;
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
          near_time <= update_time;
        end
      end else if (update_set && (!f_valid || f_far || arrival_before_f)) begin
        f_valid <= 1'b1;
        f_far <= 1'b0;
        f_seq <= update_seq;
        f_time <= update_time;
        aged <= aged_update;
        f_time_ok <= 1'b1;
        timer_wait <= 1'b0;
      end else if (update_far && empty && !f_valid) begin
        f_valid <= 1'b1;
        f_far <= 1'b1;
        f_time <= update_time;
        aged <= aged_update;
        f_time_ok <= 1'b1;
      end else if (timer_response && timer_wait) begin
        f_time <= timer_time;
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
      assert (10'(ptr_seq - rd_seq) <= 10'd512)
        else $error("reorder_window: more than 512 entries unread");
      assert (queue_empty_q == (queued == 10'd0))
        else $error("reorder_window: registered queue empty flag is wrong");
      for (int j = 0; j < 4; j++) begin
        assert (room_q[j] == (queued <= 10'(511 - j)))
          else $error("reorder_window: registered room flag is wrong");
      end
      assert (!(read_issue && queue_empty && !pass[0]))
        else $error("reorder_window: read issued with an empty queue");
    end
  end

endmodule
