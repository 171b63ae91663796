// Arrival pipeline: link arbitration, window lookup, keep-or-drop decision and descriptor access.
module rx_arrival #(
  parameter int CONTEXTS = 8
) (
  input  logic                       clk,
  input  logic                       time_clk,      // ungated, for the time counter
  input  logic                       rst,
  input  logic                       test_en,

  // FRAMES
  input  logic                       laser_frame_valid,
  input  logic [287:0]               laser_frame,
  input  logic [31:0]                laser_header,
  input  logic [63:0]                laser_block,
  input  logic [7:0]                 laser_frame_crc,
  output logic                       laser_frame_take,
  input  logic                       eb_frame_valid,
  input  logic [287:0]               eb_frame,
  input  logic [31:0]                eb_header,
  input  logic [63:0]                eb_block,
  input  logic [7:0]                 eb_frame_crc,
  output logic                       eb_frame_take,
  input  logic [1:0]                 rx_enable,

  // TIME
  output logic [15:0]                now,

  // WINDOW LOOKUP
  output logic [1:0][63:0]           lookup_block,   // one-hot block of each link's seq[8:3]
  input  logic [CONTEXTS-1:0][1:0][7:0] win_arrived,
  input  logic [CONTEXTS-1:0][1:0][7:0] win_dup,
  input  logic [CONTEXTS-1:0][1:0]   win_mode,
  input  logic [CONTEXTS-1:0][1:0]   win_epoch,
  input  logic [CONTEXTS-1:0]        win_epoch_known,
  input  logic [CONTEXTS-1:0][15:0]  win_ptr_seq,
  input  logic [CONTEXTS-1:0][15:0]  win_rd_seq,
  input  logic [CONTEXTS-1:0]        win_skip_busy,
  input  logic [CONTEXTS-1:0][15:0]  win_skip_target,
  input  logic [CONTEXTS-1:0]        win_empty,

  // WINDOW UPDATE
  output logic [511:0]               update_select,
  output logic [7:0]                 update_group,
  output logic [CONTEXTS-1:0]        update_busy,
  output logic [CONTEXTS-1:0]        update_set,
  output logic [CONTEXTS-1:0]        update_take,
  output logic [CONTEXTS-1:0]        update_clear_dup,
  output logic [CONTEXTS-1:0]        update_sweep,
  output logic [CONTEXTS-1:0]        update_far,
  output logic [15:0]                update_seq,
  output logic                       update_dup,
  output logic [1:0]                 update_epoch,
  output logic [15:0]                update_time,

  // CELL OFFERS
  input  logic [3:0]                 offer_valid,
  input  logic [3:0][11:0]           offer_cell,
  input  logic [15:0]                avoid_banks,
  output logic                       consume_valid,
  output logic [1:0]                 consume_index,

  // PACKET STORE WRITE
  output logic                       wr_valid,
  output logic [11:0]                wr_cell,
  output logic [3:0]                 wr_offer,         // offer taken by the write, one-hot, zero without a write
  output logic [3:0]                 wr_bank,          // copy of wr_cell[3:0] for the release unit
  output logic [255:0]               wr_data,

  // DESCRIPTOR PORT
  output logic                       desc_valid,
  output logic                       desc_write,
  output logic [4:0]                 desc_macro,
  output logic [7:0]                 desc_addr,
  output logic [33:0]                desc_wdata,
  input  logic                       desc_rsp_valid,
  input  logic [33:0]                desc_rsp_data,

  // KEPT ARRIVAL IN STAGE C
  output logic                       fast_valid,
  output logic [3:0]                 fast_ctx,
  output logic [15:0]                fast_seq,
  output logic [11:0]                fast_cell,

  // EVENTS
  output logic [CONTEXTS-1:0]        count_dup,
  output logic [CONTEXTS-1:0]        count_late,
  output logic [CONTEXTS-1:0]        count_range,
  output logic [CONTEXTS-1:0]        count_nocell,
  output logic [CONTEXTS-1:0]        count_restart,
  output logic                       count_bad_ctx,
  output logic [CONTEXTS-1:0][15:0]  skew,

  // CLOCK GATE
  output logic                       busy
);

  import bnd_pkg::*;

  localparam logic [1:0] UNSYNC = 2'd0;
  localparam logic [1:0] SYNC = 2'd1;
  localparam logic [1:0] SWEEP = 2'd2;

  // TIME
  always_ff @(posedge time_clk) begin
    if (rst) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // STAGE A: ARBITRATION
  logic         eb_first;
  logic         pick_eb;
  logic         eb_first_data;   // copy of eb_first for the 256-bit payload selection
  logic         pick_eb_data;
  logic         a_valid;
  logic [287:0] a_frame;
  logic [31:0]  a_header;
  logic [15:0]  a_seq;
  logic [3:0]   a_ctx;
  logic [1:0]   a_epoch;
  logic         a_process;

  assign pick_eb = eb_frame_valid & (~laser_frame_valid | eb_first);
  assign laser_frame_take = laser_frame_valid & ~pick_eb;
  assign eb_frame_take = pick_eb;
  assign a_valid = laser_frame_valid | eb_frame_valid;
  // The header is decoded from the deframers' header copies, which sit apart from the payload. The
  // payload is selected by its own copy of the arbitration, which keeps its 256 loads off pick_eb.
  assign pick_eb_data = eb_frame_valid & (~laser_frame_valid | eb_first_data);
  assign a_frame = pick_eb_data ? eb_frame : laser_frame;
  assign a_header = pick_eb ? eb_header : laser_header;
  assign a_seq = a_header[HDR_SEQ_LSB +: 16];
  assign a_ctx = a_header[HDR_CTX_LSB +: 4];
  assign a_epoch = a_header[HDR_EPOCH_LSB +: 2];
  // A frame whose check byte fails is taken and ignored, like one from a disabled link. Each link's
  // check is formed before the arbitration.
  logic [1:0] link_ok;

  frame_check u_laser_check (
    .header (laser_header),
    .crc    (laser_frame_crc),
    .ok     (link_ok[0])
  );

  frame_check u_eb_check (
    .header (eb_header),
    .crc    (eb_frame_crc),
    .ok     (link_ok[1])
  );

  assign a_process = a_valid & rx_enable[pick_eb] & link_ok[pick_eb];
  assign lookup_block[0] = laser_block;
  assign lookup_block[1] = eb_block;

  // The link that waited wins the next tie
  always_ff @(posedge clk) begin
    if (rst) begin
      eb_first <= 1'b0;
      eb_first_data <= 1'b0;
    end else if (laser_frame_valid && eb_frame_valid) begin
      eb_first <= ~pick_eb;
      eb_first_data <= ~pick_eb;
    end
  end

  // STAGE B HEADER
  logic        b_valid;
  logic [15:0] b_seq;
  logic [15:0] b_window_seq;     // copy of b_seq for the windows' compares, apart from the slot decode
  logic [7:0]  b_slot_bit;       // b_seq[2:0], one-hot
  logic [3:0]  b_ctx;

  // STAGE A: LOOKUP
  logic        a_ctx_ok;
  logic [CONTEXTS-1:0][7:0] a_arrived;
  logic [CONTEXTS-1:0][7:0] a_dup_bit;

  assign a_ctx_ok = (a_ctx < 4'(CONTEXTS));

  // Window blocks of every context are taken from the winning link and registered, and stage B
  // picks the context and the slot. The slot within the block is decoded on each link before the
  // arbitration and registered one-hot, so that stage B picks it with an AND-OR and no decode.
  logic [1:0][7:0] link_slot_bit;
  logic [7:0]      a_slot_bit;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      a_arrived[c] = win_arrived[c][pick_eb];
      a_dup_bit[c] = win_dup[c][pick_eb];
    end
  end

  assign link_slot_bit[0] = 8'd1 << laser_header[HDR_SEQ_LSB +: 3];
  assign link_slot_bit[1] = 8'd1 << eb_header[HDR_SEQ_LSB +: 3];
  assign a_slot_bit = link_slot_bit[pick_eb];

  // Position checks are formed for both links and every context at once, then chosen by the
  // context and the arbitration, so that neither is in front of the subtractions
  logic [1:0] link_behind;
  logic [1:0] link_in_reach;
  logic [1:0] link_unread;
  logic [1:0] link_out_of_range;
  logic [1:0] link_below_target;
  logic [1:0] link_same_seq;
  logic [1:0] link_prev_behind;
  logic [1:0] link_prev_out_of_range;
  logic [1:0] link_same_ctx;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [15:0] seq;
      logic [3:0]  ctx;
      logic [15:0] d_prev;
      seq = (l == 0) ? laser_header[HDR_SEQ_LSB +: 16] : eb_header[HDR_SEQ_LSB +: 16];
      ctx = (l == 0) ? laser_header[HDR_CTX_LSB +: 4] : eb_header[HDR_CTX_LSB +: 4];
      link_behind[l] = 1'b0;
      link_in_reach[l] = 1'b0;
      link_unread[l] = 1'b0;
      link_out_of_range[l] = 1'b0;
      link_below_target[l] = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        logic [15:0] d_ptr;
        logic [15:0] d_rd;
        logic [15:0] to_target_less;
        d_ptr = seq_diff(seq, win_ptr_seq[c]);
        d_rd = seq_diff(seq, win_rd_seq[c]);
        // target - seq in [1, 512] is target - seq - 1 = target + ~seq in [0, 511]
        to_target_less = 16'(prefix_add(win_skip_target[c], ~seq, 1'b0));
        if (ctx == 4'(c)) begin
          link_behind[l] = d_ptr[15];
          link_in_reach[l] = (d_ptr >= 16'hFE00);
          link_unread[l] = ~d_rd[15];
          link_out_of_range[l] = ~d_ptr[15] & (d_rd >= 16'd512);
          link_below_target[l] = win_skip_busy[c] & (to_target_less < 16'd512);
        end
      end
      d_prev = seq_diff(seq, b_seq);
      link_same_seq[l] = (b_seq == seq);
      link_prev_behind[l] = d_prev[15];
      link_prev_out_of_range[l] = ~d_prev[15] & (d_prev >= 16'd512);
      link_same_ctx[l] = b_valid & (b_ctx == ctx);
    end
  end

  // STAGE A: OFFER CHOICE
  logic       b_has_cell;
  logic [1:0] b_offer;
  logic [3:0] usable;
  logic [3:0] other_bank;
  logic [3:0] preferred;
  logic       a_has_cell;
  logic [1:0] a_offer;

  always_comb begin
    // A bank other than the one written this cycle keeps the fast-path read of that write free
    for (int k = 0; k < 4; k++) begin
      usable[k] = offer_valid[k] & ~(b_valid & b_has_cell & (b_offer == 2'(k)));
      other_bank[k] = usable[k] & ~(wr_valid & (offer_cell[k][3:0] == wr_cell[3:0]));
      preferred[k] = other_bank[k] & ~avoid_banks[offer_cell[k][3:0]];
    end
    a_offer = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (usable[k]) begin
        a_offer = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (other_bank[k]) begin
        a_offer = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (preferred[k]) begin
        a_offer = 2'(k);
      end
    end
    a_has_cell = |usable;
  end

  // STAGE B REGISTERS
  logic        b_dup_flag;
  logic [1:0]  b_epoch;
  logic        b_path;
  logic [15:0] b_time;
  logic [CONTEXTS-1:0][7:0] b_arrived_block;
  logic [CONTEXTS-1:0][7:0] b_dup_block;
  logic        b_behind;
  logic        b_in_reach;
  logic        b_unread;
  logic        b_out_of_range;
  logic        b_below_target;
  logic        b_same_ctx;
  logic        b_same_seq;
  logic        b_prev_behind;
  logic        b_prev_out_of_range;
  logic [1:0]  b_prev_epoch_rel;


  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_has_cell <= 1'b0;
      b_offer <= 2'd0;
      count_bad_ctx <= 1'b0;
      wr_valid <= 1'b0;
      wr_offer <= 4'd0;
    end else begin
      b_valid <= a_process & a_ctx_ok;
      b_has_cell <= a_has_cell;
      b_offer <= a_offer;
      count_bad_ctx <= a_process & ~a_ctx_ok;
      wr_valid <= a_process & a_ctx_ok & a_has_cell;
      wr_offer <= {4{a_process & a_ctx_ok & a_has_cell}} & (4'd1 << a_offer);
    end
  end

  // Header and lookup results; the write is issued from these registers in stage B
  logic a_load;
  logic b_clk;

  assign a_load = a_process & a_ctx_ok;

  bnd_icg u_b_icg (
    .clk     (clk),
    .en      (a_load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (rst) begin
      b_seq <= 16'd0;
      b_window_seq <= 16'd0;
      b_slot_bit <= 8'd1;
      b_ctx <= 4'd0;
    end else begin
      b_seq <= a_seq;
      b_window_seq <= a_seq;
      b_slot_bit <= a_slot_bit;
      b_ctx <= a_ctx;
    end
    b_dup_flag <= a_header[HDR_DUP];
    b_epoch <= a_epoch;
    b_path <= pick_eb;
    b_time <= now;
    b_arrived_block <= a_arrived;
    b_dup_block <= a_dup_bit;
    b_behind <= link_behind[pick_eb];
    b_in_reach <= link_in_reach[pick_eb];
    b_unread <= link_unread[pick_eb];
    b_out_of_range <= link_out_of_range[pick_eb];
    b_below_target <= link_below_target[pick_eb];
    b_same_ctx <= link_same_ctx[pick_eb];
    b_same_seq <= link_same_seq[pick_eb];
    b_prev_behind <= link_prev_behind[pick_eb];
    b_prev_out_of_range <= link_prev_out_of_range[pick_eb];
    b_prev_epoch_rel <= a_epoch - b_epoch;
    wr_cell <= offer_cell[a_offer];
    wr_bank <= offer_cell[a_offer][3:0];
    wr_data <= a_frame[HDR_BITS +: DATA_BITS];
  end

  // STAGE B: MERGE WITH STAGE C
  // The arrival now in stage C updated the window at the end of the last cycle, after our lookup
  logic       c_valid;
  logic [3:0] c_ctx;
  logic       c_kept;
  logic       c_took;
  logic       c_swept;
  logic       c_cleared;
  logic       c_dup_flag;
  logic       merge;

  assign merge = b_same_ctx & c_valid;

  // STAGE B: CLASSIFICATION
  // The decision is formed for every context from its own window state, and the context of the
  // arrival only picks the result, so that no selection by b_ctx stands in front of the decision.
  logic [CONTEXTS-1:0] ctx_is;
  logic [CONTEXTS-1:0] b_ctx_select;
  logic [CONTEXTS-1:0] ctx_take_ptr;
  logic [CONTEXTS-1:0] ctx_keep;
  logic [CONTEXTS-1:0] ctx_is_dup;
  logic [CONTEXTS-1:0] ctx_is_late;
  logic [CONTEXTS-1:0] ctx_is_range;
  logic [CONTEXTS-1:0] ctx_is_restart;
  logic [CONTEXTS-1:0] ctx_start_sweep;
  logic [CONTEXTS-1:0] ctx_no_cell;
  logic [CONTEXTS-1:0] ctx_far;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [1:0] mode_b;
      logic [1:0] epoch_rel;
      logic       arrived_b;
      logic       dup_b;
      logic       behind_b;
      logic       in_reach_b;
      logic       unread_b;
      logic       out_of_range_b;
      logic       below_target_b;
      logic       want_cell;
      logic       take_ptr;
      logic       is_dup;
      logic       is_late;
      logic       is_range;
      logic       is_restart;
      logic       start_sweep;
      logic       epoch_old;
      logic       late_behind;

      // merge
      mode_b = win_mode[c];
      epoch_rel = b_epoch - win_epoch[c];
      arrived_b = |(b_arrived_block[c] & b_slot_bit) | (merge & c_kept & b_same_seq);
      dup_b = |(b_dup_block[c] & b_slot_bit) & ~(merge & c_cleared & b_same_seq);
      if (merge && c_kept && b_same_seq) begin
        dup_b = c_dup_flag;
      end
      behind_b = b_behind;
      in_reach_b = b_in_reach;
      unread_b = b_unread;
      out_of_range_b = b_out_of_range;
      below_target_b = b_below_target;
      if (merge && c_took) begin
        mode_b = SYNC;
        epoch_rel = b_prev_epoch_rel;
        behind_b = b_prev_behind;
        in_reach_b = 1'b0;
        unread_b = 1'b0;
        out_of_range_b = b_prev_out_of_range;
        below_target_b = 1'b0;
      end
      if (merge && c_swept) begin
        mode_b = SWEEP;
      end

      // decision
      want_cell = 1'b0;
      take_ptr = 1'b0;
      is_dup = 1'b0;
      is_late = 1'b0;
      is_range = 1'b0;
      is_restart = 1'b0;
      start_sweep = 1'b0;
      epoch_old = 1'b0;
      late_behind = 1'b0;
      if (mode_b == SWEEP) begin
        is_restart = 1'b1;
      end else if (mode_b == UNSYNC) begin
        if (win_epoch_known[c] && epoch_rel == 2'd3) begin
          is_late = 1'b1;
          epoch_old = 1'b1;
        end else begin
          want_cell = 1'b1;
          take_ptr = 1'b1;
        end
      end else if (epoch_rel == 2'd1 || epoch_rel == 2'd2) begin
        is_restart = 1'b1;
        start_sweep = 1'b1;
      end else if (epoch_rel == 2'd3) begin
        is_late = 1'b1;
        epoch_old = 1'b1;
      end else if (behind_b) begin
        if (unread_b || (in_reach_b && dup_b && !arrived_b)) begin
          is_dup = 1'b1;
        end else begin
          is_late = 1'b1;
          late_behind = 1'b1;
        end
      end else if (out_of_range_b) begin
        is_range = 1'b1;
      end else if (below_target_b) begin
        is_late = 1'b1;
      end else if (arrived_b) begin
        is_dup = 1'b1;
      end else begin
        want_cell = 1'b1;
      end

      ctx_is[c] = (b_ctx == 4'(c));
      b_ctx_select[c] = b_valid & ctx_is[c];
      ctx_take_ptr[c] = take_ptr;
      ctx_keep[c] = want_cell & b_has_cell;
      ctx_no_cell[c] = want_cell & ~b_has_cell;
      ctx_is_dup[c] = is_dup;
      ctx_is_late[c] = is_late;
      ctx_is_range[c] = is_range;
      ctx_is_restart[c] = is_restart;
      ctx_start_sweep[c] = start_sweep;
      ctx_far[c] = (is_range | epoch_old | late_behind) & win_empty[c];
    end
  end

  // The result of the arrival's own context
  logic keep;
  logic take_ptr;
  logic is_dup;
  logic start_sweep;

  assign keep = |(ctx_is & ctx_keep);
  assign take_ptr = |(ctx_is & ctx_take_ptr);
  assign is_dup = |(ctx_is & ctx_is_dup);
  assign start_sweep = |(ctx_is & ctx_start_sweep);

  // STAGE B: WINDOW UPDATE
  always_comb begin
    update_select = 512'd1 << b_seq[8:0];
    update_group = 8'd1 << b_seq[8:6];
    update_busy = b_ctx_select;
    update_set = b_ctx_select & ctx_keep & ~ctx_take_ptr;
    update_take = b_ctx_select & ctx_keep & ctx_take_ptr;
    update_clear_dup = b_ctx_select & ctx_is_dup;
    update_sweep = b_ctx_select & ctx_start_sweep;
    update_far = b_ctx_select & ctx_far;
  end

  assign update_seq = b_window_seq;
  assign update_dup = b_dup_flag;
  assign update_epoch = b_epoch;
  assign update_time = b_time;

  // STAGE C REGISTERS
  logic [15:0] c_seq;
  logic [11:0] c_cell;
  logic [1:0]  c_epoch;
  logic        c_path;
  logic [15:0] c_time;
  logic [1:0]  c_offer;
  logic [4:0]  b_macro;
  logic [7:0]  b_addr;
  logic [CONTEXTS-1:0][4:0] ctx_macro;
  logic [CONTEXTS-1:0][7:0] ctx_addr;

  // The slot is mapped for every context at once, and the context only picks the result
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_map
    rx_desc_map #(.CONTEXTS(CONTEXTS)) u_map (
      .ctx   (4'(c)),
      .slot  (b_seq[8:0]),
      .macro (ctx_macro[c]),
      .addr  (ctx_addr[c])
    );
  end

  always_comb begin
    b_macro = '0;
    b_addr = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      b_macro = b_macro | ({5{ctx_is[c]}} & ctx_macro[c]);
      b_addr = b_addr | ({8{ctx_is[c]}} & ctx_addr[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_kept <= 1'b0;
      c_took <= 1'b0;
      c_swept <= 1'b0;
      c_cleared <= 1'b0;
      desc_valid <= 1'b0;
      desc_write <= 1'b0;
      count_dup <= '0;
      count_late <= '0;
      count_range <= '0;
      count_nocell <= '0;
      count_restart <= '0;
    end else begin
      c_valid <= b_valid;
      c_kept <= b_valid & keep;
      c_took <= b_valid & keep & take_ptr;
      c_swept <= b_valid & start_sweep;
      c_cleared <= b_valid & is_dup;
      desc_valid <= b_valid & (keep | is_dup);
      desc_write <= keep;
      count_dup <= b_ctx_select & ctx_is_dup;
      count_late <= b_ctx_select & ctx_is_late;
      count_range <= b_ctx_select & ctx_is_range;
      count_nocell <= b_ctx_select & ctx_no_cell;
      count_restart <= b_ctx_select & ctx_is_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_ctx <= b_ctx;
      c_seq <= b_seq;
      c_cell <= wr_cell;
      c_epoch <= b_epoch;
      c_path <= b_path;
      c_time <= b_time;
      c_offer <= b_offer;
      c_dup_flag <= b_dup_flag;
      desc_macro <= b_macro;
      desc_addr <= b_addr;
    end
  end

  // STAGE C: DESCRIPTOR, FAST PATH, CONSUME
  assign desc_wdata = {c_seq[10:9], c_epoch, c_path, ~c_path, c_time, c_cell};
  assign fast_valid = c_kept;
  assign fast_ctx = c_ctx;
  assign fast_seq = c_seq;
  assign fast_cell = c_cell;
  assign consume_valid = c_kept;
  assign consume_index = c_offer;

  // SKEW
  // The duplicate's descriptor read returns two cycles after stage C
  logic        d_read;
  logic [3:0]  d_ctx;
  logic [1:0]  d_seq_high;
  logic [1:0]  d_epoch;
  logic        d_path;
  logic [15:0] d_time;
  logic [3:0]  e_ctx;
  logic [1:0]  e_seq_high;
  logic [1:0]  e_epoch;
  logic        e_path;
  logic [15:0] e_time;
  logic        e_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_read <= 1'b0;
      e_read <= 1'b0;
    end else begin
      d_read <= c_cleared;
      e_read <= d_read;
    end
  end

  always_ff @(posedge clk) begin
    d_ctx <= c_ctx;
    d_seq_high <= c_seq[10:9];
    d_epoch <= c_epoch;
    d_path <= c_path;
    d_time <= c_time;
    e_ctx <= d_ctx;
    e_seq_high <= d_seq_high;
    e_epoch <= d_epoch;
    e_path <= d_path;
    e_time <= d_time;
  end

  logic skew_ok;

  assign skew_ok = e_read & desc_rsp_valid
                   & (desc_rsp_data[33:32] == e_seq_high)
                   & (desc_rsp_data[31:30] == e_epoch)
                   & ~desc_rsp_data[28 + int'(e_path)];

  always_ff @(posedge clk) begin
    if (rst) begin
      skew <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (skew_ok && e_ctx == 4'(c)) begin
          skew[c] <= seq_diff(e_time, desc_rsp_data[27:12]);
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (b_slot_bit == 8'd1 << b_seq[2:0])
        else $error("rx_arrival: registered slot flag is wrong");
    end
  end

  // CLOCK GATE TERMS
  assign busy = b_valid | c_valid | d_read | e_read | desc_valid | wr_valid;

endmodule
