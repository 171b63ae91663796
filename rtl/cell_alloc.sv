// Cell allocator: per-bank free lists in the link memory, two fill slots and four cell offers.
module cell_alloc (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  // OFFERS
  output logic [3:0]       offer_valid,
  output logic [3:0][11:0] offer_cell,
  output logic [3:0][3:0]  offer_bank,     // copy of the offers' bank bits for the release unit
  input  logic             consume_valid,
  input  logic [1:0]       consume_index,

  // FREES
  input  logic             free_valid,
  input  logic [11:0]      free_cell,

  // CLOCK GATE
  output logic             busy
);

  localparam int BANKS = 16;
  localparam int GROUPS = 4;
  localparam int SLOTS = 4;

  // Lowest set bit, each one formed from the bits below it, so that no chain runs through the word
  function automatic logic [BANKS-1:0] first_one(input logic [BANKS-1:0] bits);
    logic [BANKS-1:0] first;
    for (int b = 0; b < BANKS; b++) begin
      first[b] = bits[b] & ~|(bits & BANKS'((1 << b) - 1));
    end
    return first;
  endfunction

  // FREE REGISTER
  logic        free_q_valid;
  logic [11:0] free_q_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q_valid <= 1'b0;
      free_q_cell <= '0;
    end else begin
      free_q_valid <= free_valid;
      free_q_cell <= free_cell;
    end
  end

  // BANK STATE
  // Frees collect per bank in a word of four entries; a full word is spilled to the bank's
  // stack of words in the link memory in the next cycle, before another free can reach it.
  logic [BANKS-1:0][3:0][7:0] gather_entry;
  logic [BANKS-1:0][2:0]      gather_count;
  logic [BANKS-1:0][6:0]      words;
  logic [BANKS-1:0]           fresh_left;
  logic [BANKS-1:0][5:0]      fresh_word;
  logic [BANKS-1:0]           spill;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      spill[b] = (gather_count[b] == 3'd4);
    end
  end

  // FILL SLOTS
  logic [SLOTS-1:0][2:0]      slot_count;
  logic [SLOTS-1:0][3:0]      slot_bank;
  logic [SLOTS-1:0][3:0][7:0] slot_entry;

  // OFFERS
  logic [3:0]       offer_reg_valid;
  logic [3:0][11:0] offer_reg_cell;
  logic [3:0]       offer_keep;
  logic [BANKS-1:0] offered_banks;
  logic [1:0]       refill_slot;
  logic             refill_needed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offer_keep[k] = offer_reg_valid[k] & ~(consume_valid & (consume_index == 2'(k)));
    end
  end

  assign offer_valid = offer_keep;
  assign offer_cell = offer_reg_cell;

  // The refill is chosen from the registered offers alone, so an offer consumed in this cycle is
  // refilled one cycle later and its bank still counts as offered; this keeps stage C off the path.
  assign refill_needed = ~&offer_reg_valid;

  always_comb begin
    refill_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (!offer_reg_valid[k]) begin
        refill_slot = 2'(k);
      end
    end
    offered_banks = '0;
    for (int k = 0; k < 4; k++) begin
      if (offer_reg_valid[k]) begin
        offered_banks[offer_reg_cell[k][3:0]] = 1'b1;
      end
    end
  end

  // REFILL SOURCE
  // A source whose bank no offer holds comes first (fill slot, then gather word), so that
  // consecutive writes can use different banks; freed cells go back out without the link memory
  logic [SLOTS-1:0] slot_live;
  logic [SLOTS-1:0] slot_new_bank;
  logic [SLOTS-1:0] slot_other_bank;
  logic             take_slot;
  logic [1:0]       take_slot_index;
  logic [BANKS-1:0] gather_live;
  logic [BANKS-1:0] gather_new;
  logic [BANKS-1:0] gather_choice;
  logic             take_gather;
  logic [3:0]       gather_bank;
  logic [3:0]       gather_rotation;
  logic [11:0]      refill_cell;


  // Which sources hold a bank that no offer holds only steers the preference, so those flags are
  // formed a cycle ahead and registered; whether a source has a cell at all is always current.
  logic [SLOTS-1:0] slot_fresh_bank_q;
  logic [SLOTS-1:0] slot_apart_q;
  logic [BANKS-1:0] offered_banks_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_fresh_bank_q <= '0;
      slot_apart_q <= '0;
      offered_banks_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic fresh;
        fresh = 1'b1;
        for (int k = 0; k < 4; k++) begin
          fresh = fresh & ~(offer_reg_valid[k] & (offer_reg_cell[k][3:0] == slot_bank[s]));
        end
        slot_fresh_bank_q[s] <= fresh;
        slot_apart_q[s] <= ~(consume_valid & (slot_bank[s] == offer_reg_cell[consume_index][3:0]));
      end
      offered_banks_q <= offered_banks;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_live[s] = (slot_count[s] != 3'd0);
      slot_new_bank[s] = slot_live[s] & slot_fresh_bank_q[s];
      slot_other_bank[s] = slot_live[s] & slot_apart_q[s];
    end
    for (int b = 0; b < BANKS; b++) begin
      gather_live[b] = (gather_count[b] != 3'd0) & ~spill[b];
      gather_new[b] = gather_live[b] & ~offered_banks_q[b];
    end
    take_gather = refill_needed & ((~(|slot_new_bank) & (|gather_new)) | (~(|slot_live) & (|gather_live)));
    gather_choice = (~(|slot_new_bank) & (|gather_new)) ? gather_new : gather_live;
    take_slot = refill_needed & ~take_gather & (|slot_live);
    // Within a class the emptiest slot goes first, so that slots run dry one at a time; ties go
    // to the lower slot. Each slot is compared with every other at once.
    take_slot_index = 2'd0;
    begin
      logic [SLOTS-1:0] slot_class;
      slot_class = (|slot_new_bank) ? slot_new_bank : ((|slot_other_bank) ? slot_other_bank : slot_live);
      for (int s = 0; s < SLOTS; s++) begin
        logic beaten;
        beaten = 1'b0;
        for (int o = 0; o < SLOTS; o++) begin
          if (o != s) begin
            beaten = beaten | (slot_class[o] & ((slot_count[o] < slot_count[s])
                                                | ((slot_count[o] == slot_count[s]) & (o < s))));
          end
        end
        take_slot_index = take_slot_index | ({2{slot_class[s] & ~beaten}} & 2'(s));
      end
    end
  end

  // The gather word is picked one-hot, and each bank's top entry is ready before the pick
  logic [BANKS-1:0]      gather_pick;
  logic [BANKS-1:0][7:0] gather_top;

  always_comb begin
    logic [BANKS-1:0] upper;
    for (int b = 0; b < BANKS; b++) begin
      upper[b] = gather_choice[b] & (4'(b) >= gather_rotation);
      gather_top[b] = gather_entry[b][2'(gather_count[b] - 3'd1)];
    end
    gather_pick = first_one((|upper) ? upper : gather_choice);
    gather_bank = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      gather_bank = gather_bank | (gather_pick[b] ? 4'(b) : 4'd0);
    end
  end

  always_comb begin
    logic [1:0]  top;
    logic [11:0] from_gather;
    top = 2'(slot_count[take_slot_index] - 3'd1);
    from_gather = '0;
    for (int b = 0; b < BANKS; b++) begin
      from_gather = from_gather | (gather_pick[b] ? {gather_top[b], 4'(b)} : 12'd0);
    end
    refill_cell = take_slot ? {slot_entry[take_slot_index][top], slot_bank[take_slot_index]} : from_gather;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_reg_valid <= 4'b0000;
      offer_reg_cell <= '0;
      offer_bank <= '0;
      gather_rotation <= 4'd0;
    end else begin
      offer_reg_valid <= offer_keep;
      if (take_slot || take_gather) begin
        offer_reg_valid[refill_slot] <= 1'b1;
        offer_reg_cell[refill_slot] <= refill_cell;
        offer_bank[refill_slot] <= refill_cell[3:0];
      end
      if (take_gather) begin
        gather_rotation <= gather_bank + 4'd1;
      end
    end
  end

  // FILL REQUEST REGISTER
  logic       request_valid;
  logic [3:0] request_bank;
  logic [BANKS-1:0] request_select;                // one-hot of request_bank while request_valid

  // FILL CHOICE
  // An empty slot is filled from the next bank in turn that has free cells outside its gather
  // word, preferring a bank that no other slot holds. Fills follow each other in the pipeline.
  logic [SLOTS-1:0] slot_pending;
  logic             fill_open;
  logic [1:0]       fill_target;
  logic [BANKS-1:0] slot_banks;
  logic [BANKS-1:0] fill_able;
  logic [BANKS-1:0] fill_better;
  logic [BANKS-1:0] fill_candidates;
  logic [3:0]       fill_bank;
  logic             fill_found;
  logic [3:0]       fill_rotation;
  logic             fill_fresh;
  logic             fill_memory;
  logic             request_free;

  // The banks that the slots hold only steer the preference, so they are taken from the last
  // cycle's registers; whether a bank can fill at all is always current.
  logic [BANKS-1:0] slot_banks_q;

  always_comb begin
    fill_open = 1'b0;
    fill_target = 2'd0;
    slot_banks = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_count[s] == 3'd0 && !slot_pending[s]) begin
        fill_open = 1'b1;
        fill_target = 2'(s);
      end
      if (slot_live[s] || slot_pending[s]) begin
        slot_banks[slot_bank[s]] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      fill_able[b] = ((words[b] != 7'd0) | fresh_left[b]) & ~request_select[b];
      fill_better[b] = fill_able[b] & ~slot_banks_q[b];
    end
    fill_candidates = (|fill_better) ? fill_better : fill_able;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_banks_q <= '0;
    end else begin
      slot_banks_q <= slot_banks;
    end
  end

  logic [BANKS-1:0] words_empty;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      words_empty[b] = (words[b] == 7'd0);
    end
  end

  // The bank is picked one-hot, so that its fresh flag is an AND-OR rather than a mux behind the pick
  logic [BANKS-1:0] fill_pick;
  logic             fill_fresh_pick;

  always_comb begin
    logic [BANKS-1:0] upper;
    for (int b = 0; b < BANKS; b++) begin
      upper[b] = fill_candidates[b] & (4'(b) >= fill_rotation);
    end
    fill_found = |fill_candidates;
    fill_pick = first_one((|upper) ? upper : fill_candidates);
    fill_bank = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      fill_bank = fill_bank | (fill_pick[b] ? 4'(b) : 4'd0);
    end
    fill_fresh_pick = |(fill_pick & words_empty);
  end

  // FILL REQUEST
  // The choice is registered first and carried out from the next cycle on
  logic [1:0] request_target;
  logic       request_fresh;
  logic       group_spill;

  always_comb begin
    group_spill = 1'b0;
    for (int i = 0; i < 4; i++) begin
      group_spill = group_spill | spill[{request_bank[3:2], 2'(i)}];
    end
    fill_fresh = request_valid & request_fresh;
    fill_memory = request_valid & ~request_fresh & ~group_spill;
    request_free = ~request_valid | fill_fresh | fill_memory;
  end

  // LINK MEMORY
  logic [GROUPS-1:0]       memory_ce;
  logic [GROUPS-1:0]       memory_we;
  logic [GROUPS-1:0][7:0]  memory_addr;
  logic [GROUPS-1:0][31:0] memory_wdata;
  logic [GROUPS-1:0][31:0] memory_rdata;
  logic                    read_valid;
  logic [1:0]              read_group;
  logic [1:0]              read_slot;
  logic                    data_valid;
  logic [1:0]              data_group;
  logic [1:0]              data_slot;
  logic                    land_valid;
  logic [31:0]             land_data;
  logic [1:0]              fill_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_ce <= '0;
      memory_we <= '0;
      memory_addr <= '0;
      memory_wdata <= '0;
      read_valid <= 1'b0;
      read_group <= 2'd0;
      read_slot <= 2'd0;
      data_valid <= 1'b0;
      data_group <= 2'd0;
      data_slot <= 2'd0;
      land_valid <= 1'b0;
      land_data <= '0;
      request_valid <= 1'b0;
      request_bank <= 4'd0;
      request_target <= 2'd0;
      request_fresh <= 1'b0;
      request_select <= '0;
      fill_slot <= 2'd0;
      fill_rotation <= 4'd0;
    end else begin
      memory_ce <= '0;
      memory_we <= '0;
      for (int b = 0; b < BANKS; b++) begin
        if (spill[b]) begin
          memory_ce[b / 4] <= 1'b1;
          memory_we[b / 4] <= 1'b1;
          memory_addr[b / 4] <= {2'(b % 4), words[b][5:0]};
          memory_wdata[b / 4] <= gather_entry[b];
        end
      end
      if (fill_fresh || fill_memory) begin
        request_valid <= 1'b0;
        request_select <= '0;
      end
      if (fill_memory) begin
        memory_ce[request_bank[3:2]] <= 1'b1;
        memory_addr[request_bank[3:2]] <= {request_bank[1:0], 6'(words[request_bank] - 7'd1)};
      end
      if (fill_open && fill_found && request_free) begin
        request_valid <= 1'b1;
        request_bank <= fill_bank;
        request_target <= fill_target;
        request_fresh <= fill_fresh_pick;
        request_select <= fill_pick;
        fill_rotation <= fill_bank + 4'd1;
      end
      read_valid <= fill_memory;
      read_group <= request_bank[3:2];
      read_slot <= request_target;
      data_valid <= read_valid;
      data_group <= read_group;
      data_slot <= read_slot;
      land_valid <= data_valid;
      fill_slot <= data_slot;
      if (data_valid) begin
        land_data <= memory_rdata[data_group];
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_link
    bnd_ram_link u_link (
      .clk   (clk),
      .ce    (memory_ce[g]),
      .we    (memory_we[g]),
      .addr  (memory_addr[g]),
      .wdata (memory_wdata[g]),
      .rdata (memory_rdata[g])
    );
  end

  // SLOT UPDATE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            load_fresh;
    logic            load_memory;
    logic            take_here;
    logic            slot_clk;
    logic [3:0][7:0] entries;

    assign slot_entry[s] = entries;
    assign load_fresh = fill_fresh & (request_target == 2'(s));
    assign load_memory = land_valid & (fill_slot == 2'(s));
    assign take_here = take_slot & (take_slot_index == 2'(s));

    bnd_icg u_icg (
      .clk     (clk),
      .en      (load_fresh | load_memory),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (load_memory) begin
        entries <= land_data;
      end else if (load_fresh) begin
        for (int j = 0; j < 4; j++) begin
          entries[j] <= {fresh_word[request_bank], 2'(j)};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_count[s] <= 3'd0;
        slot_bank[s] <= 4'd0;
        slot_pending[s] <= 1'b0;
      end else begin
        if (fill_open && fill_found && request_free && fill_target == 2'(s)) begin
          slot_pending[s] <= 1'b1;
          slot_bank[s] <= fill_bank;
        end
        if (load_fresh || load_memory) begin
          slot_pending[s] <= 1'b0;
        end
        if (load_fresh || load_memory) begin
          slot_count[s] <= 3'd4;
        end else if (take_here) begin
          slot_count[s] <= slot_count[s] - 3'd1;
        end
      end
    end
  end

  // BANK UPDATE
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic            push_here;
    logic            pop_here;
    logic [1:0]      push_position;
    logic            bank_clk;
    logic [3:0][7:0] entries;
    logic [2:0]      count;
    logic [6:0]      word_count;
    logic [6:0]      fresh_next;

    assign gather_entry[b] = entries;
    assign gather_count[b] = count;
    assign words[b] = word_count;
    assign fresh_left[b] = ~fresh_next[6];
    assign fresh_word[b] = fresh_next[5:0];

    assign push_here = free_q_valid & (free_q_cell[3:0] == 4'(b));
    assign pop_here = take_gather & gather_pick[b];
    assign push_position = 2'(count - 3'(pop_here));

    bnd_icg u_icg (
      .clk     (clk),
      .en      (push_here),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (bank_clk)
    );

    // Gather entries hold no reset value; the count says which are live
    always_ff @(posedge bank_clk) begin
      if (push_here) begin
        entries[push_position] <= free_q_cell[11:4];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd0;
        word_count <= 7'd0;
        fresh_next <= 7'd0;
      end else begin
        count <= (spill[b] ? 3'd0 : count) - 3'(pop_here) + 3'(push_here);
        if (spill[b]) begin
          word_count <= word_count + 7'd1;
        end else if (fill_memory && request_bank == 4'(b)) begin
          word_count <= word_count - 7'd1;
        end
        if (fill_fresh && request_bank == 4'(b)) begin
          fresh_next <= fresh_next + 7'd1;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(spill[b] && words[b] == 7'd64))
          else $error("cell_alloc: link memory of bank %0d overflows", b);
      end
      assert (!(fill_memory && fill_fresh))
        else $error("cell_alloc: two fills at once");
      assert (!(land_valid && fill_fresh && fill_slot == request_target))
        else $error("cell_alloc: two fills into one slot");
    end
  end

  // CLOCK GATE TERMS
  assign busy = free_q_valid | ~&offer_reg_valid | request_valid | read_valid | data_valid | land_valid
                | (|memory_ce) | (|slot_pending) | (fill_open & fill_found) | (|spill);

endmodule
