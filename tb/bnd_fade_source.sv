module bnd_fade_source (
  input  logic        core_clk,
  output logic        fade_valid,
  output logic [63:0] fade_data
);

  import bnd_model_pkg::*;

  real core_ns = 0.68;
  bit noise = 1;                           // random data while valid is low
  int updates = 0;
  bit [31:0] random_state = 32'h6A09_E667;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    fade_valid = 0;
    fade_data = '0;
  end

  always @(posedge core_clk) begin
    #(core_ns / 4.0);
    if (!fade_valid && noise) begin
      fade_data = {next_random(), next_random()};
    end
  end

  // The same update held for several cycles, from the next edge on.
  task automatic send_cycles(int laser_weight, int eb_weight, int laser_fade, int eb_fade, int cycles);
    @(posedge core_clk);
    #(core_ns / 4.0 + 0.01);
    fade_valid = 1;
    fade_data = {next_random(), 8'(eb_fade), 8'(laser_fade), 8'(eb_weight), 8'(laser_weight)};
    repeat (cycles) @(posedge core_clk);
    scoreboard.set_fade(laser_weight, eb_weight, laser_fade, eb_fade, $realtime);
    updates++;
    #(core_ns / 4.0 + 0.01);
    fade_valid = 0;
  endtask

  // One update, sampled at the next edge; the reserved bits carry noise.
  task automatic send(int laser_weight, int eb_weight, int laser_fade, int eb_fade);
    @(posedge core_clk);
    #(core_ns / 4.0 + 0.01);
    fade_valid = 1;
    fade_data = {next_random(), 8'(eb_fade), 8'(laser_fade), 8'(eb_weight), 8'(laser_weight)};
    @(posedge core_clk);
    scoreboard.set_fade(laser_weight, eb_weight, laser_fade, eb_fade, $realtime);
    updates++;
    #(core_ns / 4.0 + 0.01);
    fade_valid = 0;
  endtask

  function automatic void restart();
    noise = 1;
    updates = 0;
    fade_valid = 0;
    fade_data = '0;
  endfunction

endmodule
