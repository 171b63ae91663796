// E-band deframer: gathers frames from the 64-bit words of the receive FIFO and checks them.
module eb_deframer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // FIFO READ PORT
  input  logic         fifo_empty,
  output logic         fifo_read,
  input  logic [63:0]  fifo_data,
  input  logic [1:0]   fifo_side,      // {word ok, group start}, the cycle after the read

  // FRAMES
  output logic         frame_valid,
  output logic [287:0] frame,
  output logic [31:0]  frame_header,
  output logic [63:0]  frame_block,
  output logic [7:0]   frame_crc,      // computed check byte, compared by the consumer
  input  logic         frame_take,

  // COUNTER EVENTS
  output logic         good_event,
  output logic         bad_event,

  // CLOCK GATE
  output logic         busy
);

  // A group is two frames in nine words: frame 0 ends in the low half of word 4, frame 1 fills the
  // high half of word 4 and words 5 to 8.

  // WORD STAGE
  logic       pending;
  logic [3:0] index;
  logic       open;            // next word continues the group: not hunting, below word 8
  logic       ending;          // such a word would be word 4 or 8 and complete a frame
  logic       group;
  logic       word_ok;
  logic [3:0] word_index;
  logic       completes;
  logic       discard;

  assign group = fifo_side[0];
  assign word_ok = fifo_side[1];
  assign word_index = group ? 4'd0 : index + 4'd1;
  assign discard = pending & (~word_ok | (~group & ~open));
  assign completes = pending & word_ok & ~group & ending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      index <= '0;
      open <= 1'b0;
      ending <= 1'b0;
    end else begin
      pending <= fifo_read;
      if (pending) begin
        index <= word_index;
        open <= ~discard & (word_index != 4'd8);
        ending <= ~discard & ((word_index == 4'd3) | (word_index == 4'd7));
      end
    end
  end

  // ASSEMBLY STAGE
  logic         word_valid;
  logic         word_completes;
  logic         word_discard;
  logic [3:0]   word_position;
  logic [63:0]  word;
  logic [31:0]  gathered [8];
  logic [1:0]   free;
  logic         move;
  logic         new_frame;
  logic [287:0] assembled;
  logic         word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_completes <= 1'b0;
      word_discard <= 1'b0;
    end else if (move | ~word_valid) begin
      word_valid <= pending;
      word_completes <= completes;
      word_discard <= discard;
    end
  end

  bnd_icg u_word_icg (
    .clk     (clk),
    .en      (pending),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= fifo_data;
    word_position <= word_index;
  end

  always_comb begin
    if (word_position == 4'd4) begin
      assembled = {word[31:0], gathered[7], gathered[6], gathered[5], gathered[4],
                   gathered[3], gathered[2], gathered[1], gathered[0]};
    end else begin
      assembled = {word, gathered[6], gathered[5], gathered[4], gathered[3],
                   gathered[2], gathered[1], gathered[0]};
    end
  end

  // The check byte is computed here and queued with the frame; the arrival stage compares it
  logic [7:0] assembled_crc;

  frame_crc u_crc (
    .frame (assembled),
    .crc   (assembled_crc)
  );

  // A word that completes a frame waits while the output has no free entry
  logic held_up;

  assign held_up = word_valid & word_completes & (free == 2'd0);
  assign move = word_valid & ~held_up;
  assign new_frame = move & word_completes;

  // GATHER REGISTER
  // Slice s of 32 bits takes word half h at word position p (frame 0: p = s/2, frame 1: slice 0 at 4)
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic        slice_clk;
    logic        slice_load;
    logic        high_half;
    logic [31:0] slice;

    always_comb begin
      slice_load = 1'b0;
      high_half = 1'b0;
      if (word_position == 4'(s / 2)) begin
        slice_load = 1'b1;
        high_half = (s % 2) == 1;
      end
      if (s == 0 && word_position == 4'd4) begin
        slice_load = 1'b1;
        high_half = 1'b1;
      end
      if (s >= 1 && s <= 6 && word_position == 4'(5 + (s - 1) / 2)) begin
        slice_load = 1'b1;
        high_half = ((s - 1) % 2) == 1;
      end
    end

    bnd_icg u_icg (
      .clk     (clk),
      .en      (move & ~word_discard & slice_load),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= high_half ? word[63:32] : word[31:0];
    end

    assign gathered[s] = slice;
  end

  // READ ISSUE
  // The register file output is captured exactly once, so a read is issued only if the word stage will
  // move on in the next cycle: the word now in it is not held up, and the word behind it will find room
  logic room_next;

  assign room_next = (free == 2'd2) | ((free == 2'd1) & ~(word_valid & word_completes));
  assign fifo_read = ~rst & ~fifo_empty & ~held_up & (~completes | room_next);

  // OUTPUT
  frame_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .in_load      (new_frame),
    .in_frame     (assembled),
    .in_crc       (assembled_crc),
    .free         (free),
    .frame_valid  (frame_valid),
    .frame        (frame),
    .frame_header (frame_header),
    .frame_block  (frame_block),
    .frame_crc    (frame_crc),
    .frame_take   (frame_take)
  );

  // COUNTER EVENTS
  // The check of a completed frame is registered and compared a cycle later; counts trail by two cycles
  logic       checked;
  logic       dropped;
  logic [7:0] checked_crc;
  logic [7:0] checked_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b0;
      dropped <= 1'b0;
      good_event <= 1'b0;
      bad_event <= 1'b0;
    end else begin
      checked <= new_frame;
      dropped <= move & word_discard;
      good_event <= checked & (checked_crc == checked_byte);
      bad_event <= dropped | (checked & (checked_crc != checked_byte));
    end
  end

  always_ff @(posedge clk) begin
    if (new_frame) begin
      checked_crc <= assembled_crc;
      checked_byte <= assembled[bnd_pkg::HDR_CHECK_LSB +: 8];
    end
  end

  // CLOCK GATE TERMS
  assign busy = pending | word_valid | frame_valid | checked | dropped | good_event | bad_event;

endmodule
