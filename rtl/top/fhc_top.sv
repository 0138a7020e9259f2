// ============================================================================
// fhc_top.sv
// Nules-FHC top level with four hardened slices
// ============================================================================

module fhc_top
  import fhc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [255:0]           req_data,
  input  logic                   req_last,

  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [15:0]            rsp_request_id,
  output logic [2:0]             rsp_status,
  output logic [63:0]            rsp_inode,
  output logic [15:0]            rsp_export,
  output logic [31:0]            rsp_extent,
  output logic [7:0]             rsp_flags,
  output logic [31:0]            rsp_uid,
  output logic [31:0]            rsp_gid,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [2:0]             fill_command,
  input  logic [63:0]            fill_key,
  input  logic [DATA_WIDTH-1:0]  fill_data,

  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic                   miss_kind,
  output logic [63:0]            miss_key,

  input  logic                   ring_valid,
  input  logic                   ring_write,
  input  logic [3:0]             ring_address,
  input  logic [31:0]            ring_wdata,
  output logic                   ring_rvalid,
  output logic [31:0]            ring_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Port handshakes before the reset gating
  logic req_ready_internal;
  logic rsp_valid_internal;
  logic fill_ready_internal;
  logic miss_valid_internal;
  logic ring_rvalid_internal;

  localparam int SLICE_SCAN_BASE = CORE_SCAN_CHAINS + RING_SCAN_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic              core_rst_n;
  logic              exchange_rst_n;
  logic [SLICES-1:0] slice_rst_n_q;

  fhc_reset_synchronizer u_core_reset_synchronizer (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // The ring reset in the core clock: it resets the core side of the counter
  // exchange, which the ring side starts and the core reset leaves running.
  fhc_reset_synchronizer u_exchange_reset_synchronizer (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (exchange_rst_n)
  );

  // One flop per slice, placed at its port edge
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {SLICES{core_rst_n}};
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Clock gates open in shift and test mode
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // The top's own chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[SLICE_SCAN_BASE-1:0];

  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_in_stage_q;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out_stage_q;

  assign scan_out[SLICE_SCAN_BASE-1:0] = '0;

  // Slice chains pass a plain flop at each end, beside the east scan pins, so
  // the run along the strip has a whole cycle. These flops stay off the top's
  // own chains and add two to each slice chain.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_scan
    always_ff @(posedge clk) begin
      slice_scan_in_stage_q[slice] <= scan_in[SLICE_SCAN_BASE + slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS];
      slice_scan_out_stage_q[slice] <= slice_scan_out[slice];
    end

    assign scan_out[SLICE_SCAN_BASE + slice * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS] = slice_scan_out_stage_q[slice];
  end

  // ==========================================================================
  // Unit nets
  // ==========================================================================

  // Key and admission
  logic [127:0] key;
  logic         key_loaded;
  logic         admission_enable;
  logic         flush_request;
  logic         flush_done;
  logic         block_idle;
  logic         clear_done;
  logic         ingest_enable;
  logic         fill_enable;

  // Ingest to lanes
  logic [LANES-1:0] ingest_lane_valid;
  logic [LANES-1:0] ingest_lane_ready;
  logic             ingest_lane_first;
  logic             ingest_lane_last;
  logic             ingest_lane_abort;
  logic [255:0]     ingest_lane_data;
  logic             malformed_valid;
  logic             malformed_ready;
  logic [15:0]      malformed_request_id;

  // Lanes to dispatch
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0]                    lane_ready;
  logic [LANES-1:0][63:0]              lane_fingerprint;
  logic [LANES-1:0][CONTEXT_WIDTH-1:0] lane_context;
  logic [LANES-1:0]                    lane_idle;

  // Slice ports
  logic [SLICES-1:0]                    pause;
  logic [SLICES-1:0]                    lookup_valid;
  logic [SLICES-1:0]                    lookup_ready;
  logic [SLICES-1:0][63:0]              lookup_fingerprint;
  logic [SLICES-1:0][CONTEXT_WIDTH-1:0] lookup_context;

  logic [SLICES-1:0]        update_valid;
  logic [SLICES-1:0]        update_ready;
  logic [2:0]               update_command;
  logic [63:0]              update_fingerprint;
  logic [DATA_WIDTH-1:0]    update_data;

  logic [SLICES-1:0]                    result_valid;
  logic [SLICES-1:0]                    result_ready;
  logic [SLICES-1:0][2:0]               result_status;
  logic [SLICES-1:0][CONTEXT_WIDTH-1:0] result_context;
  logic [SLICES-1:0][DATA_WIDTH-1:0]    result_data;

  logic [SLICES-1:0]       slice_miss_valid;
  logic [SLICES-1:0]       slice_miss_ready;
  logic [SLICES-1:0][63:0] slice_miss_fingerprint;

  logic [SLICES-1:0] event_tag_corrected;
  logic [SLICES-1:0] event_tag_uncorrectable;
  logic [SLICES-1:0] event_data_corrected;
  logic [SLICES-1:0] event_data_uncorrectable;
  logic [SLICES-1:0] slice_idle;

  // Merge to permission cache
  logic                     merged_valid;
  logic                     merged_ready;
  logic [2:0]               merged_status;
  logic [CONTEXT_WIDTH-1:0] merged_context;
  logic [DATA_WIDTH-1:0]    merged_data;

  // Permission cache
  logic                        perm_update_valid;
  logic                        perm_update_ready;
  logic [2:0]                  perm_update_command;
  logic [PERM_KEY_WIDTH-1:0]   perm_update_key;
  logic [PERM_ENTRY_WIDTH-1:0] perm_update_data;
  logic                        perm_notice_valid;
  logic                        perm_notice_ready;
  logic [PERM_KEY_WIDTH-1:0]   perm_notice_key;
  logic                        perm_corrected;
  logic                        perm_uncorrectable;
  logic                        perm_notice_dropped;

  // Responses
  logic        response_valid;
  logic [15:0] response_request_id;
  logic [2:0]  response_status;
  logic [63:0] response_inode;
  logic [15:0] response_export;
  logic [31:0] response_extent;
  logic [7:0]  response_flags;
  logic [31:0] response_uid;
  logic [31:0] response_gid;
  logic [4:0]  response_free;

  // Key and counter crossings
  logic         ring_key_request;
  logic         ring_key_acknowledge;
  logic [127:0] ring_committed_key;
  logic         core_key_request;
  logic         core_key_acknowledge;
  logic         counter_request;
  logic         counter_acknowledge;
  logic [111:0] counter_values;

  // Idle
  logic ingest_idle;
  logic dispatch_idle;
  logic merge_idle;
  logic perm_idle;
  logic response_idle;
  logic fill_idle;

  // ==========================================================================
  // Requests and hashing
  // ==========================================================================

  // Slices hold lookup_ready low while they clear, so their clear needs no term here
  assign ingest_enable = admission_enable & clear_done;
  assign fill_enable   = key_loaded & clear_done;

  fhc_request_ingest u_request_ingest (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .enable               (ingest_enable),
    .req_valid            (req_valid),
    .req_ready            (req_ready_internal),
    .req_data             (req_data),
    .req_last             (req_last),
    .lane_valid           (ingest_lane_valid),
    .lane_ready           (ingest_lane_ready),
    .lane_first           (ingest_lane_first),
    .lane_last            (ingest_lane_last),
    .lane_abort           (ingest_lane_abort),
    .lane_data            (ingest_lane_data),
    .malformed_valid      (malformed_valid),
    .malformed_ready      (malformed_ready),
    .malformed_request_id (malformed_request_id),
    .idle                 (ingest_idle)
  );

  fhc_hash_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .key             (key),
    .in_valid        (ingest_lane_valid[0]),
    .in_ready        (ingest_lane_ready[0]),
    .in_first        (ingest_lane_first),
    .in_last         (ingest_lane_last),
    .in_abort        (ingest_lane_abort),
    .in_data         (ingest_lane_data),
    .out_valid       (lane_valid[0]),
    .out_ready       (lane_ready[0]),
    .out_fingerprint (lane_fingerprint[0]),
    .out_context     (lane_context[0]),
    .idle            (lane_idle[0])
  );

  fhc_hash_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .key             (key),
    .in_valid        (ingest_lane_valid[1]),
    .in_ready        (ingest_lane_ready[1]),
    .in_first        (ingest_lane_first),
    .in_last         (ingest_lane_last),
    .in_abort        (ingest_lane_abort),
    .in_data         (ingest_lane_data),
    .out_valid       (lane_valid[1]),
    .out_ready       (lane_ready[1]),
    .out_fingerprint (lane_fingerprint[1]),
    .out_context     (lane_context[1]),
    .idle            (lane_idle[1])
  );

  fhc_hash_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .key             (key),
    .in_valid        (ingest_lane_valid[2]),
    .in_ready        (ingest_lane_ready[2]),
    .in_first        (ingest_lane_first),
    .in_last         (ingest_lane_last),
    .in_abort        (ingest_lane_abort),
    .in_data         (ingest_lane_data),
    .out_valid       (lane_valid[2]),
    .out_ready       (lane_ready[2]),
    .out_fingerprint (lane_fingerprint[2]),
    .out_context     (lane_context[2]),
    .idle            (lane_idle[2])
  );

  fhc_hash_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .key             (key),
    .in_valid        (ingest_lane_valid[3]),
    .in_ready        (ingest_lane_ready[3]),
    .in_first        (ingest_lane_first),
    .in_last         (ingest_lane_last),
    .in_abort        (ingest_lane_abort),
    .in_data         (ingest_lane_data),
    .out_valid       (lane_valid[3]),
    .out_ready       (lane_ready[3]),
    .out_fingerprint (lane_fingerprint[3]),
    .out_context     (lane_context[3]),
    .idle            (lane_idle[3])
  );

  // ==========================================================================
  // Dispatch and slices
  // ==========================================================================

  fhc_dispatch u_dispatch (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_enable              (test_enable),
    .lane_valid               (lane_valid),
    .lane_ready               (lane_ready),
    .lane_fingerprint         (lane_fingerprint),
    .lane_context             (lane_context),
    .pause                    (pause),
    .slice_lookup_valid       (lookup_valid),
    .slice_lookup_ready       (lookup_ready),
    .slice_lookup_fingerprint (lookup_fingerprint),
    .slice_lookup_context     (lookup_context),
    .idle                     (dispatch_idle)
  );

  fhc_slice u_slice0 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n_q[0]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (slice_scan_in_stage_q[0]),
    .scan_out                 (slice_scan_out[0]),
    .lookup_valid             (lookup_valid[0]),
    .lookup_ready             (lookup_ready[0]),
    .lookup_fingerprint       (lookup_fingerprint[0]),
    .lookup_context           (lookup_context[0]),
    .update_valid             (update_valid[0]),
    .update_ready             (update_ready[0]),
    .update_command           (update_command),
    .update_fingerprint       (update_fingerprint),
    .update_data              (update_data),
    .result_valid             (result_valid[0]),
    .result_ready             (result_ready[0]),
    .result_status            (result_status[0]),
    .result_context           (result_context[0]),
    .result_data              (result_data[0]),
    .miss_valid               (slice_miss_valid[0]),
    .miss_ready               (slice_miss_ready[0]),
    .miss_fingerprint         (slice_miss_fingerprint[0]),
    .event_tag_corrected      (event_tag_corrected[0]),
    .event_tag_uncorrectable  (event_tag_uncorrectable[0]),
    .event_data_corrected     (event_data_corrected[0]),
    .event_data_uncorrectable (event_data_uncorrectable[0]),
    .idle                     (slice_idle[0])
  );

  fhc_slice u_slice1 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n_q[1]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (slice_scan_in_stage_q[1]),
    .scan_out                 (slice_scan_out[1]),
    .lookup_valid             (lookup_valid[1]),
    .lookup_ready             (lookup_ready[1]),
    .lookup_fingerprint       (lookup_fingerprint[1]),
    .lookup_context           (lookup_context[1]),
    .update_valid             (update_valid[1]),
    .update_ready             (update_ready[1]),
    .update_command           (update_command),
    .update_fingerprint       (update_fingerprint),
    .update_data              (update_data),
    .result_valid             (result_valid[1]),
    .result_ready             (result_ready[1]),
    .result_status            (result_status[1]),
    .result_context           (result_context[1]),
    .result_data              (result_data[1]),
    .miss_valid               (slice_miss_valid[1]),
    .miss_ready               (slice_miss_ready[1]),
    .miss_fingerprint         (slice_miss_fingerprint[1]),
    .event_tag_corrected      (event_tag_corrected[1]),
    .event_tag_uncorrectable  (event_tag_uncorrectable[1]),
    .event_data_corrected     (event_data_corrected[1]),
    .event_data_uncorrectable (event_data_uncorrectable[1]),
    .idle                     (slice_idle[1])
  );

  fhc_slice u_slice2 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n_q[2]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (slice_scan_in_stage_q[2]),
    .scan_out                 (slice_scan_out[2]),
    .lookup_valid             (lookup_valid[2]),
    .lookup_ready             (lookup_ready[2]),
    .lookup_fingerprint       (lookup_fingerprint[2]),
    .lookup_context           (lookup_context[2]),
    .update_valid             (update_valid[2]),
    .update_ready             (update_ready[2]),
    .update_command           (update_command),
    .update_fingerprint       (update_fingerprint),
    .update_data              (update_data),
    .result_valid             (result_valid[2]),
    .result_ready             (result_ready[2]),
    .result_status            (result_status[2]),
    .result_context           (result_context[2]),
    .result_data              (result_data[2]),
    .miss_valid               (slice_miss_valid[2]),
    .miss_ready               (slice_miss_ready[2]),
    .miss_fingerprint         (slice_miss_fingerprint[2]),
    .event_tag_corrected      (event_tag_corrected[2]),
    .event_tag_uncorrectable  (event_tag_uncorrectable[2]),
    .event_data_corrected     (event_data_corrected[2]),
    .event_data_uncorrectable (event_data_uncorrectable[2]),
    .idle                     (slice_idle[2])
  );

  fhc_slice u_slice3 (
    .clk                      (clk),
    .rst_n                    (slice_rst_n_q[3]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (slice_scan_in_stage_q[3]),
    .scan_out                 (slice_scan_out[3]),
    .lookup_valid             (lookup_valid[3]),
    .lookup_ready             (lookup_ready[3]),
    .lookup_fingerprint       (lookup_fingerprint[3]),
    .lookup_context           (lookup_context[3]),
    .update_valid             (update_valid[3]),
    .update_ready             (update_ready[3]),
    .update_command           (update_command),
    .update_fingerprint       (update_fingerprint),
    .update_data              (update_data),
    .result_valid             (result_valid[3]),
    .result_ready             (result_ready[3]),
    .result_status            (result_status[3]),
    .result_context           (result_context[3]),
    .result_data              (result_data[3]),
    .miss_valid               (slice_miss_valid[3]),
    .miss_ready               (slice_miss_ready[3]),
    .miss_fingerprint         (slice_miss_fingerprint[3]),
    .event_tag_corrected      (event_tag_corrected[3]),
    .event_tag_uncorrectable  (event_tag_uncorrectable[3]),
    .event_data_corrected     (event_data_corrected[3]),
    .event_data_uncorrectable (event_data_uncorrectable[3]),
    .idle                     (slice_idle[3])
  );

  // ==========================================================================
  // Results, permission check and responses
  // ==========================================================================

  fhc_result_merge u_result_merge (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .slice_result_valid   (result_valid),
    .slice_result_ready   (result_ready),
    .slice_result_status  (result_status),
    .slice_result_context (result_context),
    .slice_result_data    (result_data),
    .merged_valid         (merged_valid),
    .merged_ready         (merged_ready),
    .merged_status        (merged_status),
    .merged_context       (merged_context),
    .merged_data          (merged_data),
    .idle                 (merge_idle)
  );

  fhc_permission_cache u_permission_cache (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .lookup_valid         (merged_valid),
    .lookup_ready         (merged_ready),
    .lookup_status        (merged_status),
    .lookup_context       (merged_context),
    .lookup_data          (merged_data),
    .response_free        (response_free),
    .response_valid       (response_valid),
    .response_request_id  (response_request_id),
    .response_status      (response_status),
    .response_inode       (response_inode),
    .response_export      (response_export),
    .response_extent      (response_extent),
    .response_flags       (response_flags),
    .response_uid         (response_uid),
    .response_gid         (response_gid),
    .update_valid         (perm_update_valid),
    .update_ready         (perm_update_ready),
    .update_command       (perm_update_command),
    .update_key           (perm_update_key),
    .update_data          (perm_update_data),
    .notice_valid         (perm_notice_valid),
    .notice_ready         (perm_notice_ready),
    .notice_key           (perm_notice_key),
    .event_corrected      (perm_corrected),
    .event_uncorrectable  (perm_uncorrectable),
    .event_notice_dropped (perm_notice_dropped),
    .clear_done           (clear_done),
    .idle                 (perm_idle)
  );

  fhc_response_queue u_response_queue (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (test_enable),
    .response_valid       (response_valid),
    .response_request_id  (response_request_id),
    .response_status      (response_status),
    .response_inode       (response_inode),
    .response_export      (response_export),
    .response_extent      (response_extent),
    .response_flags       (response_flags),
    .response_uid         (response_uid),
    .response_gid         (response_gid),
    .malformed_valid      (malformed_valid),
    .malformed_ready      (malformed_ready),
    .malformed_request_id (malformed_request_id),
    .rsp_valid            (rsp_valid_internal),
    .rsp_ready            (rsp_ready),
    .rsp_request_id       (rsp_request_id),
    .rsp_status           (rsp_status),
    .rsp_inode            (rsp_inode),
    .rsp_export           (rsp_export),
    .rsp_extent           (rsp_extent),
    .rsp_flags            (rsp_flags),
    .rsp_uid              (rsp_uid),
    .rsp_gid              (rsp_gid),
    .free_slots           (response_free),
    .idle                 (response_idle)
  );

  // ==========================================================================
  // Fill commands and miss notices
  // ==========================================================================

  fhc_fill_router u_fill_router (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_enable              (test_enable),
    .enable                   (fill_enable),
    .fill_valid               (fill_valid),
    .fill_ready               (fill_ready_internal),
    .fill_command             (fill_command),
    .fill_key                 (fill_key),
    .fill_data                (fill_data),
    .flush_request            (flush_request),
    .flush_done               (flush_done),
    .slice_update_valid       (update_valid),
    .slice_update_ready       (update_ready),
    .slice_update_command     (update_command),
    .slice_update_fingerprint (update_fingerprint),
    .slice_update_data        (update_data),
    .pause                    (pause),
    .perm_update_valid        (perm_update_valid),
    .perm_update_ready        (perm_update_ready),
    .perm_update_command      (perm_update_command),
    .perm_update_key          (perm_update_key),
    .perm_update_data         (perm_update_data),
    .slice_miss_valid         (slice_miss_valid),
    .slice_miss_ready         (slice_miss_ready),
    .slice_miss_fingerprint   (slice_miss_fingerprint),
    .perm_notice_valid        (perm_notice_valid),
    .perm_notice_ready        (perm_notice_ready),
    .perm_notice_key          (perm_notice_key),
    .miss_valid               (miss_valid_internal),
    .miss_ready               (miss_ready),
    .miss_kind                (miss_kind),
    .miss_key                 (miss_key),
    .idle                     (fill_idle)
  );

  // ==========================================================================
  // Key, ring registers and counters
  // ==========================================================================

  // Every idle flag is registered before the AND, so the slice flags cross the
  // strip in a cycle of their own. All flags lag by the same cycle, so key
  // control sees the same idle pattern one cycle later. A request taken in the
  // first drain cycle shows as busy in the third delayed sample, which resets
  // the count before it reaches four.
  logic [LANES-1:0]  lane_idle_q;
  logic [SLICES-1:0] slice_idle_q;
  logic              ingest_idle_q;
  logic              dispatch_idle_q;
  logic              merge_idle_q;
  logic              perm_idle_q;
  logic              response_idle_q;
  logic              fill_idle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_idle_q     <= '0;
      slice_idle_q    <= '0;
      ingest_idle_q   <= 1'b0;
      dispatch_idle_q <= 1'b0;
      merge_idle_q    <= 1'b0;
      perm_idle_q     <= 1'b0;
      response_idle_q <= 1'b0;
      fill_idle_q     <= 1'b0;
    end else begin
      lane_idle_q     <= lane_idle;
      slice_idle_q    <= slice_idle;
      ingest_idle_q   <= ingest_idle;
      dispatch_idle_q <= dispatch_idle;
      merge_idle_q    <= merge_idle;
      perm_idle_q     <= perm_idle;
      response_idle_q <= response_idle;
      fill_idle_q     <= fill_idle;
    end
  end

  assign block_idle = ingest_idle_q & (&lane_idle_q) & dispatch_idle_q & (&slice_idle_q) & merge_idle_q
                    & perm_idle_q & response_idle_q & fill_idle_q;

  fhc_key_control u_key_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_key_request     (ring_key_request),
    .ring_key_acknowledge (ring_key_acknowledge),
    .ring_committed_key   (ring_committed_key),
    .core_key_request     (core_key_request),
    .core_key_acknowledge (core_key_acknowledge),
    .block_idle           (block_idle),
    .flush_request        (flush_request),
    .flush_done           (flush_done),
    .key                  (key),
    .key_loaded           (key_loaded),
    .admission_enable     (admission_enable)
  );

  fhc_ring_registers u_ring_registers (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .test_enable          (test_enable),
    .ring_valid           (ring_valid),
    .ring_write           (ring_write),
    .ring_address         (ring_address),
    .ring_wdata           (ring_wdata),
    .ring_rvalid          (ring_rvalid_internal),
    .ring_rdata           (ring_rdata),
    .ring_key_request     (ring_key_request),
    .ring_key_acknowledge (ring_key_acknowledge),
    .ring_committed_key   (ring_committed_key),
    .core_key_request     (core_key_request),
    .core_key_acknowledge (core_key_acknowledge),
    .core_key_loaded      (key_loaded),
    .counter_request      (counter_request),
    .counter_acknowledge  (counter_acknowledge),
    .counter_values       (counter_values)
  );

  fhc_event_counters u_event_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .exchange_rst_n      (exchange_rst_n),
    .test_enable         (test_enable),
    .tag_corrected       (event_tag_corrected),
    .tag_uncorrectable   (event_tag_uncorrectable),
    .data_corrected      (event_data_corrected),
    .data_uncorrectable  (event_data_uncorrectable),
    .perm_corrected      (perm_corrected),
    .perm_uncorrectable  (perm_uncorrectable),
    .notice_dropped      (perm_notice_dropped),
    .counter_request     (counter_request),
    .counter_acknowledge (counter_acknowledge),
    .counter_values      (counter_values)
  );

  // ==========================================================================
  // Handshakes held off in reset
  // ==========================================================================
  // The resets are synchronous inside, so each port handshake is also gated by
  // its raw reset to accept nothing from the moment the reset is asserted.

  assign req_ready = req_ready_internal & rst_n;
  assign rsp_valid = rsp_valid_internal & rst_n;
  assign fill_ready = fill_ready_internal & rst_n;
  assign miss_valid = miss_valid_internal & rst_n;
  assign ring_rvalid = ring_rvalid_internal & ring_rst_n;

endmodule
