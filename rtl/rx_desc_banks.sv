// Descriptor macros with a fixed-priority port arbiter: arrival, two fetch ports, timer reads.
module rx_desc_banks #(
  parameter int CONTEXTS = 8
) (
  input  logic             clk,
  input  logic             rst,

  // ARRIVAL PORT (never refused)
  input  logic             arrival_valid,
  input  logic             arrival_write,
  input  logic [4:0]       arrival_macro,
  input  logic [7:0]       arrival_addr,
  input  logic [33:0]      arrival_wdata,
  output logic             arrival_rsp_valid,
  output logic [33:0]      arrival_rsp_data,

  // FETCH PORTS (port 1 is granted only with or after port 0)
  input  logic [1:0]       fetch_valid,
  input  logic [1:0][4:0]  fetch_macro,
  input  logic [1:0][7:0]  fetch_addr,
  output logic [1:0]       fetch_grant,
  output logic [1:0]       fetch_rsp_valid,
  output logic [1:0][33:0] fetch_rsp_data,
  output logic [1:0][3:0]  fetch_rsp_bank_next,  // fetch_rsp_data[p][3:0] of the next cycle

  // TIMER PORT
  input  logic             timer_valid,
  input  logic [4:0]       timer_macro,
  input  logic [7:0]       timer_addr,
  output logic             timer_grant,
  output logic             timer_rsp_valid,
  output logic [33:0]      timer_rsp_data,

  // CLOCK GATE
  output logic             busy
);

  localparam int MACROS = 2 * CONTEXTS;

  // PORT ARBITRATION
  // Every request is decoded to its macro first, and each macro's enable and address are formed from
  // those flags alone. A refused fetch or timer read always meets a granted access on its macro, so only
  // port 1 behind a refused port 0 has to be kept off its macro.
  logic [MACROS-1:0]      arrival_hot;
  logic [1:0][MACROS-1:0] fetch_hot;
  logic [MACROS-1:0]      timer_hot;
  logic [1:0]             fetch_blocked;
  logic                   fetch_second;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      arrival_hot[m] = arrival_valid & (arrival_macro == 5'(m));
      timer_hot[m] = timer_valid & (timer_macro == 5'(m));
      for (int p = 0; p < 2; p++) begin
        fetch_hot[p][m] = fetch_valid[p] & (fetch_macro[p] == 5'(m));
      end
    end
    for (int p = 0; p < 2; p++) begin
      fetch_blocked[p] = |(arrival_hot & fetch_hot[p]);
    end
    fetch_grant[0] = fetch_valid[0] & ~fetch_blocked[0];
    fetch_second = ~fetch_valid[0] | ~fetch_blocked[0];
    fetch_grant[1] = fetch_valid[1] & ~fetch_blocked[1] & fetch_second;
    timer_grant = timer_valid & ~|(timer_hot & (arrival_hot | fetch_hot[0] | (fetch_hot[1] & {MACROS{fetch_second}})));
  end

  // MACROS
  logic [MACROS-1:0]       ram_ce;
  logic [MACROS-1:0]       ram_we;
  logic [MACROS-1:0][7:0]  ram_addr;
  logic [MACROS-1:0][33:0] ram_rdata;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      ram_ce[m] = arrival_hot[m] | fetch_hot[0][m] | (fetch_hot[1][m] & fetch_second) | timer_hot[m];
      ram_we[m] = arrival_hot[m] & arrival_write;
      if (arrival_hot[m]) begin
        ram_addr[m] = arrival_addr;
      end else if (fetch_hot[0][m]) begin
        ram_addr[m] = fetch_addr[0];
      end else if (fetch_hot[1][m] && fetch_second) begin
        ram_addr[m] = fetch_addr[1];
      end else begin
        ram_addr[m] = timer_addr;
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    bnd_ram_desc u_ram (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we[m]),
      .addr  (ram_addr[m]),
      .wdata (arrival_wdata),
      .rdata (ram_rdata[m])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fetch_valid[0] && fetch_valid[1] && fetch_macro[0] == fetch_macro[1]))
        else $error("rx_desc_banks: both fetch ports request one macro");
    end
  end

  // READ RETURN
  // The macro output goes through one mux level into the port register, so no logic follows it
  logic             arrival_read_q;
  logic [4:0]       arrival_macro_q;
  logic [1:0]       fetch_read_q;
  logic [1:0][4:0]  fetch_macro_q;
  logic             timer_read_q;
  logic [4:0]       timer_macro_q;

  // The cell bank of the next fetch response, for the release unit's compare one cycle ahead
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [3:0] returning;
      returning = '0;
      for (int m = 0; m < MACROS; m++) begin
        returning = returning | ({4{fetch_macro_q[p] == 5'(m)}} & ram_rdata[m][3:0]);
      end
      if (rst) begin
        fetch_rsp_bank_next[p] = 4'd0;
      end else if (fetch_read_q[p]) begin
        fetch_rsp_bank_next[p] = returning;
      end else begin
        fetch_rsp_bank_next[p] = fetch_rsp_data[p][3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_read_q <= 1'b0;
      fetch_read_q <= '0;
      timer_read_q <= 1'b0;
      arrival_rsp_valid <= 1'b0;
      fetch_rsp_valid <= '0;
      timer_rsp_valid <= 1'b0;
      arrival_macro_q <= '0;
      fetch_macro_q <= '0;
      timer_macro_q <= '0;
      arrival_rsp_data <= '0;
      fetch_rsp_data <= '0;
      timer_rsp_data <= '0;
    end else begin
      arrival_read_q <= arrival_valid & ~arrival_write;
      arrival_macro_q <= arrival_macro;
      fetch_read_q <= fetch_grant;
      fetch_macro_q <= fetch_macro;
      timer_read_q <= timer_grant;
      timer_macro_q <= timer_macro;
      arrival_rsp_valid <= arrival_read_q;
      fetch_rsp_valid <= fetch_read_q;
      timer_rsp_valid <= timer_read_q;
      for (int m = 0; m < MACROS; m++) begin
        if (arrival_read_q && arrival_macro_q == 5'(m)) begin
          arrival_rsp_data <= ram_rdata[m];
        end
        for (int p = 0; p < 2; p++) begin
          if (fetch_read_q[p] && fetch_macro_q[p] == 5'(m)) begin
            fetch_rsp_data[p] <= ram_rdata[m];
          end
        end
        if (timer_read_q && timer_macro_q == 5'(m)) begin
          timer_rsp_data <= ram_rdata[m];
        end
      end
    end
  end

  // CLOCK GATE TERMS
  assign busy = arrival_read_q | (|fetch_read_q) | timer_read_q;

endmodule
