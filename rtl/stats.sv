// Event counters, read one at a time with the path skews through a snapshot register.
module stats
  import bnd_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       gate_rst,      // the reset from the gates' own synchroniser
  input  logic                       test_en,

  // EVENTS
  input  logic [COUNTERS-1:0][2:0]   count_inc,     // 0 to 4 events a cycle
  input  logic [CONTEXTS-1:0][15:0] skew,          // held by the reorder windows

  // SNAPSHOT
  input  logic                       snap_take,     // selection held
  input  logic [7:0]                 snap_sel,      // [7] skew, [6:0] counter or context
  input  logic                       snap_capture,  // the cycle after snap_take
  output logic [31:0]                snap_value
);

  localparam int CTX_GROUPS = CNT_GLOBAL_BASE / COUNT_PER_CTX;
  localparam int GROUPS = CTX_GROUPS + 1;

  // A per-context slot has a counter only for a built context, and the last slot is reserved
  function automatic bit counter_built(int index);
    if (index >= CNT_GLOBAL_BASE) begin
      return index < COUNTERS;
    end
    return (index / COUNT_PER_CTX < CONTEXTS) && (index % COUNT_PER_CTX != COUNT_PER_CTX - 1);
  endfunction

  function automatic int group_of(int index);
    return (index >= CNT_GLOBAL_BASE) ? CTX_GROUPS : index / COUNT_PER_CTX;
  endfunction

  // INCREMENT REGISTERS
  // Registered at the input, because the events come from every corner of the core.
  logic [2:0]        inc_q [COUNTERS];
  logic [GROUPS-1:0] group_active;
  logic [GROUPS-1:0] group_clk;
  logic              counter_clk;  // behind the counter gate

  always_comb begin
    group_active = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_built(i)) begin
        group_active[group_of(i)] = group_active[group_of(i)] | (|count_inc[i]) | (|inc_q[i]);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (g < CTX_GROUPS && g >= CONTEXTS) begin : g_none
      assign group_clk[g] = 1'b0;
    end else begin : g_gate
      bnd_icg u_inc_icg (
        .clk     (clk),
        .en      (group_active[g]),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (group_clk[g])
      );
    end
  end

  // COUNTERS
  // Each counter is split: the low byte adds the events, and its carry reaches the upper part a cycle
  // later. The true count is {high + carry, low}; the snapshot adds the carry once, after its mux.
  localparam int LOW_BITS = 8;
  localparam int HIGH_BITS = 32 - LOW_BITS;

  logic [LOW_BITS-1:0]  low_q [COUNTERS];
  logic [HIGH_BITS-1:0] high_q [COUNTERS];
  logic                 carry_q [COUNTERS];
  logic                 carry_sum [COUNTERS];   // carry out of this cycle's low sum

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    if (counter_built(i)) begin : g_built
      logic [2:0]          inc_reg_q;
      logic [LOW_BITS:0]   low_sum;
      logic [LOW_BITS-1:0] low_reg_q;
      logic                carry_reg_q;
      logic [HIGH_BITS-1:0] high_reg_q;
      logic                low_clk;
      logic                high_clk;
      localparam int GROUP = group_of(i);

      always_ff @(posedge group_clk[GROUP]) begin
        if (rst) begin
          inc_reg_q <= '0;
        end else begin
          inc_reg_q <= count_inc[i];
        end
      end

      assign low_sum = {1'b0, low_reg_q} + (LOW_BITS + 1)'(inc_reg_q);

      bnd_icg u_low_icg (
        .clk     (counter_clk),
        .en      (|inc_reg_q | carry_reg_q),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (low_clk)
      );

      always_ff @(posedge low_clk) begin
        if (rst) begin
          low_reg_q <= '0;
          carry_reg_q <= 1'b0;
        end else begin
          low_reg_q <= low_sum[LOW_BITS-1:0];
          carry_reg_q <= low_sum[LOW_BITS];
        end
      end

      bnd_icg u_high_icg (
        .clk     (counter_clk),
        .en      (carry_reg_q),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (high_clk)
      );

      always_ff @(posedge high_clk) begin
        if (rst) begin
          high_reg_q <= '0;
        end else begin
          high_reg_q <= high_reg_q + 1'b1;
        end
      end

      assign inc_q[i] = inc_reg_q;
      assign low_q[i] = low_reg_q;
      assign high_q[i] = high_reg_q;
      assign carry_q[i] = carry_reg_q;
      assign carry_sum[i] = low_sum[LOW_BITS];
    end else begin : g_none
      assign inc_q[i] = '0;
      assign low_q[i] = '0;
      assign high_q[i] = '0;
      assign carry_q[i] = 1'b0;
      assign carry_sum[i] = 1'b0;
    end
  end

  // COUNTER GATE
  // One gate over the counters, the snapshot register and their gates, open exactly when one of those
  // gates is. The increment registers and the selection flags keep gates of their own on the plain clock,
  // because their enables come from every corner of the core and from the crossing. An increment register
  // holds the last cycle's events and a carry register the carry of the last open cycle's sum, so two
  // flags loaded with the OR of the events and of the carries equal the OR of those registers.
  logic counter_enable;
  logic inc_any;
  logic inc_next;
  logic carry_any;
  logic carry_next;

  always_comb begin
    inc_next = 1'b0;
    carry_next = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_built(i)) begin
        inc_next = inc_next | (|count_inc[i]);
      end
      carry_next = carry_next | carry_sum[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_any <= 1'b0;
    end else begin
      inc_any <= inc_next;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      carry_any <= 1'b0;
    end else begin
      carry_any <= carry_next;
    end
  end

  assign counter_enable = inc_any | carry_any | snap_capture;

  bnd_icg u_counter_icg (
    .clk     (clk),
    .en      (counter_enable),
    .rst     (gate_rst),
    .test_en (test_en),
    .gclk    (counter_clk)
  );

  // SNAPSHOT REGISTER
  // The selection is decoded into one flag a counter at snap_take and the value is taken a cycle later,
  // at snap_capture, so that the crossing from hclk ends at the flags and the multiplexer starts at them.
  logic [COUNTERS-1:0]  pick_counter;
  logic [CONTEXTS-1:0]  pick_skew;
  logic                 pick_clk;
  logic [HIGH_BITS-1:0] pick_high;
  logic [LOW_BITS-1:0]  pick_low;
  logic                 pick_carry;
  logic [31:0]          snap_d;
  logic [31:0]          snap_q;
  logic                 snap_clk;

  bnd_icg u_pick_icg (
    .clk     (clk),
    .en      (snap_take),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      pick_counter[i] <= counter_built(i) && !snap_sel[7] && snap_sel[6:0] == 7'(i);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_skew[c] <= snap_sel[7] && snap_sel[6:0] == 7'(c);
    end
  end

  always_comb begin
    pick_high = '0;
    pick_low = '0;
    pick_carry = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_low = pick_low | ({LOW_BITS{pick_skew[c]}} & skew[c][LOW_BITS-1:0]);
      pick_high = pick_high | ({HIGH_BITS{pick_skew[c]}} & HIGH_BITS'(skew[c][15:LOW_BITS]));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      pick_high = pick_high | ({HIGH_BITS{pick_counter[i]}} & high_q[i]);
      pick_low = pick_low | ({LOW_BITS{pick_counter[i]}} & low_q[i]);
      pick_carry = pick_carry | (pick_counter[i] & carry_q[i]);
    end
    snap_d = {pick_high + HIGH_BITS'(pick_carry), pick_low};
  end

  bnd_icg u_snap_icg (
    .clk     (counter_clk),
    .en      (snap_capture),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_q <= snap_d;
  end

  assign snap_value = snap_q;

endmodule
