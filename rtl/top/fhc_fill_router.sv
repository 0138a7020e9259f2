// ============================================================================
// fhc_fill_router.sv
// Fill command decode, update ports and miss notices
// ============================================================================

module fhc_fill_router
  import fhc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         enable,

  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  logic [2:0]                   fill_command,
  input  logic [63:0]                  fill_key,
  input  logic [DATA_WIDTH-1:0]        fill_data,

  input  logic                         flush_request,
  output logic                         flush_done,

  output logic [SLICES-1:0]            slice_update_valid,
  input  logic [SLICES-1:0]            slice_update_ready,
  output logic [2:0]                   slice_update_command,
  output logic [63:0]                  slice_update_fingerprint,
  output logic [DATA_WIDTH-1:0]        slice_update_data,

  output logic [SLICES-1:0]            pause,

  output logic                         perm_update_valid,
  input  logic                         perm_update_ready,
  output logic [2:0]                   perm_update_command,
  output logic [PERM_KEY_WIDTH-1:0]    perm_update_key,
  output logic [PERM_ENTRY_WIDTH-1:0]  perm_update_data,

  input  logic [SLICES-1:0]            slice_miss_valid,
  output logic [SLICES-1:0]            slice_miss_ready,
  input  logic [SLICES-1:0][63:0]      slice_miss_fingerprint,

  input  logic                         perm_notice_valid,
  output logic                         perm_notice_ready,
  input  logic [PERM_KEY_WIDTH-1:0]    perm_notice_key,

  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic                         miss_kind,
  output logic [63:0]                  miss_key,

  output logic                         idle
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_ISSUED,
    FLUSH_SERVED
  } flush_state_t;

  // ==========================================================================
  // Command register
  // ==========================================================================

  // One command is held at a time, so commands take effect in the order the
  // fill port accepted them, across slices and the permission cache.
  logic                    fill_ready_q;
  logic [2:0]              command_q;
  logic [63:0]             key_q;
  logic [DATA_WIDTH-1:0]   data_q;
  logic [SLICES-1:0]       slice_pending_q;
  logic                    perm_pending_q;
  flush_state_t            flush_state_q;
  logic                    flush_done_q;

  logic              fill_accept;
  logic [SLICES-1:0] fill_slices;
  logic              fill_perm;
  logic              busy;
  logic              flush_start;
  logic [SLICES-1:0] slice_pending_next;
  logic              perm_pending_next;
  flush_state_t      flush_state_next;

  assign fill_accept = fill_valid & fill_ready_q;

  // Destination decode
  always_comb begin
    fill_slices = '0;
    fill_perm   = 1'b0;
    case (fill_command)
      CMD_HANDLE_FILL,
      CMD_HANDLE_STALE,
      CMD_HANDLE_INVALIDATE,
      CMD_HANDLE_INVALIDATE_HOLD: begin
        fill_slices[fill_key[1:0]] = 1'b1;
      end
      CMD_HANDLE_FLUSH: begin
        fill_slices = '1;
      end
      CMD_PERM_FILL,
      CMD_PERM_INVALIDATE: begin
        fill_perm = 1'b1;
      end
      default: begin
        fill_slices = '0;
      end
    endcase
  end

  // The key change flush is started only between fill commands
  assign busy        = (|slice_pending_q) | perm_pending_q;
  assign flush_start = (flush_state_q == FLUSH_IDLE) & flush_request & ~busy & ~fill_accept;

  assign slice_pending_next = (slice_pending_q & ~slice_update_ready)
                            | ({SLICES{fill_accept}} & fill_slices)
                            | {SLICES{flush_start}};
  assign perm_pending_next  = (perm_pending_q & ~perm_update_ready) | (fill_accept & fill_perm);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q    <= 1'b0;
      slice_pending_q <= '0;
      perm_pending_q  <= 1'b0;
    end else begin
      fill_ready_q    <= enable & ~(|slice_pending_next) & ~perm_pending_next & ~flush_request
                       & (flush_state_next == FLUSH_IDLE);
      slice_pending_q <= slice_pending_next;
      perm_pending_q  <= perm_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      command_q <= fill_command;
    end else if (flush_start) begin
      command_q <= CMD_HANDLE_FLUSH;
    end
  end

  // fill_valid arrives late from the north edge, so it selects the data
  // here instead of enabling a clock gate.
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      key_q  <= fill_key;
      data_q <= fill_data;
    end
  end

  assign fill_ready = fill_ready_q;

  // ==========================================================================
  // Update ports
  // ==========================================================================

  assign slice_update_valid       = slice_pending_q;
  assign slice_update_command     = command_q;
  assign slice_update_fingerprint = key_q;
  assign slice_update_data        = data_q;

  assign perm_update_valid   = perm_pending_q;
  assign perm_update_command = command_q;
  assign perm_update_key     = key_q[PERM_KEY_WIDTH-1:0];
  assign perm_update_data    = data_q[PERM_ENTRY_WIDTH-1:0];

  // Lookups of a slice wait while a command for it is held. A permission
  // command holds every slice, so no later lookup reaches the permission
  // cache before it.
  assign pause = slice_pending_q | {SLICES{perm_pending_q}};

  // ==========================================================================
  // Key change flush
  // ==========================================================================

  // flush_done follows once every slice has taken the flush. Each slice then
  // holds lookup_ready low until its clear ends, so lookups admitted under the
  // new key wait at the slice ports.
  always_comb begin
    flush_state_next = flush_state_q;
    case (flush_state_q)
      FLUSH_IDLE: begin
        if (flush_start) begin
          flush_state_next = FLUSH_ISSUED;
        end
      end
      FLUSH_ISSUED: begin
        if (slice_pending_q == '0) begin
          flush_state_next = FLUSH_SERVED;
        end
      end
      FLUSH_SERVED: begin
        if (!flush_request) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
      default: begin
        flush_state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= FLUSH_IDLE;
      flush_done_q  <= 1'b0;
    end else begin
      flush_state_q <= flush_state_next;
      flush_done_q  <= (flush_state_q == FLUSH_ISSUED) & (flush_state_next == FLUSH_SERVED);
    end
  end

  assign flush_done = flush_done_q;

  // ==========================================================================
  // Miss notices
  // ==========================================================================

  logic miss_idle;

  fhc_miss_arbiter u_miss_arbiter (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (test_enable),
    .slice_miss_valid       (slice_miss_valid),
    .slice_miss_ready       (slice_miss_ready),
    .slice_miss_fingerprint (slice_miss_fingerprint),
    .perm_notice_valid      (perm_notice_valid),
    .perm_notice_ready      (perm_notice_ready),
    .perm_notice_key        (perm_notice_key),
    .miss_valid             (miss_valid),
    .miss_ready             (miss_ready),
    .miss_kind              (miss_kind),
    .miss_key               (miss_key),
    .idle                   (miss_idle)
  );

  assign idle = ~busy & miss_idle;

endmodule
