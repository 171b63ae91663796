module bnd_switch_sink (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         sw_out_valid,
  output logic         sw_out_ready,
  input  logic [3:0]   sw_out_ctx,
  input  logic [255:0] sw_out_data
);

  import bnd_model_pkg::*;

  real core_ns = 0.68;
  int ready_percent = 100;
  bit hold = 0;
  bit force_ready = 0;
  longint cycle = 0;
  longint delivered = 0;
  bit record = 0;
  int record_context = 0;
  longint record_cycles[$];
  bit [31:0] random_state = 32'h2545_F491;

  // From a random start sw_out means nothing until the core reset has reached the release registers:
  // the reset pin is held for two edges of the synchroniser and one of the registers behind it.
  int reset_edges = 0;
  bit armed = 0;

  bit stalled = 0;
  logic [3:0] stalled_ctx = '0;
  logic [255:0] stalled_data = '0;
  real last_edge = 0.0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    sw_out_ready = 0;
  end

  always @(posedge core_clk) begin
    last_edge = $realtime;
  end

  // sw_out comes from registers, and only sw_out_valid falls when rst_core_n is asserted
  logic seen_valid = 0;
  logic [3:0] seen_ctx = '0;
  logic [255:0] seen_data = '0;

  always @(sw_out_valid or sw_out_ctx or sw_out_data) begin
    if ($realtime != last_edge && $realtime > 0.0 &&
        !(seen_valid === 1'b1 && sw_out_valid === 1'b0 && rst_core_n === 1'b0 &&
          sw_out_ctx === seen_ctx && sw_out_data === seen_data)) begin
      scoreboard.now_ns = $realtime;
      scoreboard.error("sw_out changed between clock edges");
    end
    seen_valid = sw_out_valid;
    seen_ctx = sw_out_ctx;
    seen_data = sw_out_data;
  end

  always @(posedge core_clk) begin
    cycle++;
    scoreboard.now_ns = $realtime;
    reset_edges = rst_core_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3) begin
      armed = 1;
    end

    // an offered packet stays until it is taken
    if (stalled && rst_core_n) begin
      if (!sw_out_valid || sw_out_ctx != stalled_ctx || sw_out_data != stalled_data) begin
        scoreboard.error("sw_out withdrew or changed a packet that was not taken");
      end
    end
    if (armed && sw_out_valid && sw_out_ready) begin
      scoreboard.sw_out(sw_out_ctx, sw_out_data, $realtime);
      delivered++;
      if (record && sw_out_ctx == record_context) begin
        record_cycles.push_back(cycle);
      end
    end
    stalled = armed && sw_out_valid && !sw_out_ready && rst_core_n;
    stalled_ctx = sw_out_ctx;
    stalled_data = sw_out_data;

    #(core_ns / 4.0);
    if (force_ready) begin
      sw_out_ready = 1;
    end else if (hold) begin
      sw_out_ready = 0;
    end else begin
      sw_out_ready = int'(next_random() % 100) < ready_percent;
    end
  end

  // Back to the state at time 0, the random state aside.
  function automatic void restart();
    ready_percent = 100;
    hold = 0;
    force_ready = 0;
    cycle = 0;
    delivered = 0;
    record = 0;
    record_context = 0;
    record_cycles.delete();
    reset_edges = 0;
    armed = 0;
    stalled = 0;
    stalled_ctx = '0;
    stalled_data = '0;
    sw_out_ready = 0;
  endfunction

endmodule
