// ============================================================================
// fhc_hash_lane.sv
// SipHash-1-3 lane, one half-round per cycle
// ============================================================================

module fhc_hash_lane
  import fhc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [127:0]             key,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic                     in_abort,
  input  logic [255:0]             in_data,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [63:0]              out_fingerprint,
  output logic [CONTEXT_WIDTH-1:0] out_context,

  output logic                     idle
);

  localparam int BUFFER_WORDS = MAX_HANDLE_BYTES / 8;
  localparam int BUFFER_BEATS = (BUFFER_WORDS + 5) / 4;
  localparam int KEEP_COPIES  = 4;

  localparam logic [63:0] INIT_C0 = 64'h736f6d6570736575;
  localparam logic [63:0] INIT_C1 = 64'h646f72616e646f6d;
  localparam logic [63:0] INIT_C2 = 64'h6c7967656e657261;
  localparam logic [63:0] INIT_C3 = 64'h7465646279746573;

  // Key initialisation values
  logic [63:0] init_q;
  logic [63:0] init_p;
  logic [63:0] init_r1;
  logic [63:0] init_r3;

  assign init_q  = key[63:0] ^ INIT_C0;
  assign init_r1 = key[127:64] ^ INIT_C1;
  assign init_p  = key[63:0] ^ INIT_C2;
  assign init_r3 = key[127:64] ^ INIT_C3;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic                     receive_active;
  logic [2:0]               receive_beat;
  logic                     next_valid;
  logic [CONTEXT_WIDTH-1:0] next_context;
  logic [7:0]               next_length;
  logic [63:0]              buffer [BUFFER_WORDS];

  logic transfer;
  logic start;
  logic released_next;
  logic next_valid_next;

  assign transfer = in_valid & in_ready;

  // Beat 0 carries words 0 and 1 in its upper half, beat b carries words
  // 4b-2 to 4b+1. Words past the buffer belong to no legal handle. Each beat
  // loads its own row through a clock gate.
  logic [BUFFER_BEATS-1:0] row_clk;

  for (genvar beat = 0; beat < BUFFER_BEATS; beat++) begin : g_row
    logic row_load;

    if (beat == 0) begin : g_first
      assign row_load = transfer & in_first;
    end else begin : g_later
      assign row_load = transfer & ~in_first & (receive_beat == 3'(beat));
    end

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (test_enable),
      .gated_clk   (row_clk[beat])
    );
  end

  // The rows take in_data as it comes from the ingest registers. Verilator
  // can sample a testbench-driven input one cycle late in a gated flop, so a
  // bench must drive the lane through registers as well.
  for (genvar word = 0; word < BUFFER_WORDS; word++) begin : g_word
    logic [63:0] stored_word;

    always_ff @(posedge row_clk[(word + 2) / 4]) begin
      stored_word <= in_data[64 * ((word + 2) % 4) +: 64];
    end

    assign buffer[word] = stored_word;
  end

  logic next_clk;

  fhc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (transfer & in_first),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_context <= in_data[CONTEXT_WIDTH-1:0];
    next_length  <= in_data[BEAT0_LENGTH_LSB +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_active <= 1'b0;
      receive_beat   <= 3'd0;
    end else if (transfer) begin
      receive_active <= ~in_last;
      receive_beat   <= in_first ? 3'd1 : receive_beat + 3'd1;
    end
  end

  always_comb begin
    next_valid_next = next_valid;
    if (start) begin
      next_valid_next = 1'b0;
    end
    if (transfer & in_last & ~in_abort) begin
      next_valid_next = 1'b1;
    end
  end

  // A new request is taken only once the hash in progress has read its last
  // buffer word, so the buffer never holds words of two requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      in_ready   <= ~next_valid_next & released_next;
    end
  end

  // ==========================================================================
  // Output queue, two entries
  // ==========================================================================

  // An entry is taken with the request context when its hash starts and gets
  // its fingerprint in the cycle after the last half-round.
  logic head_taken;
  logic head_done;
  logic tail_taken;
  logic tail_done;

  logic head_taken_next;
  logic head_done_next;
  logic tail_taken_next;
  logic tail_done_next;

  logic        pop;
  logic        finish;
  logic [63:0] fingerprint;

  assign pop = head_done & out_ready;

  always_comb begin
    head_taken_next = head_taken;
    head_done_next  = head_done;
    tail_taken_next = tail_taken;
    tail_done_next  = tail_done;

    // Pop
    if (pop) begin
      head_taken_next = tail_taken;
      head_done_next  = tail_done;
      tail_taken_next = 1'b0;
      tail_done_next  = 1'b0;
    end

    // Fingerprint into the oldest entry that waits for one
    if (finish) begin
      if (head_taken_next & ~head_done_next) begin
        head_done_next = 1'b1;
      end else begin
        tail_done_next = 1'b1;
      end
    end

    // Entry for the hash that starts
    if (start) begin
      if (~head_taken_next) begin
        head_taken_next = 1'b1;
        head_done_next  = 1'b0;
      end else begin
        tail_taken_next = 1'b1;
        tail_done_next  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_taken <= 1'b0;
      head_done  <= 1'b0;
      tail_taken <= 1'b0;
      tail_done  <= 1'b0;
    end else begin
      head_taken <= head_taken_next;
      head_done  <= head_done_next;
      tail_taken <= tail_taken_next;
      tail_done  <= tail_done_next;
    end
  end

  // Entries stay in their slots. Starts, finishes and pops each come in
  // request order, so each walks the two slots with its own pointer.
  logic start_slot;
  logic finish_slot;
  logic head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_slot  <= 1'b0;
      finish_slot <= 1'b0;
      head_slot   <= 1'b0;
    end else begin
      start_slot  <= start_slot ^ start;
      finish_slot <= finish_slot ^ finish;
      head_slot   <= head_slot ^ pop;
    end
  end

  logic [CONTEXT_WIDTH-1:0] slot_context [2];
  logic [63:0]              slot_fingerprint [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                     context_clk;
    logic                     fingerprint_clk;
    logic [CONTEXT_WIDTH-1:0] stored_context;
    logic [63:0]              stored_fingerprint;

    fhc_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (start & (start_slot == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (context_clk)
    );

    fhc_clock_gate u_fingerprint_gate (
      .clk         (clk),
      .enable      (finish & (finish_slot == 1'(slot))),
      .test_enable (test_enable),
      .gated_clk   (fingerprint_clk)
    );

    // The context is kept inverted, so that the QN outputs of next_context
    // feed these flops without inverters.
    always_ff @(posedge context_clk) begin
      stored_context <= ~next_context;
    end

    always_ff @(posedge fingerprint_clk) begin
      stored_fingerprint <= fingerprint;
    end

    assign slot_context[slot]     = stored_context;
    assign slot_fingerprint[slot] = stored_fingerprint;
  end

  assign out_valid       = head_done;
  assign out_fingerprint = slot_fingerprint[head_slot];
  assign out_context     = ~slot_context[head_slot];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // A handle of L bytes has floor(L/8)+1 message words and takes
  // 2*(floor(L/8)+1)+6 half-rounds. Half-round 2i XORs word i into v3 and
  // word i-1 into v0, half-round 2N XORs the last word into v0 and 0xff
  // into v2. All operands are registered one cycle ahead.
  logic       active;
  logic [5:0] half;
  logic [7:0] length;
  logic [4:0] words_less_one;
  logic [5:0] final_half;
  logic [5:0] last_half;
  logic       released;

  logic [KEEP_COPIES-1:0] keep_flag;
  logic [1:0]             second_flag;
  logic                   message_flag;
  logic                   last_flag;

  logic       room;
  logic       active_next;
  logic [5:0] half_next;
  logic       message_next;
  logic       final_next;
  logic       last_next;
  logic       previous_next;

  // Room for one more result, counting the entry of the hash that ends now.
  // A pop in this cycle is not counted, to keep out_ready off the sequencer.
  assign room  = ~tail_taken;
  assign start = next_valid & (~active | last_flag) & room;

  always_comb begin
    active_next   = 1'b0;
    half_next     = half + 6'd1;
    message_next  = 1'b0;
    previous_next = 1'b0;
    final_next    = 1'b0;
    last_next     = 1'b0;
    if (start) begin
      active_next  = 1'b1;
      half_next    = 6'd0;
      message_next = 1'b1;
    end else if (active & ~last_flag) begin
      active_next   = 1'b1;
      message_next  = ~half_next[0] & (half_next[5:1] <= words_less_one);
      previous_next = ~half_next[0] & (half_next[5:1] <= words_less_one + 5'd1);
      final_next    = half_next == final_half;
      last_next     = half_next == last_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      keep_flag    <= '0;
      message_flag <= 1'b0;
      last_flag    <= 1'b0;
      finish       <= 1'b0;
    end else begin
      active       <= active_next;
      keep_flag    <= {KEEP_COPIES{active_next & ~start}};
      message_flag <= message_next;
      last_flag    <= last_next;
      finish       <= active & last_flag;
    end
  end

  always_ff @(posedge clk) begin
    half        <= half_next;
    second_flag <= {2{half_next[0]}};
  end

  logic start_clk;

  fhc_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    length         <= next_length;
    words_less_one <= next_length[7:3];
    final_half     <= {next_length[7:3], 1'b0} + 6'd2;
    last_half      <= {next_length[7:3], 1'b0} + 6'd7;
  end

  // ==========================================================================
  // Message words
  // ==========================================================================

  logic [BUFFER_WORDS-1:0] word_select;
  logic [8:0]              word_remaining;
  logic [BUFFER_WORDS-1:0] load_select;
  logic [8:0]              load_remaining;
  logic [7:0]              load_length;
  logic [63:0]             buffer_word;
  logic [63:0]             message_word;
  logic                    last_word;
  logic [63:0]             word_operand;
  logic [63:0]             previous_operand;

  // The next word to load is kept as a one-hot slot and a count of the
  // handle bytes from that word on.
  assign load_select    = start ? BUFFER_WORDS'(1) : word_select;
  assign load_remaining = start ? {1'b0, next_length} : word_remaining;
  assign load_length    = start ? next_length : length;

  always_comb begin
    buffer_word = 64'd0;
    for (int word = 0; word < BUFFER_WORDS; word++) begin
      buffer_word = buffer_word | (buffer[word] & {64{load_select[word]}});
    end
  end

  logic message_clk;

  fhc_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message_next),
    .test_enable (test_enable),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    word_select    <= {load_select[BUFFER_WORDS-2:0], 1'b0};
    word_remaining <= load_remaining - 9'd8;
  end

  // Bytes at or past the handle length read as 0, and the last word carries
  // the length in its top byte.
  assign last_word = load_remaining[8:3] == 6'd0;

  always_comb begin
    message_word = buffer_word;
    if (last_word) begin
      message_word[63:56] = load_length;
      for (int byte_index = 0; byte_index < 7; byte_index++) begin
        if (load_remaining[2:0] <= 3'(byte_index)) begin
          message_word[8 * byte_index +: 8] = 8'd0;
        end
      end
    end
  end

  assign released_next = message_next ? load_remaining <= 9'd8 : released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b1;
    end else begin
      released <= released_next;
    end
  end

  // v3 operand stays for both halves of a round, message_flag gates it
  always_ff @(posedge message_clk) begin
    word_operand <= message_word ^ (start ? init_r3 : 64'd0);
  end

  // v0 operand, the key value at the start and word i-1 at half-round 2i
  always_ff @(posedge clk) begin
    if (start) begin
      previous_operand <= init_q;
    end else if (previous_next) begin
      previous_operand <= word_operand ^ (half == 6'd1 ? init_r3 : 64'd0);
    end else begin
      previous_operand <= 64'd0;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic [63:0] state_p;
  logic [63:0] state_q;
  logic [63:0] state_r1;
  logic [63:0] state_r3;
  logic [63:0] operand_p;
  logic [63:0] operand_q;
  logic [63:0] operand_r1;
  logic [63:0] operand_r3;
  logic [63:0] operand_fold_p;
  logic [63:0] operand_fold_r1;
  logic [63:0] p_next;
  logic [63:0] q_next;
  logic [63:0] r1_next;
  logic [63:0] r3_next;

  // The key reaches the adders only through registers, so its wires along
  // the strip are timed against a whole cycle.
  always_ff @(posedge clk) begin
    operand_fold_p  <= start ? init_p : {56'd0, {8{final_next}}};
    operand_fold_r1 <= start ? init_r1 : 64'd0;
  end

  // Each state word is gated by its own copy of keep_flag, to keep the fanout
  // of the flag low. An idle lane loads zero operands, so its state settles
  // at 0 and stops toggling.
  assign operand_q  = (state_q & {64{keep_flag[0]}}) ^ previous_operand;
  assign operand_r1 = (state_r1 & {64{keep_flag[1]}}) ^ operand_fold_r1;
  assign operand_p  = (state_p & {64{keep_flag[2]}}) ^ operand_fold_p;
  assign operand_r3 = (state_r3 & {64{keep_flag[3]}}) ^ (word_operand & {64{message_flag}});

  fhc_siphash_half_round half_round (
    .second_r1   (second_flag[0]),
    .second_r3   (second_flag[1]),
    .p           (operand_p),
    .q           (operand_q),
    .r1          (operand_r1),
    .r3          (operand_r3),
    .p_next      (p_next),
    .q_next      (q_next),
    .r1_next     (r1_next),
    .r3_next     (r3_next)
  );

  always_ff @(posedge clk) begin
    state_p  <= p_next;
    state_q  <= q_next;
    state_r1 <= r1_next;
    state_r3 <= r3_next;
  end

  assign fingerprint = state_p ^ state_q ^ state_r1 ^ state_r3;

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = ~receive_active & ~next_valid & ~active & ~finish & ~head_taken;

endmodule
