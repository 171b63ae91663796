// Toggle handshakes between hclk and core_clk for the configuration and the counter snapshot.
module cfg_sync
  import bnd_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                       test_en,

  // HCLK SIDE
  input  logic                       hclk,
  input  logic                       h_rst,
  output logic                       core_rst_h,     // core reset seen in hclk
  output logic                       core_need_h,    // core waits for its first configuration
  input  logic                       cfg_send,
  input  logic                       cfg_answer,     // the transfer answers core_need_h
  input  logic [3:0]                 cfg_ctrl_h,
  input  logic [15:0]                cfg_timeout_h,
  input  logic [CONTEXTS-1:0][7:0]   cfg_thresh_h,
  input  logic [EPOCH_BITS-1:0]      cfg_epoch_h,
  output logic                       cfg_busy,
  input  logic                       snap_start,
  input  logic [7:0]                 snap_sel_h,
  output logic                       snap_busy,

  // CORE SIDE
  input  logic                       core_clk,
  input  logic                       core_rst,
  output logic [3:0]                 cfg_ctrl,       // a cycle after the rest is loaded
  output logic [15:0]                cfg_timeout_less, // max(TIMEOUT, 1) - 1
  output logic [CONTEXTS-1:0][7:0]   cfg_thresh,
  output logic [EPOCH_BITS-1:0]      cfg_epoch,
  output logic                       cfg_loaded,     // answer received since core reset
  output logic                       cfg_update,     // the configuration was loaded at the last edge
  output logic                       snap_take,
  output logic [7:0]                 snap_sel,
  output logic                       snap_capture    // the cycle after snap_take
);

  localparam int CFG_BITS = 1 + EPOCH_BITS + 8 * CONTEXTS + 16 + 4;

  // TOGGLES
  logic cfg_req_h;
  logic cfg_ack_h;
  logic cfg_req_c;
  logic cfg_ack_c;
  logic snap_req_h;
  logic snap_ack_h;
  logic snap_req_c;
  logic snap_ack_c;

  // RESETS ACROSS
  logic h_rst_c;

  bnd_sync #(.WIDTH(1), .STAGES(2)) u_core_rst_h_sync (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_rst_h)
  );

  bnd_sync #(.WIDTH(1), .STAGES(3)) u_h_rst_c_sync (
    .clk (core_clk),
    .d   (h_rst),
    .q   (h_rst_c)
  );

  // Either side's reset clears both toggles, so the handshakes restart together
  logic link_rst_h;
  logic link_rst_c;

  assign link_rst_h = h_rst | core_rst_h;
  assign link_rst_c = core_rst | h_rst_c;

  // CONFIGURATION: HCLK SIDE
  // The vector is copied at the request, so that hclk's own reset cannot change it while the core copies it.
  logic [CFG_BITS-1:0] cfg_hold_q;
  logic                cfg_hold_clk;

  always_ff @(posedge hclk) begin
    if (link_rst_h) begin
      cfg_req_h <= 1'b0;
    end else if (cfg_send) begin
      cfg_req_h <= ~cfg_req_h;
    end
  end

  bnd_icg u_cfg_hold_icg (
    .clk     (hclk),
    .en      (cfg_send),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (cfg_hold_clk)
  );

  // The held word carries max(TIMEOUT, 1) - 1, formed here on hclk, which the windows compare with
  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_q <= {cfg_answer, cfg_epoch_h, cfg_thresh_h,
                   (cfg_timeout_h == '0) ? 16'd0 : cfg_timeout_h - 16'd1, cfg_ctrl_h};
  end

  bnd_sync #(.WIDTH(1), .STAGES(2)) u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack_c),
    .q   (cfg_ack_h)
  );

  assign cfg_busy = cfg_req_h != cfg_ack_h;

  // CONFIGURATION: CORE SIDE
  logic                     cfg_capture;
  logic                     hold_answer;
  logic [EPOCH_BITS-1:0]    hold_epoch;
  logic [CONTEXTS-1:0][7:0] hold_thresh;
  logic [15:0]              hold_timeout_less;
  logic [3:0]               hold_ctrl;
  logic                     cfg_clk;
  logic                     answered_c;
  logic                     need_c;
  logic [3:0]               ctrl_q;

  bnd_sync #(.WIDTH(1), .STAGES(3)) u_cfg_req_sync (
    .clk (core_clk),
    .d   (cfg_req_h),
    .q   (cfg_req_c)
  );

  assign cfg_capture = (cfg_req_c != cfg_ack_c) & ~link_rst_c;
  assign {hold_answer, hold_epoch, hold_thresh, hold_timeout_less, hold_ctrl} = cfg_hold_q;

  always_ff @(posedge core_clk) begin
    if (link_rst_c) begin
      cfg_ack_c <= 1'b0;
    end else begin
      cfg_ack_c <= cfg_req_c;
    end
  end

  bnd_icg u_cfg_icg (
    .clk     (core_clk),
    .en      (cfg_capture),
    .rst     (core_rst),
    .test_en (test_en),
    .gclk    (cfg_clk)
  );

  // Until the first transfer the core runs on the register reset values
  always_ff @(posedge cfg_clk) begin
    if (core_rst) begin
      ctrl_q <= CTRL_RESET[3:0];
      cfg_thresh <= {CONTEXTS{THRESH_RESET}};
    end else begin
      ctrl_q <= hold_ctrl;
      cfg_thresh <= hold_thresh;
    end
  end

  // THRESH and TIMEOUT reach decisions through registers that judge them a cycle ahead (the duplicate
  // flags and the windows' aged flags), so they act from the edge after the load. The enables go out
  // through a copy, so that they act from that same edge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_ctrl <= CTRL_RESET[3:0];
    end else begin
      cfg_ctrl <= ctrl_q;
    end
  end

  // The timeout limit feeds only the reorder windows. It loads at the same edges as the rest but
  // on the plain clock, so that placement is free to put it beside the windows.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_timeout_less <= TIMEOUT_RESET - 16'd1;
    end else if (cfg_capture) begin
      cfg_timeout_less <= hold_timeout_less;
    end
  end

  // The transmit epoch changes only with the answer to the request after a core reset
  always_ff @(posedge cfg_clk) begin
    if (core_rst) begin
      cfg_epoch <= '0;
    end else if (hold_answer) begin
      cfg_epoch <= hold_epoch;
    end
  end

  // The request stays up until answered, so hclk sees it however long its own reset lasts
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      answered_c <= 1'b0;
      need_c <= 1'b0;
    end else begin
      answered_c <= answered_c | (cfg_capture & hold_answer);
      need_c <= ~(answered_c | (cfg_capture & hold_answer));
    end
  end

  bnd_sync #(.WIDTH(1), .STAGES(2)) u_need_sync (
    .clk (hclk),
    .d   (need_c),
    .q   (core_need_h)
  );

  assign cfg_loaded = answered_c;

  // Load flag for the coarse clock gates of the configuration's users
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_update <= 1'b0;
    end else begin
      cfg_update <= cfg_capture;
    end
  end

  // SNAPSHOT: HCLK SIDE
  logic [7:0] snap_sel_q;
  logic       snap_sel_clk;

  always_ff @(posedge hclk) begin
    if (link_rst_h) begin
      snap_req_h <= 1'b0;
    end else if (snap_start) begin
      snap_req_h <= ~snap_req_h;
    end
  end

  bnd_icg u_snap_sel_icg (
    .clk     (hclk),
    .en      (snap_start),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (snap_sel_clk)
  );

  always_ff @(posedge snap_sel_clk) begin
    snap_sel_q <= snap_sel_h;
  end

  bnd_sync #(.WIDTH(1), .STAGES(2)) u_snap_ack_sync (
    .clk (hclk),
    .d   (snap_ack_c),
    .q   (snap_ack_h)
  );

  assign snap_busy = snap_req_h != snap_ack_h;

  // SNAPSHOT: CORE SIDE

  bnd_sync #(.WIDTH(1), .STAGES(3)) u_snap_req_sync (
    .clk (core_clk),
    .d   (snap_req_h),
    .q   (snap_req_c)
  );

  // The counters decode the selection at snap_take and capture the value one cycle later, so the
  // acknowledge toggles at the end of the capture cycle.
  assign snap_take = (snap_req_c != snap_ack_c) & ~snap_capture & ~link_rst_c;
  assign snap_sel = snap_sel_q;

  always_ff @(posedge core_clk) begin
    if (link_rst_c) begin
      snap_ack_c <= 1'b0;
      snap_capture <= 1'b0;
    end else begin
      snap_capture <= snap_take;
      if (snap_capture) begin
        snap_ack_c <= snap_req_c;
      end
    end
  end

endmodule
