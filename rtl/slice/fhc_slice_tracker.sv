// ============================================================================
// fhc_slice_tracker.sv
// Miss tracker of parked lookups, holds and notices
// ============================================================================

module fhc_slice_tracker #(
  parameter int DEPTH = fhc_pkg::TRACKER_DEPTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       lookup_accept,
  input  logic                       hold_accept,
  output logic [$clog2(DEPTH+1)-1:0] free_count,
  output logic                       hold_room,
  input  logic [63:0]                compare_fingerprint,
  input  logic [63:0]                s3_fingerprint,
  input  logic [102:0]               s3_context,
  input  logic                       s3_lookup,
  input  logic                       s3_lookup_hit,
  input  logic                       s3_hold,
  input  logic                       s3_release,
  input  logic                       s3_release_stale,
  input  logic [119:0]               s3_release_data,
  output logic                       released,
  output logic                       drain_valid,
  input  logic                       drain_ready,
  output logic [2:0]                 drain_status,
  output logic [102:0]               drain_context,
  output logic [119:0]               drain_data,
  output logic                       miss_valid,
  input  logic                       miss_ready,
  output logic [63:0]                miss_fingerprint,
  output logic                       idle
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // Entry states
  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] MISS     = 3'd1;
  localparam logic [2:0] WAIT     = 3'd2;
  localparam logic [2:0] HELD     = 3'd3;
  localparam logic [2:0] RELEASED = 3'd4;

  logic [2:0]       state_q [DEPTH];
  logic [DEPTH-1:0] notice_q;
  logic [63:0]      fingerprint_q [DEPTH];
  logic [102:0]     context_q [DEPTH];

  logic [DEPTH-1:0] is_free;
  logic [DEPTH-1:0] is_owner;
  logic [DEPTH-1:0] is_held;
  logic [DEPTH-1:0] is_parked;
  logic [DEPTH-1:0] is_released;

  for (genvar k = 0; k < DEPTH; k++) begin : g_state
    assign is_free[k] = state_q[k] == FREE;
    assign is_owner[k] = state_q[k] == MISS || state_q[k] == HELD;
    assign is_held[k] = state_q[k] == HELD;
    assign is_parked[k] = state_q[k] == MISS || state_q[k] == WAIT || state_q[k] == HELD;
    assign is_released[k] = state_q[k] == RELEASED;
  end

  // ==========================================================================
  // Fingerprint match, one stage ahead
  // ==========================================================================

  // The compare runs on the operation in S2 against the registered entries.
  // The entry that the operation in S3 allocates at the same edge is then
  // matched by comparing the two operations' fingerprints instead.
  logic [DEPTH-1:0] fingerprint_equal_q;
  logic [DEPTH-1:0] previous_allocation_q;
  logic             same_as_previous_q;
  logic [DEPTH-1:0] equal;
  logic [DEPTH-1:0] allocation;

  for (genvar k = 0; k < DEPTH; k++) begin : g_compare
    always_ff @(posedge clk) begin
      fingerprint_equal_q[k] <= fingerprint_q[k] == compare_fingerprint;
    end

    assign equal[k] = previous_allocation_q[k] ? same_as_previous_q : fingerprint_equal_q[k];
  end

  always_ff @(posedge clk) begin
    same_as_previous_q <= compare_fingerprint == s3_fingerprint;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_allocation_q <= '0;
    end else begin
      previous_allocation_q <= allocation;
    end
  end

  // ==========================================================================
  // Allocation and release (S3)
  // ==========================================================================

  logic             allocate;
  logic             owner_found;
  logic [2:0]       allocation_state;
  logic [DEPTH-1:0] lowest_free;
  logic [DEPTH-1:0] release_match;
  logic [DEPTH-1:0] held_freed;
  logic [DEPTH-1:0] newly_released;
  logic             release_stale_q;
  logic [119:0]     release_data_q;

  // Admission guarantees a free entry for every lookup and hold in S3
  assign allocate = (s3_lookup && !s3_lookup_hit) || s3_hold;
  assign lowest_free = is_free & (~is_free + 1'b1);
  assign allocation = allocate ? lowest_free : '0;

  assign owner_found = (equal & is_owner) != '0;

  always_comb begin
    if (s3_hold) begin
      allocation_state = HELD;
    end else if (owner_found) begin
      allocation_state = WAIT;
    end else begin
      allocation_state = MISS;
    end
  end

  assign release_match = s3_release ? (equal & is_parked) : '0;
  assign held_freed = release_match & is_held;
  assign newly_released = release_match & ~is_held;

  // One release register serves every released entry, because no update
  // enters while an entry is still released.
  always_ff @(posedge clk) begin
    if (s3_release) begin
      release_stale_q <= s3_release_stale;
      release_data_q <= s3_release_data;
    end
  end

  // ==========================================================================
  // Drain of released entries
  // ==========================================================================

  logic [DEPTH-1:0]       lowest_released;
  logic [INDEX_WIDTH-1:0] drain_index;
  logic [DEPTH-1:0]       drained;

  assign lowest_released = is_released & (~is_released + 1'b1);
  assign released = is_released != '0;
  assign drain_valid = released;

  always_comb begin
    drain_index = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (is_released[k]) begin
        drain_index = INDEX_WIDTH'(k);
      end
    end
  end

  assign drained = (drain_valid && drain_ready) ? lowest_released : '0;
  assign drain_status = release_stale_q ? 3'(fhc_pkg::STATUS_STALE) : 3'(fhc_pkg::STATUS_OK);
  assign drain_context = context_q[drain_index];
  assign drain_data = release_stale_q ? '0 : release_data_q;

  // ==========================================================================
  // Miss notices
  // ==========================================================================

  logic                   miss_valid_q;
  logic [63:0]            miss_fingerprint_q;
  logic                   notice_load;
  logic [DEPTH-1:0]       lowest_notice;
  logic [INDEX_WIDTH-1:0] notice_index;
  logic [DEPTH-1:0]       notice_sent;

  assign lowest_notice = notice_q & (~notice_q + 1'b1);
  assign notice_load = notice_q != '0 && (!miss_valid_q || miss_ready);
  assign notice_sent = notice_load ? lowest_notice : '0;

  always_comb begin
    notice_index = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (notice_q[k]) begin
        notice_index = INDEX_WIDTH'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
    end else if (notice_load) begin
      miss_valid_q <= 1'b1;
    end else if (miss_ready) begin
      miss_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_load) begin
      miss_fingerprint_q <= fingerprint_q[notice_index];
    end
  end

  assign miss_valid = miss_valid_q;
  assign miss_fingerprint = miss_fingerprint_q;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // A released entry drops a notice that has not reached the miss port,
  // because its lookups are already answered.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clk;
    logic [63:0]  entry_fingerprint_q;
    logic [102:0] entry_context_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[k] <= FREE;
        notice_q[k] <= 1'b0;
      end else begin
        if (allocation[k]) begin
          state_q[k] <= allocation_state;
        end else if (held_freed[k] || drained[k]) begin
          state_q[k] <= FREE;
        end else if (newly_released[k]) begin
          state_q[k] <= RELEASED;
        end
        if (allocation[k]) begin
          notice_q[k] <= s3_lookup && !owner_found;
        end else if (notice_sent[k] || release_match[k]) begin
          notice_q[k] <= 1'b0;
        end
      end
    end

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (allocation[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_fingerprint_q <= s3_fingerprint;
      entry_context_q <= s3_context;
    end

    assign fingerprint_q[k] = entry_fingerprint_q;
    assign context_q[k] = entry_context_q;
  end

  // ==========================================================================
  // Free count
  // ==========================================================================

  // Free entries less the lookups and holds accepted and not yet past S3
  logic [COUNT_WIDTH-1:0] free_count_q;
  logic [COUNT_WIDTH-1:0] free_count_next;
  logic [COUNT_WIDTH-1:0] freed;

  always_comb begin
    freed = COUNT_WIDTH'(s3_lookup && s3_lookup_hit);
    for (int k = 0; k < DEPTH; k++) begin
      freed = freed + COUNT_WIDTH'(held_freed[k]) + COUNT_WIDTH'(drained[k]);
    end
  end

  assign free_count_next = free_count_q + freed - COUNT_WIDTH'(lookup_accept) - COUNT_WIDTH'(hold_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= COUNT_WIDTH'(DEPTH);
    end else begin
      free_count_q <= free_count_next;
    end
  end

  assign free_count = free_count_q;
  assign hold_room = free_count_next != '0;

  // ==========================================================================
  // Idle
  // ==========================================================================

  // Held entries park no lookup, so they do not keep the slice busy
  assign idle = (is_parked & ~is_held) == '0 && !released && !miss_valid_q;

endmodule
