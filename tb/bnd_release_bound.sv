module bnd_release_bound #(
  parameter int BOUND = 12,
  parameter int READY_BEFORE = 16          // sw_out_ready high this many edges before the read, for the skid buffer
) (
  input  logic         core_clk,
  input  logic         core_rst,

  // DEFRAMERS
  input  logic         laser_clk,
  input  logic         laser_rst,
  input  logic         laser_read,
  input  logic         laser_move,
  input  logic         laser_new_frame,
  input  logic [287:0] laser_frame,
  input  logic         eb_clk,
  input  logic         eb_rst,
  input  logic         eb_read,
  input  logic         eb_move,
  input  logic         eb_new_frame,
  input  logic [287:0] eb_frame,

  // SWITCH OUT
  input  logic         sw_out_valid,
  input  logic         sw_out_ready,
  input  logic [3:0]   sw_out_ctx,
  input  logic [255:0] sw_out_data
);

  // EDGE COUNT
  // The deframers run on a gated copy of core_clk, whose edges come a few deltas after core_clk's, so
  // they read the count already advanced for their edge.
  longint edges = 0;
  longint not_ready_edge = 0;

  // READS OF WORDS STILL IN A DEFRAMER
  longint laser_reads[$];
  longint eb_reads[$];

  // FIRST READ OF EACH PACKET'S LAST WORD, BY TAG
  longint read_edge[int unsigned];
  bit seen_out[int unsigned];

  // LAST DELIVERY PER CONTEXT
  bit last_valid[16];
  int last_seq[16];
  int last_epoch[16];
  longint last_edge[16];

  // FIGURES
  int checked = 0;
  int worst = -1;
  int violations = 0;
  int unsigned worst_tag = 0;

  // A word leaves the word stage on move, and a frame that it completes is queued at that edge.
  function automatic void frame_seen(logic [287:0] frame, longint edge_read);
    int unsigned tag;
    tag = frame[63:32];
    if (!read_edge.exists(tag) || edge_read < read_edge[tag]) begin
      read_edge[tag] = edge_read;
    end
  endfunction

  always @(posedge laser_clk) begin
    longint word_read;
    if (laser_rst) begin
      laser_reads.delete();
    end else begin
      if (laser_move) begin
        if (laser_reads.size() == 0) begin
          $error("release bound: laser word moved with no read behind it");
        end else begin
          word_read = laser_reads.pop_front();
          if (laser_new_frame) frame_seen(laser_frame, word_read);
        end
      end
      if (laser_read) laser_reads.push_back(edges);
    end
  end

  always @(posedge eb_clk) begin
    longint word_read;
    if (eb_rst) begin
      eb_reads.delete();
    end else begin
      if (eb_move) begin
        if (eb_reads.size() == 0) begin
          $error("release bound: E-band word moved with no read behind it");
        end else begin
          word_read = eb_reads.pop_front();
          if (eb_new_frame) frame_seen(eb_frame, word_read);
        end
      end
      if (eb_read) eb_reads.push_back(edges);
    end
  end

  // SWITCH OUT
  // A packet is next in order when the previous number of its context and epoch left sw_out before the
  // read. Its latency counts the edges after the read edge up to the one that loads its beat into the
  // sw_out registers, so a read issued in cycle 0 and a beat registered in cycle 10 give 10.
  always @(posedge core_clk) begin
    int unsigned tag;
    int ctx;
    int seq;
    int epoch;
    int latency;
    edges++;
    if (core_rst) begin
      for (int c = 0; c < 16; c++) last_valid[c] = 0;
      read_edge.delete();
      seen_out.delete();
      not_ready_edge = edges;
    end else begin
      if (sw_out_valid && !seen_out.exists(sw_out_data[31:0])) begin
        tag = sw_out_data[31:0];
        seen_out[tag] = 1;
        ctx = sw_out_ctx;
        if (read_edge.exists(tag) && last_valid[ctx] && last_edge[ctx] < read_edge[tag] &&
            not_ready_edge < read_edge[tag] - READY_BEFORE && sw_out_ready) begin
          seq = last_seq[ctx];
          epoch = last_epoch[ctx];
          if (tag_matches(tag, ctx, (seq + 1) & 'hFFFF, epoch)) begin
            latency = int'(edges - read_edge[tag]) - 1;
            checked++;
            if (latency > worst) begin
              worst = latency;
              worst_tag = tag;
            end
            if (latency > BOUND) begin
              violations++;
              $error("release bound: ctx %0d seq %0d (tag %0d) registered on sw_out %0d cycles after the FIFO read of its last word, bound %0d",
                     ctx, (seq + 1) & 'hFFFF, tag, latency, BOUND);
            end
          end
        end
      end
      if (!sw_out_ready) not_ready_edge = edges;
      if (sw_out_valid && sw_out_ready) begin
        ctx = sw_out_ctx;
        last_valid[ctx] = header_known(sw_out_data[31:0]);
        if (last_valid[ctx]) begin
          last_seq[ctx] = header_seq[sw_out_data[31:0]];
          last_epoch[ctx] = header_epoch[sw_out_data[31:0]];
          last_edge[ctx] = edges;
        end
      end
    end
  end

  // HEADERS BY TAG
  int header_seq[int unsigned];
  int header_epoch[int unsigned];
  int header_ctx[int unsigned];

  always @(posedge laser_clk) begin
    if (!laser_rst && laser_move && laser_new_frame) keep_header(laser_frame);
  end

  always @(posedge eb_clk) begin
    if (!eb_rst && eb_move && eb_new_frame) keep_header(eb_frame);
  end

  function automatic void keep_header(logic [287:0] frame);
    int unsigned tag;
    tag = frame[63:32];
    header_seq[tag] = frame[15:0];
    header_epoch[tag] = frame[23:22];
    header_ctx[tag] = frame[19:16];
  endfunction

  function automatic bit header_known(int unsigned tag);
    return header_seq.exists(tag);
  endfunction

  function automatic bit tag_matches(int unsigned tag, int ctx, int seq, int epoch);
    return header_seq.exists(tag) && header_ctx[tag] == ctx && header_seq[tag] == seq && header_epoch[tag] == epoch;
  endfunction

  // RESULT
  // A run in which no packet qualified has not checked the bound, which counts as a failure.
  final begin
    $display("FIGURE release_worst_cycles %0d", worst);
    $display("release bound: %0d next-in-order packets checked, worst %0d cycles (tag %0d), %0d over %0d", checked,
             worst, worst_tag, violations, BOUND);
    if (checked == 0) begin
      $error("release bound: no next-in-order packet was checked");
    end
  end

endmodule

bind bnd bnd_release_bound u_release_bound (
  .core_clk        (core_clk),
  .core_rst        (core_rst),
  .laser_clk       (u_laser_rx.u_deframer.clk),
  .laser_rst       (u_laser_rx.u_deframer.rst),
  .laser_read      (u_laser_rx.u_deframer.fifo_read),
  .laser_move      (u_laser_rx.u_deframer.move),
  .laser_new_frame (u_laser_rx.u_deframer.new_frame),
  .laser_frame     (u_laser_rx.u_deframer.assembled),
  .eb_clk          (u_eb_rx.u_deframer.clk),
  .eb_rst          (u_eb_rx.u_deframer.rst),
  .eb_read         (u_eb_rx.u_deframer.fifo_read),
  .eb_move         (u_eb_rx.u_deframer.move),
  .eb_new_frame    (u_eb_rx.u_deframer.new_frame),
  .eb_frame        (u_eb_rx.u_deframer.assembled),
  .sw_out_valid    (sw_out_valid),
  .sw_out_ready    (sw_out_ready),
  .sw_out_ctx      (sw_out_ctx),
  .sw_out_data     (sw_out_data)
);
