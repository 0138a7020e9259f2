// ============================================================================
// fhc_event_counters.sv
// Saturating ECC and notice event counters
// ============================================================================

module fhc_event_counters
  import fhc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              exchange_rst_n,
  input  logic              test_enable,

  input  logic [SLICES-1:0] tag_corrected,
  input  logic [SLICES-1:0] tag_uncorrectable,
  input  logic [SLICES-1:0] data_corrected,
  input  logic [SLICES-1:0] data_uncorrectable,
  input  logic              perm_corrected,
  input  logic              perm_uncorrectable,
  input  logic              notice_dropped,

  input  logic              counter_request,
  output logic              counter_acknowledge,
  output logic [111:0]      counter_values
);

  localparam int COUNTERS = 7;

  // ==========================================================================
  // Event capture
  // ==========================================================================

  // The slice pulses arrive from along the strip, so they are registered
  // before they are added.
  logic [SLICES-1:0] tag_corrected_q;
  logic [SLICES-1:0] tag_uncorrectable_q;
  logic [SLICES-1:0] data_corrected_q;
  logic [SLICES-1:0] data_uncorrectable_q;
  logic              perm_corrected_q;
  logic              perm_uncorrectable_q;
  logic              notice_dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_corrected_q      <= '0;
      tag_uncorrectable_q  <= '0;
      data_corrected_q     <= '0;
      data_uncorrectable_q <= '0;
      perm_corrected_q     <= 1'b0;
      perm_uncorrectable_q <= 1'b0;
      notice_dropped_q     <= 1'b0;
    end else begin
      tag_corrected_q      <= tag_corrected;
      tag_uncorrectable_q  <= tag_uncorrectable;
      data_corrected_q     <= data_corrected;
      data_uncorrectable_q <= data_uncorrectable;
      perm_corrected_q     <= perm_corrected;
      perm_uncorrectable_q <= perm_uncorrectable;
      notice_dropped_q     <= notice_dropped;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Several slices can report the same kind in one cycle, so the pulses of a
  // kind are added rather than ORed.
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][15:0] count_q;

  assign increment[0] = 3'(tag_corrected_q[0])      + 3'(tag_corrected_q[1])      + 3'(tag_corrected_q[2])      + 3'(tag_corrected_q[3]);
  assign increment[1] = 3'(tag_uncorrectable_q[0])  + 3'(tag_uncorrectable_q[1])  + 3'(tag_uncorrectable_q[2])  + 3'(tag_uncorrectable_q[3]);
  assign increment[2] = 3'(data_corrected_q[0])     + 3'(data_corrected_q[1])     + 3'(data_corrected_q[2])     + 3'(data_corrected_q[3]);
  assign increment[3] = 3'(data_uncorrectable_q[0]) + 3'(data_uncorrectable_q[1]) + 3'(data_uncorrectable_q[2]) + 3'(data_uncorrectable_q[3]);
  assign increment[4] = 3'(perm_corrected_q);
  assign increment[5] = 3'(perm_uncorrectable_q);
  assign increment[6] = 3'(notice_dropped_q);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, count_q[i]} + {14'd0, increment[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[i] <= '0;
      end else if (sum[16]) begin
        count_q[i] <= 16'hffff;
      end else begin
        count_q[i] <= sum[15:0];
      end
    end
  end

  // ==========================================================================
  // Snapshot for the ring side
  // ==========================================================================

  // Each toggle of the request asks for a new snapshot, and the acknowledge
  // follows it once counter_values holds one. A four-phase exchange needs two
  // ring synchronizer delays per snapshot and misses the 8-cycle freshness
  // limit of the ring copies.
  //
  // The exchange belongs to the ring side, which starts every toggle: the
  // request synchronizer and the acknowledge are reset by the ring reset,
  // brought to clk (exchange_rst_n), and keep their state through a core
  // reset. The core reset only holds off captures, so a toggle that stands
  // at the end of a core reset is answered with a snapshot of the cleared
  // counts, and neither side takes a reset level as a toggle.
  logic request_sync;
  logic acknowledge_q;
  logic capture;
  logic capture_clk;

  fhc_synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk   (clk),
    .rst_n (exchange_rst_n),
    .d     (counter_request),
    .q     (request_sync)
  );

  assign capture = rst_n && (request_sync != acknowledge_q);

  always_ff @(posedge clk) begin
    if (!exchange_rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (capture) begin
      acknowledge_q <= request_sync;
    end
  end

  fhc_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    counter_values <= count_q;
  end

  assign counter_acknowledge = acknowledge_q;

endmodule
