// Kit cells that the RTL instantiates under low-Vt names, mapped onto the kit's regular-Vt models.
module AO222x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2, input C1, input C2);
  AO222x2_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2), .C1(C1), .C2(C2));
endmodule

module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  AO22x1_ASAP7_75t_R u_cell (.Y(Y), .A1(A1), .A2(A2), .B1(B1), .B2(B2));
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module INVx1_ASAP7_75t_L (output Y, input A);
  INVx1_ASAP7_75t_R u_cell (.Y(Y), .A(A));
endmodule

// Single-port SRAMs of the kit with the pins of their LEF. A write replaces the word, where the kit's model ORs it in.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0] addr_in,
  input                   we_in,
  input      [255:0] wd_in,
  input                   clk,
  input                   ce_in
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule

module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0] addr_in,
  input                   we_in,
  input      [33:0] wd_in,
  input                   clk,
  input                   ce_in
);

  reg [33:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0] addr_in,
  input                   we_in,
  input      [31:0] wd_in,
  input                   clk,
  input                   ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
