module bnd_switch_source (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         sw_in_ready,
  output logic         sw_in_valid,
  output logic [3:0]   sw_in_ctx,
  output logic [255:0] sw_in_data
);

  import bnd_model_pkg::*;

  real core_ns = 0.68;
  int load_percent = 0;                    // random offers while nothing is queued
  bit [15:0] contexts = 16'h00FF;
  int bad_context_percent = 0;
  bit noise = 1;                           // random lanes while valid is low
  bit record = 0;
  longint cycle = 0;
  longint accepted = 0;
  longint accept_cycles[$];
  int queued_contexts[$];
  bit [31:0] random_state = 32'h9E37_79B9;

  bit pending = 0;
  int pending_ctx = 0;
  int unsigned pending_tag = 0;
  real last_edge = 0.0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick_context();
    int c;
    if (bad_context_percent > 0 && int'(next_random() % 100) < bad_context_percent) begin
      return scoreboard.contexts + int'(next_random() % (16 - scoreboard.contexts));
    end
    if (contexts == 0) begin
      return 0;
    end
    do begin
      c = next_random() % 16;
    end while (!contexts[c]);
    return c;
  endfunction

  initial begin
    sw_in_valid = 0;
    sw_in_ctx = '0;
    sw_in_data = '0;
  end

  // sw_in_ready moves only at a clock edge, except that it falls when rst_core_n is asserted
  always @(posedge core_clk) begin
    last_edge = $realtime;
  end

  always @(sw_in_ready) begin
    if ($realtime != last_edge && $realtime > 0.0 && !(sw_in_ready === 1'b0 && rst_core_n === 1'b0)) begin
      scoreboard.now_ns = $realtime;
      scoreboard.error("sw_in_ready changed between clock edges");
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (sw_in_valid && sw_in_ready) begin
      scoreboard.sw_in_accept(pending_tag, pending_ctx, $realtime, !rst_core_n);
      accepted++;
      if (record) begin
        accept_cycles.push_back(cycle);
      end
      pending = 0;
    end
    #(core_ns / 4.0);
    if (!pending) begin
      if (queued_contexts.size() > 0) begin
        pending_ctx = queued_contexts.pop_front();
        pending = 1;
      end else if (load_percent > 0 && int'(next_random() % 100) < load_percent) begin
        pending_ctx = pick_context();
        pending = 1;
      end
      if (pending) begin
        pending_tag = scoreboard.new_tag();
      end
    end
    sw_in_valid = pending;
    if (pending) begin
      sw_in_ctx = 4'(pending_ctx);
      sw_in_data = payload_of(pending_tag);
    end else if (noise) begin
      sw_in_ctx = 4'(next_random());
      sw_in_data = {8{next_random()}};
    end
  end

  function automatic void queue_packets(int ctx, int count);
    for (int i = 0; i < count; i++) begin
      queued_contexts.push_back(ctx);
    end
  endfunction

  function automatic bit idle();
    return !pending && queued_contexts.size() == 0;
  endfunction

  // Back to the state at time 0, the random state aside.
  function automatic void restart();
    load_percent = 0;
    contexts = 16'h00FF;
    bad_context_percent = 0;
    noise = 1;
    record = 0;
    cycle = 0;
    accepted = 0;
    accept_cycles.delete();
    queued_contexts.delete();
    pending = 0;
    pending_ctx = 0;
    pending_tag = 0;
    sw_in_valid = 0;
  endfunction

endmodule
