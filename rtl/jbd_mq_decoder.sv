// Arithmetic decoder

module jbd_mq_decoder (
  input  logic clk,
  input  logic reset,

  // region start
  input  logic start,
  input  logic stop,

  // code-stream bytes
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic byte_last,
  output logic byte_take,

  // select stage
  input  logic select_load,
  input  logic [6:0] candidate0_state,
  input  logic [6:0] candidate1_state,
  input  logic [1:0] candidate_last_match,
  input  logic [1:0] candidate_current_match,

  // decision stage
  input  logic decide_valid,
  input  logic decide_late,
  output logic stall,
  output logic decided,
  output logic decision,
  output logic [6:0] decided_state,
  output logic state_changed
);

  // state with its table entry
  typedef struct packed {
    logic [5:0] index;
    logic mps;
    logic [15:0] qe;
    logic [15:0] qe_normalized;
    logic [3:0] shift;
    logic [5:0] next_mps;
    logic [5:0] next_lps;
    logic switch_mps;
  } bundle_t;

  // interval and code registers
  logic [15:0] interval;
  logic [47:0] code;
  logic [5:0] code_bits;
  logic last_byte_ff;
  logic stream_ended;
  logic first_byte_taken;
  logic init_shift_done;
  logic active;

  // decision-stage candidates
  bundle_t candidate [2];
  bundle_t last_bundle;
  logic [1:0] current_match;

  // look up both select-stage candidates
  bundle_t lookup [2];

  for (genvar c = 0; c < 2; c++) begin : g_select_lookup
    logic [5:0] lookup_index;

    assign lookup_index = (c == 0) ? candidate0_state[5:0] : candidate1_state[5:0];
    assign lookup[c].index = lookup_index;
    assign lookup[c].mps = (c == 0) ? candidate0_state[6] : candidate1_state[6];

    jbd_mq_state_table u_table (
      .index(lookup_index),
      .qe(lookup[c].qe),
      .qe_normalized(lookup[c].qe_normalized),
      .shift(lookup[c].shift),
      .next_mps(lookup[c].next_mps),
      .next_lps(lookup[c].next_lps),
      .switch_mps(lookup[c].switch_mps)
    );
  end

  // register candidates, taking the last decided state on a match
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate[0] <= '0;
      candidate[1] <= '0;
      current_match <= '0;
    end else if (select_load) begin
      for (int c = 0; c < 2; c++) begin
        if (candidate_last_match[c]) begin
          candidate[c] <= last_bundle;
        end else begin
          candidate[c] <= lookup[c];
        end
      end
      current_match <= candidate_current_match;
    end
  end

  // byte feed
  logic append_allowed;
  logic append_now;
  logic [7:0] append_chunk;
  logic [3:0] append_length;
  logic append_borrow;
  logic take_now;
  logic [47:0] chunk_placed;
  logic [47:0] borrow_from;
  logic borrow_pending;
  logic [47:0] borrow_mask;
  logic [47:0] borrow_flip;
  logic [47:0] borrow_flip_next;
  logic borrow_ready;

  assign append_allowed = active && first_byte_taken && (code_bits <= 6'd24) && !borrow_pending && !borrow_ready;

  always_comb begin
    append_now = 1'b0;
    append_chunk = 8'h00;
    append_length = 4'd8;
    append_borrow = 1'b0;
    take_now = 1'b0;
    if (stream_ended) begin
      append_now = append_allowed;
    end else if (byte_valid) begin
      append_now = append_allowed;
      if (last_byte_ff) begin
        if (byte_data > 8'h8F) begin
          append_chunk = 8'h00;
        end else begin
          take_now = append_allowed;
          append_length = 4'd7;
          append_chunk = {1'b0, 7'h7F - byte_data[6:0]};
          append_borrow = byte_data[7];
        end
      end else begin
        take_now = append_allowed;
        append_chunk = ~byte_data;
      end
    end
  end

  // place the chunk just below the valid bits
  always_comb begin
    chunk_placed = '0;
    if (append_length == 4'd7) begin
      chunk_placed[31:24] = {append_chunk[6:0], 1'b0};
    end else begin
      chunk_placed[31:24] = append_chunk;
    end
    chunk_placed = chunk_placed >> code_bits;
    borrow_from = {48{1'b1}} << (6'd32 - code_bits);
  end

  // pick the candidate by the late pixel and the bypass match; both selects are registers
  bundle_t option [3];
  logic [1:0] pick;
  bundle_t picked;

  assign option[0] = candidate[0];
  assign option[1] = candidate[1];
  assign option[2] = last_bundle;
  assign pick = current_match[decide_late] ? 2'd2 : {1'b0, decide_late};
  assign picked = option[pick];

  // interval arithmetic
  logic [15:0] reduced;
  logic [16:0] difference;
  logic lps_path;
  logic exchange;
  logic renormalize;
  logic picked_to_lps;
  logic picked_to_mps;
  logic [15:0] next_interval;
  logic [3:0] mps_shift;
  logic [3:0] picked_shift;
  logic [3:0] worst_shift;

  assign reduced = interval - picked.qe;
  assign difference = {1'b0, code[47:32]} + {1'b0, picked.qe} - {1'b0, interval};
  assign lps_path = !difference[16];
  assign exchange = {1'b0, interval} < {picked.qe, 1'b0};
  assign renormalize = !reduced[15];
  assign mps_shift = renormalize ? (reduced[14] ? 4'd1 : 4'd2) : 4'd0;
  assign picked_shift = lps_path ? picked.shift : mps_shift;

  always_comb begin
    if (lps_path) begin
      decision = exchange ? picked.mps : !picked.mps;
      picked_to_lps = !exchange;
      picked_to_mps = exchange;
      next_interval = picked.qe_normalized;
    end else if (renormalize) begin
      decision = exchange ? !picked.mps : picked.mps;
      picked_to_lps = exchange;
      picked_to_mps = !exchange;
      next_interval = reduced[14] ? {reduced[14:0], 1'b0} : {reduced[13:0], 2'b00};
    end else begin
      decision = picked.mps;
      picked_to_lps = 1'b0;
      picked_to_mps = 1'b0;
      next_interval = reduced;
    end
  end

  // Hold the decision while the code register may lack bits, or a borrow lands. The test
  // takes the largest shift of all three options and ignores this cycle's byte, so it
  // depends on registers only and the stall reaches every stage early in the cycle.
  always_comb begin
    worst_shift = 4'd2;
    for (int o = 0; o < 3; o++) begin
      if (option[o].shift > worst_shift) begin
        worst_shift = option[o].shift;
      end
    end
  end

  assign stall = decide_valid
    && (!init_shift_done || borrow_pending || borrow_ready || ({2'b00, worst_shift} > code_bits));
  assign decided = decide_valid && !stall;
  assign state_changed = picked_to_lps || picked_to_mps;

  // next state of the picked candidate
  bundle_t following_mps;
  bundle_t following_lps;
  bundle_t next_bundle;

  assign following_mps.index = picked.next_mps;
  assign following_mps.mps = picked.mps;
  assign following_lps.index = picked.next_lps;
  assign following_lps.mps = picked.mps ^ picked.switch_mps;

  jbd_mq_state_table u_following_mps (
    .index(picked.next_mps),
    .qe(following_mps.qe),
    .qe_normalized(following_mps.qe_normalized),
    .shift(following_mps.shift),
    .next_mps(following_mps.next_mps),
    .next_lps(following_mps.next_lps),
    .switch_mps(following_mps.switch_mps)
  );

  jbd_mq_state_table u_following_lps (
    .index(picked.next_lps),
    .qe(following_lps.qe),
    .qe_normalized(following_lps.qe_normalized),
    .shift(following_lps.shift),
    .next_mps(following_lps.next_mps),
    .next_lps(following_lps.next_lps),
    .switch_mps(following_lps.switch_mps)
  );

  always_comb begin
    if (picked_to_lps) begin
      next_bundle = following_lps;
    end else if (picked_to_mps) begin
      next_bundle = following_mps;
    end else begin
      next_bundle = picked;
    end
  end

  assign decided_state = {next_bundle.mps, next_bundle.index};

  // update interval, code register and byte state
  logic [47:0] code_merged;
  logic [47:0] code_decided;
  logic [5:0] bits_after_append;
  logic first_take;

  assign code_merged = code | chunk_placed;

  // A stuffed byte of 0x80 to 0x8F carries into bits already held. The code register is
  // then decremented from the bit above that byte over the next two cycles, with the
  // decision held: the first finds the bits that flip, the second flips them.
  always_comb begin
    logic [47:0] below;
    below = (code & borrow_mask) << 1;
    for (int step = 1; step < 48; step = step * 2) begin
      below = below | (below << step);
    end
    borrow_flip_next = borrow_mask & ~below;
  end
  // Shift both outcomes by amounts known early, then choose by the late comparison.
  logic [47:0] code_after_lps;
  logic [47:0] code_after_mps;

  assign code_after_lps = {difference[15:0], code_merged[31:0]} << picked.shift;
  assign code_after_mps = code_merged << mps_shift;
  assign code_decided = lps_path ? code_after_lps : code_after_mps;
  assign bits_after_append = code_bits + (append_now ? {2'b00, append_length} : 6'd0);
  assign first_take = active && !first_byte_taken && !stream_ended && byte_valid;
  assign byte_take = !start && (first_take || (take_now && append_now));

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stop) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      interval <= 16'h8000;
      code <= '0;
      code_bits <= '0;
      last_byte_ff <= 1'b0;
      stream_ended <= 1'b0;
      first_byte_taken <= 1'b0;
      init_shift_done <= 1'b0;
      last_bundle <= '0;
      borrow_pending <= 1'b0;
      borrow_mask <= '0;
      borrow_flip <= '0;
      borrow_ready <= 1'b0;
    end else begin
      borrow_pending <= 1'b0;
      borrow_ready <= borrow_pending;
      borrow_flip <= borrow_flip_next;
      if (!first_byte_taken) begin
        // INITDEC puts the first byte straight into the high half
        if (active && byte_valid) begin
          first_byte_taken <= 1'b1;
          code[39:32] <= ~byte_data;
        end
      end else if (borrow_pending || borrow_ready) begin
        code <= code ^ (borrow_ready ? borrow_flip : 48'd0);
      end else if (!init_shift_done) begin
        if (bits_after_append >= 6'd7) begin
          code <= code_merged << 7;
          code_bits <= bits_after_append - 6'd7;
          init_shift_done <= 1'b1;
          borrow_mask <= borrow_from << 7;
        end else begin
          code <= code_merged;
          code_bits <= bits_after_append;
          borrow_mask <= borrow_from;
        end
        borrow_pending <= append_now && append_borrow;
      end else if (decided) begin
        interval <= next_interval;
        code <= code_decided;
        code_bits <= bits_after_append - {2'b00, picked_shift};
        last_bundle <= next_bundle;
        borrow_pending <= append_now && append_borrow;
        borrow_mask <= borrow_from << picked_shift;
      end else begin
        code <= code_merged;
        code_bits <= bits_after_append;
        borrow_pending <= append_now && append_borrow;
        borrow_mask <= borrow_from;
      end

      if (byte_take) begin
        last_byte_ff <= (byte_data == 8'hFF);
        stream_ended <= byte_last;
      end
    end
  end


endmodule
