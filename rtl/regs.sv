// AHB-Lite register slave on hclk: configuration, transmit epoch and counter reads.
module regs
  import bnd_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                     hclk,
  input  logic                     h_rst,
  input  logic                     test_en,

  // AHB-LITE
  input  logic                     hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              haddr,          // word accesses, [1:0] ignored
  input  logic [2:0]               hsize,          // every access is taken as a word
  input  logic [31:0]              hwdata,
  input  logic [1:0]               htrans,         // BUSY is taken as IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     hwrite,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic [31:0]              hrdata,
  output logic                     hresp,

  // CONFIGURATION TRANSFER
  input  logic                     core_rst_h,
  input  logic                     core_need_h,
  input  logic                     cfg_busy,
  output logic                     cfg_send,
  output logic                     cfg_answer,
  output logic [3:0]               cfg_ctrl,
  output logic [15:0]              cfg_timeout,
  output logic [CONTEXTS-1:0][7:0] cfg_thresh,
  output logic [EPOCH_BITS-1:0]    cfg_epoch,

  // COUNTER SNAPSHOT
  output logic                     snap_start,
  output logic [7:0]               snap_sel,
  input  logic                     snap_busy,
  input  logic [31:0]              snap_value
);

  // WORD ADDRESSES
  localparam int ID_WORD = int'(REG_ID[11:2]);
  localparam int PARAMS_WORD = int'(REG_PARAMS[11:2]);
  localparam int CTRL_WORD = int'(REG_CTRL[11:2]);
  localparam int TIMEOUT_WORD = int'(REG_TIMEOUT[11:2]);
  localparam int EPOCH_WORD = int'(REG_EPOCH[11:2]);
  localparam int THRESH_WORD = int'(REG_THRESH[11:2]);
  localparam int COUNT_WORD = int'(REG_COUNT[11:2]);
  localparam int SKEW_WORD = int'(REG_SKEW[11:2]);

  function automatic logic is_thresh(logic [9:0] word);
    return int'(word) >= THRESH_WORD && int'(word) < THRESH_WORD + CONTEXTS;
  endfunction

  function automatic logic is_count(logic [9:0] word);
    return int'(word) >= COUNT_WORD && int'(word) < COUNT_WORD + COUNTERS;
  endfunction

  // COUNT comes first where the two windows overlap
  function automatic logic is_skew(logic [9:0] word);
    return !is_count(word) && int'(word) >= SKEW_WORD && int'(word) < SKEW_WORD + CONTEXTS;
  endfunction

  function automatic logic is_config(logic [9:0] word);
    return int'(word) == CTRL_WORD || int'(word) == TIMEOUT_WORD || is_thresh(word);
  endfunction

  // ADDRESS PHASE
  logic [9:0] word;
  logic       transfer;
  logic       config_access;
  logic       snap_access;

  assign word = haddr[11:2];
  assign transfer = hsel & htrans[1] & hready;
  assign config_access = is_config(word);
  assign snap_access = is_count(word) | is_skew(word);
  assign snap_sel = is_count(word) ? {1'b0, 7'(int'(word) - COUNT_WORD)} : {1'b1, 7'(int'(word) - SKEW_WORD)};

  // DATA PHASE STATE
  typedef enum logic [2:0] {
    S_IDLE,
    S_WRITE,
    S_WRITE_WAIT,
    S_SNAP_WAIT,
    S_ERROR,
    S_ERROR_END
  } state_t;

  state_t     state_q;
  state_t     state_d;
  logic [9:0] word_q;
  logic       owe_q;                        // a transfer is owed to the core
  logic       answer_q;                     // the core asked for its first configuration
  logic       need_q;
  logic       write_busy;
  logic       snap_done;

  // A configuration write waits while a transfer is owed or in flight, including the one that a write in its data phase owes
  assign write_busy = owe_q | answer_q | cfg_busy | (state_q == S_WRITE);
  assign snap_done = (state_q == S_SNAP_WAIT) & ~snap_busy & ~core_rst_h;

  always_comb begin
    state_d = state_q;
    snap_start = 1'b0;
    case (state_q)
      S_IDLE, S_WRITE, S_ERROR_END: begin
        state_d = S_IDLE;
        if (transfer) begin
          if (hwrite) begin
            if (core_rst_h) begin
              state_d = S_ERROR;
            end else if (config_access) begin
              state_d = write_busy ? S_WRITE_WAIT : S_WRITE;
            end
          end else if (snap_access) begin
            if (core_rst_h) begin
              state_d = S_ERROR;
            end else begin
              state_d = S_SNAP_WAIT;
              snap_start = 1'b1;
            end
          end
        end
      end
      S_WRITE_WAIT: begin
        if (core_rst_h) begin
          state_d = S_ERROR;
        end else if (!write_busy) begin
          state_d = S_WRITE;
        end
      end
      S_SNAP_WAIT: begin
        if (core_rst_h) begin
          state_d = S_ERROR;
        end else if (!snap_busy) begin
          state_d = S_IDLE;
        end
      end
      S_ERROR: begin
        state_d = S_ERROR_END;
      end
      default: begin
        state_d = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      state_q <= S_IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      word_q <= '0;
    end else if (transfer && hreadyout) begin
      word_q <= word;
    end
  end

  // AHB RESPONSE
  assign hreadyout = ~h_rst & (state_q == S_IDLE || state_q == S_WRITE || state_q == S_ERROR_END);
  assign hresp = ~h_rst & (state_q == S_ERROR || state_q == S_ERROR_END);

  // CONFIGURATION REGISTERS
  logic [3:0]            ctrl_q;
  logic [15:0]           timeout_q;
  logic [7:0]            thresh_q [CONTEXTS];
  logic [EPOCH_BITS-1:0] epoch_q;
  logic                  write_clk;

  bnd_icg u_write_icg (
    .clk     (hclk),
    .en      (state_q == S_WRITE),
    .rst     (h_rst),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (h_rst) begin
      ctrl_q <= CTRL_RESET[3:0];
      timeout_q <= TIMEOUT_RESET;
      for (int c = 0; c < CONTEXTS; c++) begin
        thresh_q[c] <= THRESH_RESET;
      end
    end else begin
      if (int'(word_q) == CTRL_WORD) begin
        ctrl_q <= hwdata[3:0];
      end
      if (int'(word_q) == TIMEOUT_WORD) begin
        timeout_q <= hwdata[15:0];
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (int'(word_q) == THRESH_WORD + c) begin
          thresh_q[c] <= hwdata[7:0];
        end
      end
    end
  end

  // TRANSFER TO THE CORE
  // Every exit of the core reset brings a request; its answer carries the next epoch.
  assign cfg_send = (owe_q | answer_q) & ~cfg_busy & ~core_rst_h & (state_q != S_WRITE);
  assign cfg_answer = answer_q;
  assign cfg_ctrl = ctrl_q;
  assign cfg_timeout = timeout_q;
  assign cfg_epoch = epoch_q + EPOCH_BITS'(answer_q);

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_thresh
    assign cfg_thresh[c] = thresh_q[c];
  end

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      owe_q <= 1'b1;
      answer_q <= 1'b0;
      need_q <= 1'b0;
      epoch_q <= '0;
    end else begin
      owe_q <= (owe_q & ~cfg_send) | (state_q == S_WRITE);
      answer_q <= ~core_rst_h & ((answer_q & ~cfg_send) | (core_need_h & ~need_q));
      need_q <= core_need_h;
      if (cfg_send) begin
        epoch_q <= cfg_epoch;
      end
    end
  end

  // READ DATA
  logic [31:0] snap_q;
  logic        snap_clk;

  bnd_icg u_snap_icg (
    .clk     (hclk),
    .en      (snap_done),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_q <= snap_value;
  end

  always_comb begin
    hrdata = '0;
    if (int'(word_q) == ID_WORD) begin
      hrdata = ID_VALUE;
    end
    if (int'(word_q) == PARAMS_WORD) begin
      hrdata = 32'(CONTEXTS);
    end
    if (int'(word_q) == CTRL_WORD) begin
      hrdata = 32'(ctrl_q);
    end
    if (int'(word_q) == TIMEOUT_WORD) begin
      hrdata = 32'(timeout_q);
    end
    if (int'(word_q) == EPOCH_WORD) begin
      hrdata = 32'(epoch_q);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (int'(word_q) == THRESH_WORD + c) begin
        hrdata = 32'(thresh_q[c]);
      end
    end
    if (is_count(word_q) || is_skew(word_q)) begin
      hrdata = snap_q;
    end
  end

endmodule
