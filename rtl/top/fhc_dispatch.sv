// ============================================================================
// fhc_dispatch.sv
// Lane fingerprints to per-slice lookup queues
// ============================================================================

module fhc_dispatch
  import fhc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic [LANES-1:0]                     lane_valid,
  output logic [LANES-1:0]                     lane_ready,
  input  logic [LANES-1:0][63:0]               lane_fingerprint,
  input  logic [LANES-1:0][CONTEXT_WIDTH-1:0]  lane_context,

  input  logic [SLICES-1:0]                    pause,

  output logic [SLICES-1:0]                    slice_lookup_valid,
  input  logic [SLICES-1:0]                    slice_lookup_ready,
  output logic [SLICES-1:0][63:0]              slice_lookup_fingerprint,
  output logic [SLICES-1:0][CONTEXT_WIDTH-1:0] slice_lookup_context,

  output logic                                 idle
);

  // Two entries cover one lookup every 2.5 cycles into one slice, because a
  // credit comes back five cycles after the lane was picked.
  localparam int QUEUE_DEPTH  = 2;
  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // ==========================================================================
  // Lane pick and credits, west end
  // ==========================================================================

  logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit_q;
  logic [LANES-1:0]                    lane_ready_q;
  logic [$clog2(LANES)-1:0]            lane_last_q;

  logic [SLICES-1:0]        credit_return;
  logic [LANES-1:0]         lane_request;
  logic [LANES-1:0]         lane_grant;
  logic [$clog2(LANES)-1:0] lane_grant_index;
  logic [SLICES-1:0]        credit_taken;

  // A lane is readied one cycle after it is picked, so lane_ready comes from a
  // register. The lane holds its output meanwhile, and its slice's credit is
  // taken at the pick.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_request[lane] = lane_valid[lane] & ~lane_ready_q[lane] & (credit_q[lane_fingerprint[lane][1:0]] != '0);
    end
  end

  fhc_round_robin #(
    .COUNT (LANES)
  ) u_lane_arbiter (
    .request     (lane_request),
    .last        (lane_last_q),
    .grant       (lane_grant),
    .grant_index (lane_grant_index)
  );

  always_comb begin
    credit_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_grant[lane]) begin
        credit_taken[lane_fingerprint[lane][1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q     <= {SLICES{CREDIT_WIDTH'(QUEUE_DEPTH)}};
      lane_ready_q <= '0;
      lane_last_q  <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit_q[slice] <= credit_q[slice] - CREDIT_WIDTH'(credit_taken[slice]) + CREDIT_WIDTH'(credit_return[slice]);
      end
      lane_ready_q <= lane_grant;
      if (|lane_grant) begin
        lane_last_q <= lane_grant_index;
      end
    end
  end

  assign lane_ready = lane_ready_q;

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  logic [SLICES-1:0]        launch_valid_q;
  logic [63:0]              launch_fingerprint_q;
  logic [CONTEXT_WIDTH-1:0] launch_context_q;

  logic [LANES-1:0]         lane_transfer;
  logic [SLICES-1:0]        launch_valid;
  logic [63:0]              launch_fingerprint;
  logic [CONTEXT_WIDTH-1:0] launch_context;

  assign lane_transfer = lane_valid & lane_ready_q;

  always_comb begin
    launch_valid       = '0;
    launch_fingerprint = '0;
    launch_context     = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_transfer[lane]) begin
        launch_valid[lane_fingerprint[lane][1:0]] = 1'b1;
      end
      launch_fingerprint = launch_fingerprint | ({64{lane_ready_q[lane]}} & lane_fingerprint[lane]);
      launch_context     = launch_context | ({CONTEXT_WIDTH{lane_ready_q[lane]}} & lane_context[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_q <= '0;
    end else begin
      launch_valid_q <= launch_valid;
    end
  end

  logic launch_clk;

  fhc_clock_gate u_launch_clock_gate (
    .clk         (clk),
    .enable      (|lane_transfer),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_fingerprint_q <= launch_fingerprint;
    launch_context_q     <= launch_context;
  end

  // ==========================================================================
  // Slice queues, one at each port edge
  // ==========================================================================

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    fhc_dispatch_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (test_enable),
      .push_valid         (launch_valid_q[slice]),
      .push_fingerprint   (launch_fingerprint_q),
      .push_context       (launch_context_q),
      .pause              (pause[slice]),
      .lookup_valid       (slice_lookup_valid[slice]),
      .lookup_ready       (slice_lookup_ready[slice]),
      .lookup_fingerprint (slice_lookup_fingerprint[slice]),
      .lookup_context     (slice_lookup_context[slice]),
      .credit_return      (credit_return[slice])
    );
  end

  // Every credit home means nothing is in flight or queued
  always_comb begin
    idle = ~|lane_ready_q;
    for (int slice = 0; slice < SLICES; slice++) begin
      idle = idle & (credit_q[slice] == CREDIT_WIDTH'(QUEUE_DEPTH));
    end
  end

endmodule
