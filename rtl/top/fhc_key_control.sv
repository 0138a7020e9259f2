// ============================================================================
// fhc_key_control.sv
// Core side of the hash key crossing
// ============================================================================

module fhc_key_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ring_key_request,
  input  logic         ring_key_acknowledge,
  input  logic [127:0] ring_committed_key,
  output logic         core_key_request,
  output logic         core_key_acknowledge,

  input  logic         block_idle,
  output logic         flush_request,
  input  logic         flush_done,

  output logic [127:0] key,
  output logic         key_loaded,
  output logic         admission_enable
);

  // Cycles of block_idle in a row before the drain counts as finished. This
  // covers the units whose idle flags lag the last transfer by a register.
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [1:0] {
    CHANGE_IDLE,
    CHANGE_DRAIN,
    CHANGE_FLUSH
  } change_state_t;

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================

  // The acknowledge synchronizer is left out of reset so that it shows the
  // real level from the first cycle after reset. A reset value of 0 would
  // look like the low that rearms the request handshake.
  logic ring_request_sync;
  logic ring_acknowledge_sync;

  fhc_synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_key_request),
    .q     (ring_request_sync)
  );

  fhc_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_synchronizer (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_key_acknowledge),
    .q     (ring_acknowledge_sync)
  );

  // ==========================================================================
  // Key request after reset
  // ==========================================================================

  // The request rises only once the ring side's acknowledge has been seen
  // low, so an acknowledge left over from before the reset is never taken
  // as an answer.
  logic request_q;
  logic armed_q;
  logic key_loaded_q;
  logic take_answer;
  logic take_commit;

  assign take_answer = request_q && armed_q && ring_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!ring_acknowledge_sync) begin
      armed_q <= 1'b1;
    end else if (take_answer) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (key_loaded_q || take_commit || take_answer) begin
      request_q <= 1'b0;
    end else if (armed_q && !ring_acknowledge_sync) begin
      request_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Committed key from the ring side
  // ==========================================================================

  change_state_t state_q;
  logic          acknowledge_q;
  logic [2:0]    idle_count_q;
  logic          flush_q;
  logic          new_request;
  logic          drained;

  assign new_request = ring_request_sync && !acknowledge_q;
  assign drained = idle_count_q == 3'(DRAIN_CYCLES);

  // A core without a key takes the commit at once. A serving core first
  // drains and flushes.
  always_comb begin
    take_commit = 1'b0;
    if (new_request) begin
      if (!key_loaded_q) begin
        take_commit = 1'b1;
      end else if (state_q == CHANGE_FLUSH && flush_done) begin
        take_commit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CHANGE_IDLE;
      flush_q <= 1'b0;
    end else begin
      case (state_q)
        CHANGE_IDLE: begin
          if (new_request && key_loaded_q) begin
            state_q <= CHANGE_DRAIN;
          end
        end
        CHANGE_DRAIN: begin
          if (!new_request) begin
            state_q <= CHANGE_IDLE;
          end else if (drained) begin
            state_q <= CHANGE_FLUSH;
            flush_q <= 1'b1;
          end
        end
        default: begin
          if (flush_done) begin
            state_q <= CHANGE_IDLE;
            flush_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count_q <= '0;
    end else if (state_q != CHANGE_DRAIN || !block_idle) begin
      idle_count_q <= '0;
    end else if (!drained) begin
      idle_count_q <= idle_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (take_commit) begin
      acknowledge_q <= 1'b1;
    end else if (!ring_request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Core key
  // ==========================================================================

  // The key words are sampled only while a synchronized handshake level
  // says that the ring side holds them stable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_loaded_q <= 1'b0;
    end else if (take_answer || take_commit) begin
      key_loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_answer || take_commit) begin
      key <= ring_committed_key;
    end
  end

  assign core_key_request     = request_q;
  assign core_key_acknowledge = acknowledge_q;
  assign flush_request        = flush_q;
  assign key_loaded           = key_loaded_q;
  assign admission_enable     = key_loaded_q && state_q == CHANGE_IDLE;

endmodule
