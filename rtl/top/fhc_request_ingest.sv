// ============================================================================
// fhc_request_ingest.sv
// Request beat intake, header checks and lane assignment
// ============================================================================

module fhc_request_ingest
  import fhc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               enable,

  input  logic               req_valid,
  output logic               req_ready,
  input  logic [255:0]       req_data,
  input  logic               req_last,

  output logic [LANES-1:0]   lane_valid,
  input  logic [LANES-1:0]   lane_ready,
  output logic               lane_first,
  output logic               lane_last,
  output logic               lane_abort,
  output logic [255:0]       lane_data,

  output logic               malformed_valid,
  input  logic               malformed_ready,
  output logic [15:0]        malformed_request_id,

  output logic               idle
);

  // ==========================================================================
  // Edge buffer, two entries
  // ==========================================================================

  // The port feeds flops through no more than the head select. The data of
  // a free entry follows the port every cycle and only its valid bit looks
  // at req_valid, to keep the late input off the clock gate enables.
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_last;
  logic         in_request;

  logic push;
  logic advance;
  logic head_stays;
  logic head_valid_next;
  logic spare_valid_next;
  logic in_request_next;
  logic head_clk;
  logic spare_clk;

  assign push       = req_valid & req_ready;
  assign head_stays = head_valid & ~advance;

  always_comb begin
    if (head_stays) begin
      head_valid_next  = 1'b1;
      spare_valid_next = spare_valid | push;
    end else if (spare_valid) begin
      head_valid_next  = 1'b1;
      spare_valid_next = push;
    end else begin
      head_valid_next  = push;
      spare_valid_next = 1'b0;
    end
  end

  assign in_request_next = push ? ~req_last : in_request;

  fhc_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (~head_stays),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : req_data;
    head_last <= spare_valid ? spare_last : req_last;
  end

  fhc_clock_gate u_spare_clock_gate (
    .clk         (clk),
    .enable      (~(head_stays & spare_valid)),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= req_data;
    spare_last <= req_last;
  end

  // Beats after the first of a request are taken whatever enable says, so
  // that a request already begun always completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_request  <= 1'b0;
      req_ready   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_request  <= in_request_next;
      req_ready   <= ~spare_valid_next & (enable | in_request_next);
    end
  end

  // ==========================================================================
  // Header and beat checks
  // ==========================================================================

  logic        expect_first;
  logic        discard;
  logic [2:0]  beat_index;
  logic [2:0]  beats_less_one;
  logic [15:0] request_id;
  logic [1:0]  assigned_lane;
  logic [1:0]  next_lane;
  logic        header_clk;

  logic [7:0]  length;
  logic        length_legal;
  logic [2:0]  length_beats_less_one;
  logic        required_last;
  logic        forward;
  logic        abort;
  logic        emit;
  logic [15:0] emit_request_id;

  assign length                = head_data[BEAT0_LENGTH_LSB +: 8];
  assign length_legal          = (length != 8'd0) & (length <= 8'(MAX_HANDLE_BYTES));
  assign length_beats_less_one = 3'(({1'b0, length} + 9'd15) >> 5);

  always_comb begin
    if (expect_first) begin
      required_last   = length_beats_less_one == 3'd0;
      forward         = length_legal & (head_last == required_last);
      abort           = 1'b0;
      emit            = ~forward & head_last;
      emit_request_id = head_data[15:0];
    end else if (discard) begin
      required_last   = 1'b0;
      forward         = 1'b0;
      abort           = 1'b0;
      emit            = head_last;
      emit_request_id = request_id;
    end else begin
      required_last   = beat_index == beats_less_one;
      forward         = 1'b1;
      abort           = head_last ^ required_last;
      emit            = head_last & ~required_last;
      emit_request_id = request_id;
    end
  end

  // ==========================================================================
  // Lane choice
  // ==========================================================================

  // A first beat goes to the next lane in order that is ready, so it moves
  // in the cycle it is offered.
  logic [LANES-1:0] chosen;
  logic [1:0]       chosen_index;
  logic [LANES-1:0] target;
  logic             target_ready;
  logic             emit_possible;

  always_comb begin
    chosen       = '0;
    chosen_index = next_lane;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      if (lane_ready[2'(next_lane + 2'(offset))]) begin
        chosen       = '0;
        chosen[2'(next_lane + 2'(offset))] = 1'b1;
        chosen_index = 2'(next_lane + 2'(offset));
      end
    end
  end

  always_comb begin
    target = '0;
    if (expect_first) begin
      target = chosen;
    end else begin
      target[assigned_lane] = 1'b1;
    end
  end

  assign target_ready  = |(target & lane_ready);
  assign emit_possible = ~emit | ~malformed_valid;
  assign advance       = head_valid & emit_possible & (~forward | target_ready);

  assign lane_valid = target & {LANES{head_valid & forward & emit_possible}};
  assign lane_first = expect_first;
  assign lane_last  = head_last | required_last;
  assign lane_abort = abort;
  assign lane_data  = head_data;

  // ==========================================================================
  // Request state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      discard      <= 1'b0;
      next_lane    <= 2'd0;
    end else if (advance) begin
      expect_first <= head_last;
      discard      <= ~head_last & (expect_first ? ~forward : discard | required_last);
      if (expect_first & forward) begin
        next_lane <= chosen_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_index <= expect_first ? 3'd1 : beat_index + 3'd1;
    end
  end

  // Header fields
  fhc_clock_gate u_header_clock_gate (
    .clk         (clk),
    .enable      (advance & expect_first),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    beats_less_one <= length_beats_less_one;
    request_id     <= head_data[15:0];
    assigned_lane  <= chosen_index;
  end

  // ==========================================================================
  // Malformed answers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_valid <= 1'b0;
    end else if (advance & emit) begin
      malformed_valid <= 1'b1;
    end else if (malformed_ready) begin
      malformed_valid <= 1'b0;
    end
  end

  logic malformed_clk;

  fhc_clock_gate u_malformed_clock_gate (
    .clk         (clk),
    .enable      (advance & emit),
    .test_enable (test_enable),
    .gated_clk   (malformed_clk)
  );

  always_ff @(posedge malformed_clk) begin
    malformed_request_id <= emit_request_id;
  end

  assign idle = ~head_valid & ~in_request & ~malformed_valid;

endmodule
