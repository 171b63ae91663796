// Release: per-context cell queues, packet store reads and the switch output with its skid buffer.
module release_unit #(
  parameter int CONTEXTS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,

  // WINDOW STATE
  input  logic [CONTEXTS-1:0][15:0]  ptr_seq,
  input  logic [CONTEXTS-1:0][15:0]  rd_seq,
  output logic [CONTEXTS-1:0]        read_issue,
  input  logic [CONTEXTS-1:0]        lost,
  input  logic [CONTEXTS-1:0][1:0]   lookahead,

  // KEPT ARRIVAL IN STAGE C
  input  logic                       fast_valid,
  input  logic [3:0]                 fast_ctx,
  input  logic [15:0]                fast_seq,
  input  logic [11:0]                fast_cell,

  // WRITE ISSUED THIS CYCLE
  input  logic [3:0][3:0]            offer_bank,     // banks of the offers stage A chooses the next write from
  input  logic [3:0]                 wr_offer,       // offer taken by this cycle's write, one-hot
  input  logic [3:0]                 wr_bank,        // bank of this cycle's write

  // DESCRIPTOR FETCH
  output logic [1:0]                 fetch_valid,
  output logic [1:0][4:0]            fetch_macro,
  output logic [1:0][7:0]            fetch_addr,
  input  logic [1:0]                 fetch_grant,
  input  logic [1:0]                 fetch_rsp_valid,
  input  logic [1:0][33:0]           fetch_rsp_data,
  input  logic [1:0][3:0]            fetch_rsp_bank_next,

  // PACKET STORE READ
  output logic                       rd_valid,
  output logic [11:0]                rd_cell,
  output logic [7:0]                 rd_tag,
  input  logic                       rd_data_valid,
  input  logic [255:0]               rd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 rd_data_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // CELL FREE AND BANK HINT
  output logic                       free_valid,
  output logic [11:0]                free_cell,
  output logic [15:0]                avoid_banks,

  // SWITCH OUT
  output logic                       sw_out_valid,
  input  logic                       sw_out_ready,
  output logic [3:0]                 sw_out_ctx,
  output logic [255:0]               sw_out_data,

  // EVENTS
  output logic [CONTEXTS-1:0]        delivered,

  // CLOCK GATE
  output logic                       busy
);

  localparam int QUEUE = 8;
  localparam int SKID = 6;
  localparam logic [2:0] READ_LIMIT = 3'd6;

  // QUEUE STATE
  logic [CONTEXTS-1:0][QUEUE-1:0][11:0] queue_cell;
  logic [CONTEXTS-1:0][QUEUE-1:0]       queue_ready;
  logic [CONTEXTS-1:0][2:0]             queue_head;
  logic [CONTEXTS-1:0][3:0]             fetched;

  // FETCH AND READ CHOICES
  logic       fetch_start;
  logic [3:0] fetch_ctx;
  logic [1:0] fetch_count;
  logic [9:0] chosen_base;
  logic       plan_free;
  logic       fast_hit;

  // PENDING ENTRIES
  // While the pointer waits at a missing entry with nothing unread, up to two arrived entries
  // after it are fetched early and the queue has a hole at its front. The hole is filled by the
  // fast path or passed as lost; if the entry arrives and misses the fast path, the queue of
  // that context is emptied and fetched again in order.
  logic [CONTEXTS-1:0][9:0] passed;
  logic [CONTEXTS-1:0]      some_q;
  logic [CONTEXTS-1:0]      two_q;
  logic [CONTEXTS-1:0]      look_q;
  logic [CONTEXTS-1:0]      look_two_q;
  logic [CONTEXTS-1:0]      room_q;
  logic [CONTEXTS-1:0][1:0] lookahead_q;
  logic [CONTEXTS-1:0]      fetch_wanted;
  logic [CONTEXTS-1:0]      hole;
  logic [CONTEXTS-1:0]      flush;
  logic [CONTEXTS-1:0]      generation;
  logic [CONTEXTS-1:0]      fast_issue;

  // fetch_mark is the next entry to fetch while anything is fetched or a hole is open; otherwise
  // the next entry is rd_seq. Comparing it with the pointer needs no subtraction.
  logic [CONTEXTS-1:0][9:0] fetch_mark;
  logic [CONTEXTS-1:0][9:0] fetch_from;
  logic [CONTEXTS-1:0][9:0] fetch_from_next;
  logic [CONTEXTS-1:0][9:0] fetch_from_after;
  logic [CONTEXTS-1:0][9:0] fetch_from_last;
  logic [CONTEXTS-1:0][9:0] mark_next;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fetch_from[c] = ((fetched[c] == 4'd0) && !hole[c]) ? rd_seq[c][9:0] : fetch_mark[c];
      fetch_from_next[c] = fetch_from[c] + 10'd1;
      fetch_from_after[c] = fetch_from[c] + 10'd2;
      fetch_from_last[c] = fetch_from[c] + 10'd3;
      // Both candidates are compared with the pointer before the choice
      begin
        logic [9:0] ptr_less;
        logic       from_read;
        ptr_less = ptr_seq[c][9:0] - 10'd1;
        from_read = (fetched[c] == 4'd0) && !hole[c];
        some_q[c] = ~hole[c] & (from_read ? (ptr_seq[c][9:0] != rd_seq[c][9:0])
                                          : (ptr_seq[c][9:0] != fetch_mark[c]));
        two_q[c] = some_q[c] & (from_read ? (ptr_less != rd_seq[c][9:0]) : (ptr_less != fetch_mark[c]));
      end
      look_q[c] = (lookahead_q[c][0] & (fetched[c] == 4'd0) & ~hole[c])
                  | (lookahead_q[c][1] & (fetched[c] == 4'd1) & hole[c]);
      look_two_q[c] = lookahead_q[c][1] & ~hole[c];
      // The next mark if this context is chosen: its own base plus its own count
      begin
        logic ahead_base;
        logic two;
        ahead_base = ~some_q[c] & ~hole[c];
        two = some_q[c] ? two_q[c] : look_two_q[c];
        case ({ahead_base, two})
          2'b00: mark_next[c] = fetch_from_next[c];
          2'b01: mark_next[c] = fetch_from_after[c];
          2'b10: mark_next[c] = fetch_from_after[c];
          default: mark_next[c] = fetch_from_last[c];
        endcase
      end
      room_q[c] = (fetched[c] <= 4'(QUEUE - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookahead_q <= '0;
    end else begin
      lookahead_q <= lookahead;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      passed[c] = 10'(bnd_pkg::seq_diff(ptr_seq[c], rd_seq[c]));
      flush[c] = hole[c] & (ptr_seq[c][9:0] != rd_seq[c][9:0]);
      fetch_wanted[c] = (some_q[c] | (look_q[c] & (ptr_seq[c][9:0] == rd_seq[c][9:0])))
                        & room_q[c] & ~flush[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_mark <= '0;
    end else if (fetch_start) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (fetch_ctx == 4'(c)) begin
          fetch_mark[c] <= mark_next[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hole <= '0;
      generation <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (flush[c]) begin
          hole[c] <= 1'b0;
          generation[c] <= ~generation[c];
        end else if (fast_issue[c] || lost[c]) begin
          hole[c] <= 1'b0;
        end else if (fetch_start && fetch_ctx == 4'(c) && !some_q[c] && !hole[c]) begin
          hole[c] <= 1'b1;
        end
      end
    end
  end

  // FETCH SELECTION
  logic [1:0]        request_valid;
  logic [1:0][3:0]   request_ctx;
  logic [1:0][2:0]   request_position;
  logic [1:0]        request_generation;
  logic              request_free;
  logic [3:0]        fetch_rotation;
  logic [8:0]        fetch_slot0;
  logic [8:0]        fetch_slot1;
  logic [4:0]        map_macro [2];
  logic [7:0]        map_addr [2];

  assign request_free = &(~request_valid | fetch_grant);

  always_comb begin
    logic found;
    found = 1'b0;
    fetch_ctx = 4'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!found && fetch_wanted[c] && c >= int'(fetch_rotation)) begin
        fetch_ctx = 4'(c);
        found = 1'b1;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!found && fetch_wanted[c]) begin
        fetch_ctx = 4'(c);
        found = 1'b1;
      end
    end
    // A fast hit in the chosen context cancels its fetch ahead for this cycle. The hit gates the
    // start instead of the choice, to keep the compare off the round robin.
    fetch_start = found & plan_free & ~(fast_hit & (fast_ctx == fetch_ctx));
  end

  logic       chosen_two;
  logic [9:0] chosen_second;
  logic       chosen_generation;
  logic [2:0] chosen_fetched;
  logic [2:0] chosen_head;

  always_comb begin
    chosen_two = 1'b0;
    chosen_generation = 1'b0;
    chosen_base = 10'd0;
    chosen_second = 10'd0;
    chosen_fetched = 3'd0;
    chosen_head = 3'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (fetch_ctx == 4'(c)) begin
        chosen_two = some_q[c] ? two_q[c] : look_two_q[c];
        chosen_generation = generation[c];
        chosen_base = (~some_q[c] & ~hole[c]) ? fetch_from_next[c] : fetch_from[c];
        chosen_second = (~some_q[c] & ~hole[c]) ? fetch_from_after[c] : fetch_from_next[c];
        chosen_fetched = fetched[c][2:0];
        chosen_head = queue_head[c];
      end
    end
    fetch_count = chosen_two ? 2'd2 : 2'd1;
  end

  // FETCH PLAN
  // The choice is registered as a plan, with both slots, and they are mapped in the next cycle
  logic       plan_valid;
  logic [3:0] plan_ctx;
  logic [8:0] plan_base;
  logic [8:0] plan_second;
  logic [2:0] plan_position;
  logic       plan_two;
  logic       plan_generation;
  logic       plan_take;

  assign plan_take = plan_valid & request_free;
  assign plan_free = ~plan_valid | plan_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      plan_ctx <= 4'd0;
      plan_base <= 9'd0;
      plan_second <= 9'd0;
      plan_position <= 3'd0;
      plan_two <= 1'b0;
      plan_generation <= 1'b0;
    end else begin
      if (plan_take) begin
        plan_valid <= 1'b0;
      end
      if (fetch_start) begin
        plan_valid <= 1'b1;
        plan_ctx <= fetch_ctx;
        plan_base <= chosen_base[8:0];
        plan_second <= chosen_second[8:0];
        plan_position <= 3'(chosen_head + 3'(chosen_fetched));
        plan_two <= (fetch_count == 2'd2);
        plan_generation <= chosen_generation;
      end
    end
  end

  always_comb begin
    fetch_slot0 = plan_base;
    fetch_slot1 = plan_second;
  end

  rx_desc_map #(.CONTEXTS(CONTEXTS)) u_map0 (
    .ctx   (plan_ctx),
    .slot  (fetch_slot0),
    .macro (map_macro[0]),
    .addr  (map_addr[0])
  );

  rx_desc_map #(.CONTEXTS(CONTEXTS)) u_map1 (
    .ctx   (plan_ctx),
    .slot  (fetch_slot1),
    .macro (map_macro[1]),
    .addr  (map_addr[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      request_ctx <= '0;
      request_position <= '0;
      request_generation <= '0;
      fetch_macro <= '0;
      fetch_addr <= '0;
      fetch_rotation <= 4'd0;
    end else begin
      request_valid <= request_valid & ~fetch_grant;
      if (plan_take) begin
        request_valid <= {plan_two, 1'b1};
        for (int p = 0; p < 2; p++) begin
          request_ctx[p] <= plan_ctx;
          request_position[p] <= 3'(plan_position + 3'(p));
          request_generation[p] <= plan_generation;
          fetch_macro[p] <= map_macro[p];
          fetch_addr[p] <= map_addr[p];
        end
      end
      if (fetch_start) begin
        fetch_rotation <= (fetch_ctx == 4'(CONTEXTS - 1)) ? 4'd0 : fetch_ctx + 4'd1;
      end
    end
  end

  assign fetch_valid = request_valid;

  // FETCH RETURN
  logic [1:0][3:0] return_ctx_1;
  logic [1:0][2:0] return_position_1;
  logic [1:0]      return_generation_1;
  logic [1:0]      return_generation_2;
  logic [1:0][3:0] return_ctx_2;
  logic [1:0][2:0] return_position_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_ctx_1 <= '0;
      return_position_1 <= '0;
      return_generation_1 <= '0;
      return_generation_2 <= '0;
      return_ctx_2 <= '0;
      return_position_2 <= '0;
    end else begin
      return_ctx_1 <= request_ctx;
      return_position_1 <= request_position;
      return_generation_1 <= request_generation;
      return_generation_2 <= return_generation_1;
      return_ctx_2 <= return_ctx_1;
      return_position_2 <= return_position_1;
    end
  end

  // READ SELECTION
  logic [2:0]          outstanding;
  logic                read_room;
  logic                fast_take;
  logic [CONTEXTS-1:0] backlog_ready;
  logic [3:0]          read_rotation;
  logic                backlog_take;
  logic [3:0]          backlog_ctx;
  logic [11:0]         head_cell [CONTEXTS];
  logic                read_take;
  logic [3:0]          read_ctx;
  logic [11:0]         read_cell;

  assign read_room = (outstanding <= READ_LIMIT);

  // HEAD ENTRIES AND WRITE BANK CLASH, ONE CYCLE AHEAD
  // Each queue's head entry of the next cycle (its cell and ready flag) is registered, so the read
  // choice starts from flops. The bank written in the next cycle is that of one of the four offers
  // that stage A chooses from now: the next head cell and the next fetch returns are compared with
  // all four here, and the registered answers are picked by the offer that the write took. A kept
  // arrival in stage C was written in the cycle before, so the fast path compares this cycle's write.
  logic [CONTEXTS-1:0][QUEUE-1:0][11:0] queue_cell_next;
  logic [CONTEXTS-1:0][11:0]            head_cell_q;
  logic [CONTEXTS-1:0]                  head_ready_q;
  logic [3:0][CONTEXTS-1:0]             clash_head_q;
  logic [3:0][1:0]                      clash_return_q;
  logic [3:0]                           clash_fast_q;
  logic [CONTEXTS-1:0]                  head_clash_now;
  logic [1:0]                           return_clash;
  logic                                 fast_clash;

  always_ff @(posedge clk) begin
    if (rst) begin
      clash_return_q <= '0;
      clash_fast_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 2; p++) begin
          clash_return_q[k][p] <= (fetch_rsp_bank_next[p] == offer_bank[k]);
        end
        clash_fast_q[k] <= (wr_bank == offer_bank[k]);
      end
    end
  end

  always_comb begin
    head_clash_now = '0;
    return_clash = '0;
    fast_clash = 1'b0;
    for (int k = 0; k < 4; k++) begin
      head_clash_now = head_clash_now | ({CONTEXTS{wr_offer[k]}} & clash_head_q[k]);
      for (int p = 0; p < 2; p++) begin
        return_clash[p] = return_clash[p] | (wr_offer[k] & clash_return_q[k][p]);
      end
      fast_clash = fast_clash | (wr_offer[k] & clash_fast_q[k]);
    end
  end

  // A kept arrival in stage C lies less than 512 ahead of both rd_seq and ptr_seq, so nine bits
  // decide the fast hit. A read issued next cycle must not hit the bank written this cycle.
  always_comb begin
    fast_hit = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (fast_ctx == 4'(c)) begin
        fast_hit = fast_valid & (rd_seq[c][8:0] == fast_seq[8:0]) & (ptr_seq[c][8:0] == fast_seq[8:0]);
      end
    end
    fast_take = fast_hit & read_room & ~fast_clash;
    // A fetched cell can be issued in the cycle it returns, before it is written into the queue
    for (int c = 0; c < CONTEXTS; c++) begin
      logic arriving;
      logic head_clash;
      arriving = 1'b0;
      head_cell[c] = head_cell_q[c];
      head_clash = head_clash_now[c];
      for (int p = 0; p < 2; p++) begin
        if (fetch_rsp_valid[p] && return_ctx_2[p] == 4'(c) && return_generation_2[p] == generation[c]
            && return_position_2[p] == queue_head[c] && !head_ready_q[c]) begin
          arriving = 1'b1;
          head_cell[c] = fetch_rsp_data[p][11:0];
          head_clash = return_clash[p];
        end
      end
      backlog_ready[c] = (fetched[c] != 4'd0) & ~hole[c] & (head_ready_q[c] | arriving) & ~head_clash;
    end
  end

  // The round robin picks a context as a one-hot flag, which drives the issue and the cell
  // selection directly
  logic [CONTEXTS-1:0] backlog_pick;
  logic [CONTEXTS-1:0] backlog_issue;
  logic                backlog_go;

  always_comb begin
    logic [CONTEXTS-1:0] upper;
    logic                upper_any;
    logic                earlier_upper;
    logic                earlier_any;
    for (int c = 0; c < CONTEXTS; c++) begin
      upper[c] = backlog_ready[c] & (c >= int'(read_rotation));
    end
    upper_any = |upper;
    earlier_upper = 1'b0;
    earlier_any = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      backlog_pick[c] = upper_any ? (upper[c] & ~earlier_upper) : (backlog_ready[c] & ~earlier_any);
      earlier_upper = earlier_upper | upper[c];
      earlier_any = earlier_any | backlog_ready[c];
    end
    backlog_ctx = 4'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (backlog_pick[c]) begin
        backlog_ctx = 4'(c);
      end
    end
    backlog_go = read_room & ~fast_take;
    backlog_take = (|backlog_ready) & backlog_go;
    backlog_issue = backlog_pick & {CONTEXTS{backlog_go}};
  end

  assign read_take = fast_take | backlog_take;
  assign read_ctx = fast_take ? fast_ctx : backlog_ctx;
  always_comb begin
    read_cell = fast_take ? fast_cell : 12'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      read_cell = read_cell | ({12{backlog_issue[c]}} & head_cell[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      read_issue[c] = (fast_take & (fast_ctx == 4'(c))) | backlog_issue[c];
    end
  end

  // A cell is free once its read is issued: a later write to it reaches the bank after the read
  assign free_valid = rd_valid;
  assign free_cell = rd_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_cell <= '0;
      rd_tag <= '0;
      read_rotation <= 4'd0;
    end else begin
      rd_valid <= read_take;
      if (read_take) begin
        rd_cell <= read_cell;
        rd_tag <= {4'd0, read_ctx};
      end
      if (backlog_take) begin
        read_rotation <= (backlog_ctx == 4'(CONTEXTS - 1)) ? 4'd0 : backlog_ctx + 4'd1;
      end
    end
  end

  // QUEUE UPDATE
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_queue
    logic [QUEUE-1:0] write_slot;
    logic [QUEUE-1:0][11:0] write_cell;
    logic             pop;
    logic [1:0]       added;
    logic             queue_clk;
    logic [QUEUE-1:0][11:0] cells;

    assign queue_cell[c] = cells;

    assign pop = backlog_issue[c];
    assign added = (fetch_start && fetch_ctx == 4'(c)) ? fetch_count : 2'd0;
    assign fast_issue[c] = fast_take & (fast_ctx == 4'(c));

    always_comb begin
      write_slot = '0;
      write_cell = '0;
      for (int p = 0; p < 2; p++) begin
        if (fetch_rsp_valid[p] && return_ctx_2[p] == 4'(c) && return_generation_2[p] == generation[c] && !flush[c]) begin
          write_slot[return_position_2[p]] = 1'b1;
          write_cell[return_position_2[p]] = fetch_rsp_data[p][11:0];
        end
      end
    end

    bnd_icg u_icg (
      .clk     (clk),
      .en      (|write_slot),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (queue_clk)
    );

    logic [QUEUE-1:0][11:0] cells_next;

    always_comb begin
      for (int q = 0; q < QUEUE; q++) begin
        cells_next[q] = write_slot[q] ? write_cell[q] : cells[q];
      end
    end

    assign queue_cell_next[c] = cells_next;

    // The head of the next cycle: entry 0 after a flush, the next entry after a pop, else the same
    logic [2:0]  head_plus;
    logic [11:0] cell_same;
    logic [11:0] cell_plus;
    logic [11:0] cell_zero;

    assign head_plus = queue_head[c] + 3'd1;
    assign cell_same = queue_cell_next[c][queue_head[c]];
    assign cell_plus = queue_cell_next[c][head_plus];
    assign cell_zero = queue_cell_next[c][0];

    // Each candidate is compared with the offers before the flush and the pop choose among them
    logic [3:0]  clash_zero;
    logic [3:0]  clash_plus;
    logic [3:0]  clash_same;
    logic        next_ready;
    logic [11:0] next_cell;
    logic [3:0]  next_clash;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        clash_zero[k] = (cell_zero[3:0] == offer_bank[k]);
        clash_plus[k] = (cell_plus[3:0] == offer_bank[k]);
        clash_same[k] = (cell_same[3:0] == offer_bank[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush[c]) begin
        next_ready <= 1'b0;
        next_cell <= cell_zero;
        next_clash <= clash_zero;
      end else if (pop) begin
        next_ready <= write_slot[head_plus] | queue_ready[c][head_plus];
        next_cell <= cell_plus;
        next_clash <= clash_plus;
      end else begin
        next_ready <= write_slot[queue_head[c]] | queue_ready[c][queue_head[c]];
        next_cell <= cell_same;
        next_clash <= clash_same;
      end
    end

    assign head_ready_q[c] = next_ready;
    assign head_cell_q[c] = next_cell;

    for (genvar k = 0; k < 4; k++) begin : g_clash
      assign clash_head_q[k][c] = next_clash[k];
    end

    always_ff @(posedge queue_clk) begin
      for (int q = 0; q < QUEUE; q++) begin
        if (write_slot[q]) begin
          cells[q] <= write_cell[q];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush[c]) begin
        queue_ready[c] <= '0;
        queue_head[c] <= 3'd0;
        fetched[c] <= 4'd0;
      end else begin
        for (int q = 0; q < QUEUE; q++) begin
          if (pop && queue_head[c] == 3'(q)) begin
            queue_ready[c][q] <= 1'b0;
          end else if (write_slot[q]) begin
            queue_ready[c][q] <= 1'b1;
          end
        end
        queue_head[c] <= queue_head[c] + 3'(pop);
        fetched[c] <= fetched[c] + 4'(added) - 4'(pop);
      end
    end
  end

  // BANK HINT
  always_ff @(posedge clk) begin
    if (rst) begin
      avoid_banks <= '0;
    end else begin
      avoid_banks <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int q = 0; q < 2; q++) begin
          if (queue_ready[c][3'(queue_head[c] + 3'(q))]) begin
            avoid_banks[queue_cell[c][3'(queue_head[c] + 3'(q))][3:0]] <= 1'b1;
          end
        end
      end
    end
  end

  // SWITCH OUTPUT
  logic                      take;
  logic                      out_free;
  logic [SKID-1:0][259:0]    skid_entry;
  logic [2:0]                skid_head;
  logic [2:0]                skid_tail;
  logic [2:0]                skid_count;
  logic                      skid_pop;
  logic                      skid_push;
  logic                      out_load;
  logic                      out_fill;
  logic [259:0]              out_next;
  logic                      out_clk;
  logic [259:0]              landing;

  assign landing = {rd_data_tag[3:0], rd_data};
  assign take = sw_out_valid & sw_out_ready;
  assign out_free = ~sw_out_valid | take;
  assign skid_pop = out_free & (skid_count != 3'd0);
  assign skid_push = rd_data_valid & ~(out_free & (skid_count == 3'd0));
  assign out_fill = (skid_count != 3'd0) | rd_data_valid;
  assign out_load = out_free & out_fill;
  // The entry that feeds sw_out is kept as a registered one-hot flag, so the 260-bit selection
  // starts at flops
  logic [SKID-1:0] skid_pick;
  logic [2:0]      skid_head_next;
  logic [2:0]      skid_count_next;

  always_comb begin
    out_next = landing;
    for (int e = 0; e < SKID; e++) begin
      if (skid_pick[e]) begin
        out_next = skid_entry[e];
      end
    end
  end

  always_comb begin
    skid_head_next = skid_head;
    if (skid_pop) begin
      skid_head_next = (skid_head == 3'(SKID - 1)) ? 3'd0 : skid_head + 3'd1;
    end
    skid_count_next = skid_count + 3'(skid_push) - 3'(skid_pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_pick <= '0;
    end else begin
      for (int e = 0; e < SKID; e++) begin
        skid_pick[e] <= (skid_count_next != 3'd0) & (skid_head_next == 3'(e));
      end
    end
  end

  // The gate opens whenever a beat waits, and the registers' own enable holds them while the switch holds
  // off. sw_out_ready so reaches their select, which is clocked late, not the gate, which is clocked early.
  bnd_icg u_out_icg (
    .clk     (clk),
    .en      (out_fill),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      sw_out_ctx <= '0;
    end else if (out_load) begin
      sw_out_ctx <= out_next[259:256];
    end
    if (out_load) begin
      sw_out_data <= out_next[255:0];
    end
  end

  for (genvar e = 0; e < SKID; e++) begin : g_skid
    logic entry_clk;
    logic entry_write;
    logic [259:0] entry;

    assign skid_entry[e] = entry;

    // Read data are written into the tail entry whenever they land, also when they pass straight to the
    // output register and the tail does not move: the tail entry is free then and no pick flag reads it.
    // The gate's enable so starts at registers and the macros' valid, not at sw_out_ready.
    assign entry_write = rd_data_valid & (skid_tail == 3'(e));

    bnd_icg u_icg (
      .clk     (clk),
      .en      (entry_write),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry <= landing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sw_out_valid <= 1'b0;
      skid_head <= 3'd0;
      skid_tail <= 3'd0;
      skid_count <= 3'd0;
      outstanding <= 3'd0;
      delivered <= '0;
    end else begin
      if (out_free) begin
        sw_out_valid <= (skid_count != 3'd0) | rd_data_valid;
      end
      skid_head <= skid_head_next;
      if (skid_push) begin
        skid_tail <= (skid_tail == 3'(SKID - 1)) ? 3'd0 : skid_tail + 3'd1;
      end
      skid_count <= skid_count_next;
      outstanding <= outstanding + 3'(read_take) - 3'(take);
      for (int c = 0; c < CONTEXTS; c++) begin
        delivered[c] <= take & (sw_out_ctx == 4'(c));
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(skid_push && !skid_pop && skid_count == 3'(SKID)))
        else $error("release: skid buffer overflows");
      for (int e = 0; e < SKID; e++) begin
        assert (skid_pick[e] == ((skid_count != 3'd0) && skid_head == 3'(e)))
          else $error("release: skid pick flag %0d is wrong", e);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (head_ready_q[c] == queue_ready[c][queue_head[c]])
          else $error("release: registered head ready flag of context %0d is wrong", c);
        assert (head_cell_q[c] == queue_cell[c][queue_head[c]] || !queue_ready[c][queue_head[c]])
          else $error("release: registered head cell of context %0d is wrong", c);
        assert (!queue_ready[c][queue_head[c]]
                || head_clash_now[c] == ((|wr_offer) && head_cell_q[c][3:0] == wr_bank))
          else $error("release: early bank clash of context %0d is wrong", c);
      end
      for (int p = 0; p < 2; p++) begin
        assert (!fetch_rsp_valid[p] || return_clash[p] == ((|wr_offer) && fetch_rsp_data[p][3:0] == wr_bank))
          else $error("release: early bank clash of fetch return %0d is wrong", p);
      end
      assert (!fast_valid || fast_clash == ((|wr_offer) && fast_cell[3:0] == wr_bank))
        else $error("release: early bank clash of the fast path is wrong");
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (passed[c] <= 10'd511)
          else $error("release: context %0d has more than 511 entries unread", c);
        assert (!(fast_valid && fast_ctx == 4'(c)
                  && ((rd_seq[c][8:0] == fast_seq[8:0]) != (rd_seq[c] == fast_seq)
                      || (ptr_seq[c][8:0] == fast_seq[8:0]) != (ptr_seq[c] == fast_seq))))
          else $error("release: fast arrival of context %0d is 512 or more ahead", c);
      end
    end
  end

  // CLOCK GATE TERMS
  assign busy = plan_valid | (|request_valid) | (|outstanding) | (|skid_count) | sw_out_valid | rd_valid
                | (|queue_ready);

endmodule
