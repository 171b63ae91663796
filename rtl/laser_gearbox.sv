// Laser transmit gearbox: packs 288-bit frames into 256-bit link words, one word per cycle.
module laser_gearbox (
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
  output logic [255:0] word,
  output logic         word_group,

  // CLOCK GATE
  output logic         busy
);

  // Frames start on 32-bit chunk boundaries; offset counts the chunks of the residue word already filled
  logic         held_valid;
  logic [287:0] held;
  logic         second;        // chunks 8:1 of the held frame make a whole word
  logic [2:0]   offset;
  logic [31:0]  residue [7];
  logic         space;
  logic         flush;
  logic         emit;
  logic         consume;
  logic         load;
  logic         residue_load;
  logic [31:0]  chunk [8];
  logic [31:0]  residue_next [7];

  // FIFO ROOM
  // The room flag is a cycle old and the word register writes a cycle late; the FIFO allows for both
  assign space = fifo_room;

  // A partial word with no frame behind it is flushed only while the FIFO is under half full. Above that
  // the link is busy for a while yet, and the next frame fills the word instead of padding.
  assign flush = fifo_low & (offset != 3'd0);
  assign emit = space & (second | held_valid | flush);
  assign consume = space & (second | (held_valid & (offset != 3'd7)));
  assign residue_load = space & ~second & held_valid & (offset != 3'd7);
  assign frame_ready = ~rst & (~held_valid | consume);
  assign load = frame_valid & frame_ready;

  // WORD BUILD
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      chunk[i] = '0;
      if (second) begin
        chunk[i] = held[32*(i+1) +: 32];
      end else begin
        for (int o = 0; o < 8; o++) begin
          if (offset == o[2:0]) begin
            if (i < o) begin
              chunk[i] = residue[i];
            end else if (held_valid) begin
              chunk[i] = held[32*(i-o) +: 32];
            end
          end
        end
      end
    end
  end

  // Chunks 8-o .. 8 of the frame stay behind for the next word
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      residue_next[j] = '0;
      for (int o = 0; o < 7; o++) begin
        if (offset == o[2:0] && j <= o) begin
          residue_next[j] = held[32*(j+8-o) +: 32];
        end
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      second <= 1'b0;
      offset <= '0;
      word_valid <= 1'b0;
    end else begin
      held_valid <= load | (held_valid & ~consume);
      word_valid <= emit;
      if (space) begin
        if (second) begin
          second <= 1'b0;
          offset <= '0;
        end else if (held_valid) begin
          second <= offset == 3'd7;
          offset <= (offset == 3'd7) ? 3'd7 : offset + 3'd1;
        end else if (flush) begin
          offset <= '0;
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
    .en      (residue_load),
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
    residue <= residue_next;
  end

  always_ff @(posedge word_clk) begin
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] <= chunk[i];
    end
    word_group <= ~second & held_valid & (offset == 3'd0);
  end

  // CLOCK GATE TERMS
  assign busy = held_valid | word_valid | second | (offset != 3'd0);

endmodule
