// Laser deframer: cuts frames out of the 256-bit words of the receive FIFO and checks them.
module laser_deframer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // FIFO READ PORT
  input  logic         fifo_empty,
  output logic         fifo_read,
  input  logic [255:0] fifo_data,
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

  // Frame k of a group starts at chunk k of word k and ends in chunk k of word k+1, so word n of a group
  // is rotated right by n chunks. The residue of word n then starts at chunk 0 and the tail of word n+1
  // sits in the top n+1 chunks.

  // WORD STAGE
  logic       pending;
  logic [3:0] index;
  logic       open;            // next word continues the group: not hunting, below word 8
  logic       group;
  logic       word_ok;
  logic [3:0] word_index;
  logic       completes;
  logic       discard;

  assign group = fifo_side[0];
  assign word_ok = fifo_side[1];
  assign word_index = group ? 4'd0 : index + 4'd1;
  assign completes = pending & word_ok & ~group & open;
  assign discard = pending & (~word_ok | (~group & ~open));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      index <= '0;
      open <= 1'b0;
    end else begin
      pending <= fifo_read;
      if (pending) begin
        index <= word_index;
        open <= ~discard & (word_index != 4'd8);
      end
    end
  end

  // ROTATION
  logic [31:0] rotated [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rotated[j] = '0;
      for (int n = 0; n < 8; n++) begin
        if (word_index[2:0] == n[2:0]) begin
          rotated[j] = fifo_data[32*((j+n)%8) +: 32];
        end
      end
    end
  end

  // ASSEMBLY STAGE
  logic        word_valid;
  logic        word_completes;
  logic        word_discard;
  logic [7:1]  from_residue;       // frame chunk k comes from the residue
  logic [31:0] word [8];
  logic [31:0] residue [8];
  logic [1:0]  free;
  logic        move;
  logic        new_frame;
  logic [287:0] assembled;
  logic        word_clk;
  logic        residue_clk;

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
    word <= rotated;
    for (int k = 1; k < 8; k++) begin
      from_residue[k] <= 32'(k) <= 32'd8 - 32'(word_index);
    end
  end

  always_comb begin
    assembled[31:0] = residue[0];
    for (int k = 1; k < 8; k++) begin
      assembled[32*k +: 32] = from_residue[k] ? residue[k] : word[k-1];
    end
    assembled[287:256] = word[7];
  end

  // CHECK BYTE
  // The check byte is queued with the frame and compared by the arrival stage. It is linear in the
  // frame bits, so it is the XOR of each chunk's share at its place in the frame. The residue's shares
  // are formed when the residue is loaded, which leaves only the word's shares for this cycle.
  logic [7:0]   residue_share [8];
  logic [7:0]   next_share [8];
  logic [287:0] word_part;
  logic [7:0]   word_crc;
  logic [7:0]   residue_crc;
  logic [7:0]   assembled_crc;

  for (genvar k = 0; k < 8; k++) begin : g_share
    frame_crc u_share (
      .frame (288'(word[k]) << (32 * k)),
      .crc   (next_share[k])
    );
  end

  always_comb begin
    word_part[31:0] = '0;
    for (int k = 1; k < 8; k++) begin
      word_part[32*k +: 32] = from_residue[k] ? 32'd0 : word[k-1];
    end
    word_part[287:256] = word[7];
    residue_crc = residue_share[0];
    for (int k = 1; k < 8; k++) begin
      residue_crc = residue_crc ^ (from_residue[k] ? residue_share[k] : 8'd0);
    end
  end

  frame_crc u_word_crc (
    .frame (word_part),
    .crc   (word_crc)
  );

  assign assembled_crc = word_crc ^ residue_crc;

  // A word that completes a frame waits while the output has no free entry
  logic held_up;

  assign held_up = word_valid & word_completes & (free == 2'd0);
  assign move = word_valid & ~held_up;
  assign new_frame = move & word_completes;

  bnd_icg u_residue_icg (
    .clk     (clk),
    .en      (move & ~word_discard),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= word;
    residue_share <= next_share;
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

  // CHECKS
  logic [7:0] direct_crc;

  frame_crc u_direct_crc (
    .frame (assembled),
    .crc   (direct_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst && word_valid && word_completes) begin
      assert (assembled_crc == direct_crc)
        else $error("laser_deframer: check byte from shares is wrong");
    end
  end

  // CLOCK GATE TERMS
  assign busy = pending | word_valid | frame_valid | checked | dropped | good_event | bad_event;

endmodule
