// E-band transmit gearbox: sends 288-bit frames as 64-bit link words, one word per cycle.
module eb_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // FRAMES
  input  logic         frame_valid,
  input  logic [287:0] frame,
  output logic         frame_ready,

  // WORDS
  input  logic         fifo_room,
  input  logic         fifo_low,
  output logic         word_valid,
  output logic [63:0]  word,
  output logic         word_group,

  // CLOCK GATE
  output logic         busy
);

  // A frame at offset 0 gives four whole words and leaves 32 bits; a frame at offset 1 takes them first and gives five
  logic         held_valid;
  logic [287:0] held;
  logic [2:0]   index;         // word of the held frame
  logic         offset;
  logic [31:0]  residue;
  logic         space;
  logic         last;
  logic         flush;
  logic         emit;
  logic         consume;
  logic         load;
  logic [63:0]  word_next;

  // FIFO ROOM
  // The room flag is a cycle old and the word register writes a cycle late; the FIFO allows for both
  assign space = fifo_room;
  assign last = offset ? (index == 3'd4) : (index == 3'd3);

  // The residue is flushed alone only while the FIFO is under half full. Above that the next frame takes it.
  assign flush = fifo_low & offset;
  assign emit = space & (held_valid | flush);
  assign consume = space & held_valid & last;
  assign frame_ready = ~rst & (~held_valid | consume);
  assign load = frame_valid & frame_ready;

  // WORD BUILD
  always_comb begin
    word_next = {32'd0, residue};
    if (held_valid) begin
      if (offset) begin
        word_next = {held[31:0], residue};
        for (int k = 1; k < 5; k++) begin
          if (index == k[2:0]) begin
            word_next = held[64*k-32 +: 64];
          end
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (index == k[2:0]) begin
            word_next = held[64*k +: 64];
          end
        end
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      index <= '0;
      offset <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      held_valid <= load | (held_valid & ~consume);
      word_valid <= emit;
      if (space) begin
        if (held_valid) begin
          index <= last ? 3'd0 : index + 3'd1;
          offset <= last ? ~offset : offset;
        end else if (flush) begin
          offset <= 1'b0;
        end
      end
    end
  end

  // GATED REGISTERS
  logic held_clk;
  logic residue_clk;
  logic word_clk;

  bnd_icg u_held_icg (
    .clk     (clk),
    .en      (load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  bnd_icg u_residue_icg (
    .clk     (clk),
    .en      (consume & ~offset),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (residue_clk)
  );

  bnd_icg u_word_icg (
    .clk     (clk),
    .en      (emit),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= frame;
  end

  always_ff @(posedge residue_clk) begin
    residue <= held[287:256];
  end

  always_ff @(posedge word_clk) begin
    word <= word_next;
    word_group <= held_valid & ~offset & (index == 3'd0);
  end

  // CLOCK GATE TERMS
  assign busy = held_valid | word_valid | offset;

endmodule
