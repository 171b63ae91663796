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

  // TIMER PORT
  input  logic             timer_valid,
  input  logic [4:0]       timer_macro,
  input  logic [7:0]       timer_addr,
  output logic             timer_grant,
  output logic             timer_rsp_valid,
  output logic [33:0]      timer_rsp_data
);

  localparam int MACROS = 2 * CONTEXTS;

  // PORT ARBITRATION
  logic [31:0] busy_arrival;
  logic [31:0] busy_fetch;

  always_comb begin
    busy_arrival = '0;
    busy_fetch = '0;
    if (arrival_valid) begin
      busy_arrival[arrival_macro] = 1'b1;
    end
    fetch_grant[0] = fetch_valid[0] & ~busy_arrival[fetch_macro[0]];
    fetch_grant[1] = fetch_valid[1] & ~busy_arrival[fetch_macro[1]] & (fetch_grant[0] | ~fetch_valid[0]);
    for (int p = 0; p < 2; p++) begin
      if (fetch_grant[p]) begin
        busy_fetch[fetch_macro[p]] = 1'b1;
      end
    end
    timer_grant = timer_valid & ~busy_arrival[timer_macro] & ~busy_fetch[timer_macro];
  end

  // MACROS
  logic [MACROS-1:0]       ram_ce;
  logic [MACROS-1:0]       ram_we;
  logic [MACROS-1:0][7:0]  ram_addr;
  logic [MACROS-1:0][33:0] ram_rdata;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      ram_ce[m] = 1'b0;
      ram_we[m] = 1'b0;
      ram_addr[m] = timer_addr;
      if (timer_grant && timer_macro == 5'(m)) begin
        ram_ce[m] = 1'b1;
      end
      for (int p = 1; p >= 0; p--) begin
        if (fetch_grant[p] && fetch_macro[p] == 5'(m)) begin
          ram_ce[m] = 1'b1;
          ram_addr[m] = fetch_addr[p];
        end
      end
      if (arrival_valid && arrival_macro == 5'(m)) begin
        ram_ce[m] = 1'b1;
        ram_we[m] = arrival_write;
        ram_addr[m] = arrival_addr;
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

  // READ RETURN
  // The macro output goes through one mux level into the port register, so no logic follows it
  logic             arrival_read_q;
  logic [4:0]       arrival_macro_q;
  logic [1:0]       fetch_read_q;
  logic [1:0][4:0]  fetch_macro_q;
  logic             timer_read_q;
  logic [4:0]       timer_macro_q;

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

endmodule
