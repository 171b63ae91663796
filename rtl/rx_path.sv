// Receive path: arrival pipeline, reorder windows, descriptors, cell allocation and release.
module rx_path #(
  parameter int CONTEXTS = 8
) (
  input  logic                       clk,
  input  logic                       time_clk,       // ungated, for the time counters
  input  logic                       rst,
  input  logic                       test_en,

  // FRAMES FROM THE DEFRAMERS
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

  // CONFIGURATION
  input  logic [1:0]                 rx_enable,
  input  logic [15:0]                timeout_less,   // max(TIMEOUT, 1) - 1

  // PACKET STORE
  output logic                       wr_valid,
  output logic [11:0]                wr_cell,
  output logic [255:0]               wr_data,
  output logic                       rd_valid,
  output logic [11:0]                rd_cell,
  output logic [7:0]                 rd_tag,
  input  logic                       rd_data_valid,
  input  logic [255:0]               rd_data,
  input  logic [7:0]                 rd_data_tag,

  // SWITCH OUT
  output logic                       sw_out_valid,
  input  logic                       sw_out_ready,
  output logic [3:0]                 sw_out_ctx,
  output logic [255:0]               sw_out_data,

  // EVENTS
  output logic [CONTEXTS-1:0]        count_delivered,
  output logic [CONTEXTS-1:0][2:0]   count_lost,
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

  // WINDOW SIGNALS
  logic [15:0]                now;
  logic [1:0][63:0]           lookup_block;
  logic [CONTEXTS-1:0][1:0][7:0] win_arrived;
  logic [CONTEXTS-1:0][1:0][7:0] win_dup;
  logic [CONTEXTS-1:0][1:0]   win_mode;
  logic [CONTEXTS-1:0][1:0]   win_epoch;
  logic [CONTEXTS-1:0]        win_epoch_known;
  logic [CONTEXTS-1:0][15:0]  win_ptr_seq;
  logic [CONTEXTS-1:0][15:0]  win_rd_seq;
  logic [CONTEXTS-1:0]        win_skip_busy;
  logic [CONTEXTS-1:0][15:0]  win_skip_target;
  logic [CONTEXTS-1:0]        win_empty;
  logic [511:0]               update_select;
  logic [7:0]                 update_group;
  logic [CONTEXTS-1:0]        update_busy;
  logic [CONTEXTS-1:0]        update_set;
  logic [CONTEXTS-1:0]        update_take;
  logic [CONTEXTS-1:0]        update_clear_dup;
  logic [CONTEXTS-1:0]        update_sweep;
  logic [CONTEXTS-1:0]        update_far;
  logic [15:0]                update_seq;
  logic                       update_dup;
  logic [1:0]                 update_epoch;
  logic [15:0]                update_time;
  logic [CONTEXTS-1:0]        read_issue;
  logic [511:0]               read_select;
  logic [7:0]                 read_group;
  logic [CONTEXTS-1:0]        timer_request;
  logic [CONTEXTS-1:0][8:0]   timer_slot;
  logic [CONTEXTS-1:0]        timer_grant;
  logic [CONTEXTS-1:0]        timer_response;
  logic [15:0]                timer_time;
  logic [CONTEXTS-1:0][1:0]   lookahead;
  logic [CONTEXTS-1:0]        lost;

  // ALLOCATION AND DESCRIPTOR SIGNALS
  logic [3:0]       offer_valid;
  logic [3:0][11:0] offer_cell;
  logic [3:0][3:0]  offer_bank;
  logic [15:0]      avoid_banks;
  logic             consume_valid;
  logic [1:0]       consume_index;
  logic             free_valid;
  logic [11:0]      free_cell;
  logic             desc_valid;
  logic             desc_write;
  logic [4:0]       desc_macro;
  logic [7:0]       desc_addr;
  logic [33:0]      desc_wdata;
  logic             desc_rsp_valid;
  logic [33:0]      desc_rsp_data;
  logic [1:0]       fetch_valid;
  logic [1:0][4:0]  fetch_macro;
  logic [1:0][7:0]  fetch_addr;
  logic [1:0]       fetch_grant;
  logic [1:0]       fetch_rsp_valid;
  logic [1:0][33:0] fetch_rsp_data;
  logic [1:0][3:0]  fetch_rsp_bank_next;
  logic [3:0]       wr_offer;
  logic [3:0]       wr_bank;
  logic             fast_valid;
  logic [3:0]       fast_ctx;
  logic [15:0]      fast_seq;
  logic [11:0]      fast_cell;

  // CLOCK GATE TERMS
  logic                arrival_busy;
  logic [CONTEXTS-1:0] window_busy;
  logic                desc_busy;
  logic                alloc_busy;
  logic                release_busy;

  // ARRIVAL
  rx_arrival #(.CONTEXTS(CONTEXTS)) u_arrival (
    .clk               (clk),
    .time_clk          (time_clk),
    .rst               (rst),
    .test_en           (test_en),
    .laser_frame_valid (laser_frame_valid),
    .laser_frame       (laser_frame),
    .laser_header      (laser_header),
    .laser_block       (laser_block),
    .laser_frame_crc   (laser_frame_crc),
    .laser_frame_take  (laser_frame_take),
    .eb_frame_valid    (eb_frame_valid),
    .eb_frame          (eb_frame),
    .eb_header         (eb_header),
    .eb_block          (eb_block),
    .eb_frame_crc      (eb_frame_crc),
    .eb_frame_take     (eb_frame_take),
    .rx_enable         (rx_enable),
    .now               (now),
    .lookup_block      (lookup_block),
    .win_arrived       (win_arrived),
    .win_dup           (win_dup),
    .win_mode          (win_mode),
    .win_epoch         (win_epoch),
    .win_epoch_known   (win_epoch_known),
    .win_ptr_seq       (win_ptr_seq),
    .win_rd_seq        (win_rd_seq),
    .win_skip_busy     (win_skip_busy),
    .win_skip_target   (win_skip_target),
    .win_empty         (win_empty),
    .update_select     (update_select),
    .update_group      (update_group),
    .update_busy       (update_busy),
    .update_set        (update_set),
    .update_take       (update_take),
    .update_clear_dup  (update_clear_dup),
    .update_sweep      (update_sweep),
    .update_far        (update_far),
    .update_seq        (update_seq),
    .update_dup        (update_dup),
    .update_epoch      (update_epoch),
    .update_time       (update_time),
    .offer_valid       (offer_valid),
    .offer_cell        (offer_cell),
    .avoid_banks       (avoid_banks),
    .consume_valid     (consume_valid),
    .consume_index     (consume_index),
    .wr_valid          (wr_valid),
    .wr_cell           (wr_cell),
    .wr_offer          (wr_offer),
    .wr_bank           (wr_bank),
    .wr_data           (wr_data),
    .desc_valid        (desc_valid),
    .desc_write        (desc_write),
    .desc_macro        (desc_macro),
    .desc_addr         (desc_addr),
    .desc_wdata        (desc_wdata),
    .desc_rsp_valid    (desc_rsp_valid),
    .desc_rsp_data     (desc_rsp_data),
    .fast_valid        (fast_valid),
    .fast_ctx          (fast_ctx),
    .fast_seq          (fast_seq),
    .fast_cell         (fast_cell),
    .count_dup         (count_dup),
    .count_late        (count_late),
    .count_range       (count_range),
    .count_nocell      (count_nocell),
    .count_restart     (count_restart),
    .count_bad_ctx     (count_bad_ctx),
    .skew              (skew),
    .busy              (arrival_busy)
  );

  // WINDOWS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_window
    reorder_window u_window (
      .clk              (clk),
      .time_clk         (time_clk),
      .rst              (rst),
      .test_en          (test_en),
      .now              (now),
      .timeout_less     (timeout_less),
      .lookup_block     (lookup_block),
      .lookup_arrived   (win_arrived[c]),
      .lookup_dup       (win_dup[c]),
      .mode             (win_mode[c]),
      .epoch            (win_epoch[c]),
      .epoch_known      (win_epoch_known[c]),
      .ptr_seq          (win_ptr_seq[c]),
      .rd_seq           (win_rd_seq[c]),
      .skip_busy        (win_skip_busy[c]),
      .skip_target      (win_skip_target[c]),
      .empty            (win_empty[c]),
      .update_select    (update_select),
      .update_group     (update_group),
      .update_busy      (update_busy[c]),
      .update_set       (update_set[c]),
      .update_take      (update_take[c]),
      .update_clear_dup (update_clear_dup[c]),
      .update_sweep     (update_sweep[c]),
      .update_far       (update_far[c]),
      .update_seq       (update_seq),
      .update_dup       (update_dup),
      .update_epoch     (update_epoch),
      .update_time      (update_time),
      .read_issue       (read_issue[c]),
      .read_select      (read_select),
      .read_group       (read_group),
      .timer_request    (timer_request[c]),
      .timer_slot       (timer_slot[c]),
      .timer_grant      (timer_grant[c]),
      .timer_response   (timer_response[c]),
      .timer_time       (timer_time),
      .lost             (lost[c]),
      .lost_count       (count_lost[c]),
      .lookahead        (lookahead[c]),
      .busy             (window_busy[c])
    );
  end

  // READ SLOT
  // The arrived bit of a read entry is cleared one cycle after the read is issued
  logic [8:0] read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 9'd0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (read_issue[c]) begin
          read_slot <= win_rd_seq[c][8:0];
        end
      end
    end
  end

  assign read_select = 512'd1 << read_slot;
  assign read_group = 8'd1 << read_slot[8:6];

  // TIMER READS
  logic       timer_valid;
  logic [3:0] timer_ctx;
  logic [4:0] timer_macro;
  logic [7:0] timer_addr;
  logic       timer_bank_grant;
  logic       timer_rsp_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] timer_rsp_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] timer_ctx_1;
  logic [3:0] timer_ctx_2;
  logic [3:0] timer_rotation;
  logic [3:0] timer_pick;
  logic       timer_found;
  logic [CONTEXTS-1:0][4:0] timer_macros;
  logic [CONTEXTS-1:0][7:0] timer_addrs;
  logic [4:0] timer_map_macro;
  logic [7:0] timer_map_addr;

  always_comb begin
    timer_found = 1'b0;
    timer_pick = 4'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!timer_found && timer_request[c] && 4'(c) >= timer_rotation) begin
        timer_pick = 4'(c);
        timer_found = 1'b1;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!timer_found && timer_request[c]) begin
        timer_pick = 4'(c);
        timer_found = 1'b1;
      end
    end
    timer_map_macro = timer_macros[0];
    timer_map_addr = timer_addrs[0];
    for (int c = 0; c < CONTEXTS; c++) begin
      if (timer_pick == 4'(c)) begin
        timer_map_macro = timer_macros[c];
        timer_map_addr = timer_addrs[c];
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      timer_grant[c] = timer_found & (~timer_valid | timer_bank_grant) & (timer_pick == 4'(c));
    end
  end

  // Each window's request is mapped to its macro before the round robin, with the context fixed
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_timer_map
    rx_desc_map #(.CONTEXTS(CONTEXTS)) u_timer_map (
      .ctx   (4'(c)),
      .slot  (timer_slot[c]),
      .macro (timer_macros[c]),
      .addr  (timer_addrs[c])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_valid <= 1'b0;
      timer_ctx <= 4'd0;
      timer_macro <= 5'd0;
      timer_addr <= 8'd0;
      timer_rotation <= 4'd0;
      timer_ctx_1 <= 4'd0;
      timer_ctx_2 <= 4'd0;
    end else begin
      if (timer_bank_grant) begin
        timer_valid <= 1'b0;
      end
      if (|timer_grant) begin
        timer_valid <= 1'b1;
        timer_ctx <= timer_pick;
        timer_macro <= timer_map_macro;
        timer_addr <= timer_map_addr;
        timer_rotation <= (timer_pick == 4'(CONTEXTS - 1)) ? 4'd0 : timer_pick + 4'd1;
      end
      timer_ctx_1 <= timer_ctx;
      timer_ctx_2 <= timer_ctx_1;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      timer_response[c] = timer_rsp_valid & (timer_ctx_2 == 4'(c));
    end
  end

  assign timer_time = timer_rsp_data[27:12];

  // DESCRIPTORS
  rx_desc_banks #(.CONTEXTS(CONTEXTS)) u_desc (
    .clk                 (clk),
    .rst                 (rst),
    .arrival_valid       (desc_valid),
    .arrival_write       (desc_write),
    .arrival_macro       (desc_macro),
    .arrival_addr        (desc_addr),
    .arrival_wdata       (desc_wdata),
    .arrival_rsp_valid   (desc_rsp_valid),
    .arrival_rsp_data    (desc_rsp_data),
    .fetch_valid         (fetch_valid),
    .fetch_macro         (fetch_macro),
    .fetch_addr          (fetch_addr),
    .fetch_grant         (fetch_grant),
    .fetch_rsp_valid     (fetch_rsp_valid),
    .fetch_rsp_data      (fetch_rsp_data),
    .fetch_rsp_bank_next (fetch_rsp_bank_next),
    .timer_valid         (timer_valid),
    .timer_macro         (timer_macro),
    .timer_addr          (timer_addr),
    .timer_grant         (timer_bank_grant),
    .timer_rsp_valid     (timer_rsp_valid),
    .timer_rsp_data      (timer_rsp_data),
    .busy                (desc_busy)
  );

  // CELLS
  cell_alloc u_alloc (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .offer_valid   (offer_valid),
    .offer_cell    (offer_cell),
    .offer_bank    (offer_bank),
    .consume_valid (consume_valid),
    .consume_index (consume_index),
    .free_valid    (free_valid),
    .free_cell     (free_cell),
    .busy          (alloc_busy)
  );

  // RELEASE
  release_unit #(.CONTEXTS(CONTEXTS)) u_release (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (test_en),
    .ptr_seq             (win_ptr_seq),
    .rd_seq              (win_rd_seq),
    .read_issue          (read_issue),
    .lost                (lost),
    .lookahead           (lookahead),
    .fast_valid          (fast_valid),
    .fast_ctx            (fast_ctx),
    .fast_seq            (fast_seq),
    .fast_cell           (fast_cell),
    .offer_bank          (offer_bank),
    .wr_offer            (wr_offer),
    .wr_bank             (wr_bank),
    .fetch_valid         (fetch_valid),
    .fetch_macro         (fetch_macro),
    .fetch_addr          (fetch_addr),
    .fetch_grant         (fetch_grant),
    .fetch_rsp_valid     (fetch_rsp_valid),
    .fetch_rsp_data      (fetch_rsp_data),
    .fetch_rsp_bank_next (fetch_rsp_bank_next),
    .rd_valid            (rd_valid),
    .rd_cell             (rd_cell),
    .rd_tag              (rd_tag),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data),
    .rd_data_tag         (rd_data_tag),
    .free_valid          (free_valid),
    .free_cell           (free_cell),
    .avoid_banks         (avoid_banks),
    .sw_out_valid        (sw_out_valid),
    .sw_out_ready        (sw_out_ready),
    .sw_out_ctx          (sw_out_ctx),
    .sw_out_data         (sw_out_data),
    .delivered           (count_delivered),
    .busy                (release_busy)
  );

  // CLOCK GATE
  assign busy = arrival_busy | (|window_busy) | timer_valid | desc_busy | alloc_busy | release_busy;

endmodule
