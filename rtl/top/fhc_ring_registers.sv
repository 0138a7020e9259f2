// ============================================================================
// fhc_ring_registers.sv
// Ring register file and ring side of the crossings
// ============================================================================

module fhc_ring_registers
  import fhc_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_enable,

  input  logic         ring_valid,
  input  logic         ring_write,
  input  logic [3:0]   ring_address,
  input  logic [31:0]  ring_wdata,
  output logic         ring_rvalid,
  output logic [31:0]  ring_rdata,

  output logic         ring_key_request,
  output logic         ring_key_acknowledge,
  output logic [127:0] ring_committed_key,
  input  logic         core_key_request,
  input  logic         core_key_acknowledge,
  input  logic         core_key_loaded,

  output logic         counter_request,
  input  logic         counter_acknowledge,
  input  logic [111:0] counter_values
);

  localparam int COUNTERS = 7;

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_REQUEST,
    TRANSFER_CLOSE
  } transfer_state_t;

  // ==========================================================================
  // Reset and synchronizers
  // ==========================================================================

  logic rst_n;
  logic core_request_sync;
  logic core_acknowledge_sync;
  logic core_loaded_sync;
  logic counter_acknowledge_sync;

  fhc_reset_synchronizer u_reset_synchronizer (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (rst_n)
  );

  fhc_synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_key_request),
    .q     (core_request_sync)
  );

  // Left out of reset so that an acknowledge from before a ring reset is
  // seen at its real level and not as an early low.
  fhc_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_synchronizer (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_key_acknowledge),
    .q     (core_acknowledge_sync)
  );

  fhc_synchronizer #(
    .WIDTH (1)
  ) u_loaded_synchronizer (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_key_loaded),
    .q     (core_loaded_sync)
  );

  fhc_synchronizer #(
    .WIDTH (1)
  ) u_counter_synchronizer (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (counter_acknowledge),
    .q     (counter_acknowledge_sync)
  );

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic              write_access;
  logic              commit_write;
  logic [3:0][31:0]  key_word_q;

  assign write_access = ring_valid && ring_write;
  assign commit_write = write_access && ring_address == RING_KEY_COMMIT && ring_wdata[0];

  for (genvar i = 0; i < 4; i++) begin : g_key_word
    logic word_clk;

    fhc_clock_gate u_clock_gate (
      .clk         (ring_clk),
      .enable      (!rst_n || (write_access && ring_address == 4'(i))),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      key_word_q[i] <= rst_n ? ring_wdata : '0;
    end
  end

  // ==========================================================================
  // Key transfer
  // ==========================================================================

  // The committed key changes only while neither handshake is open, which
  // keeps it stable for the core from request to acknowledge in both.
  transfer_state_t state_q;
  logic            request_q;
  logic            acknowledge_q;
  logic            key_valid_q;
  logic            commit_held_q;
  logic [127:0]    committed_key_q;
  logic            commit_start;
  logic            commit_clk;

  assign commit_start = (commit_write || commit_held_q) && state_q == TRANSFER_IDLE && !acknowledge_q && !core_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_held_q <= 1'b0;
    end else if (commit_start) begin
      commit_held_q <= 1'b0;
    end else if (commit_write) begin
      commit_held_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state_q   <= TRANSFER_IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        TRANSFER_IDLE: begin
          if (commit_start) begin
            state_q   <= TRANSFER_REQUEST;
            request_q <= 1'b1;
          end
        end
        TRANSFER_REQUEST: begin
          if (core_acknowledge_sync) begin
            state_q   <= TRANSFER_CLOSE;
            request_q <= 1'b0;
          end
        end
        default: begin
          if (!core_acknowledge_sync) begin
            state_q <= TRANSFER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (!core_request_sync) begin
      acknowledge_q <= 1'b0;
    end else if (key_valid_q) begin
      acknowledge_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else if (commit_start) begin
      key_valid_q <= 1'b1;
    end
  end

  // The key is cleared one cycle into the reset, after the handshake
  // outputs have fallen, so that the core never samples a word in change.
  fhc_clock_gate u_commit_clock_gate (
    .clk         (ring_clk),
    .enable      (rst_n ? commit_start : !request_q && !acknowledge_q),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed_key_q <= rst_n ? key_word_q : '0;
  end

  assign ring_key_request     = request_q;
  assign ring_key_acknowledge = acknowledge_q;
  assign ring_committed_key   = committed_key_q;

  // ==========================================================================
  // Counter copies
  // ==========================================================================

  // The first toggle after reset only starts the exchange, because the
  // core side may not yet hold a snapshot.
  logic                      snapshot_request_q;
  logic                      snapshot_primed_q;
  logic                      snapshot_ready;
  logic [COUNTERS-1:0][15:0] count_copy_q;

  assign snapshot_ready = counter_acknowledge_sync == snapshot_request_q;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snapshot_request_q <= 1'b0;
      snapshot_primed_q  <= 1'b0;
    end else if (snapshot_ready) begin
      snapshot_request_q <= !snapshot_request_q;
      snapshot_primed_q  <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      count_copy_q <= '0;
    end else if (snapshot_ready && snapshot_primed_q) begin
      count_copy_q <= counter_values;
    end
  end

  assign counter_request = snapshot_request_q;

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic        read_access;
  logic [31:0] read_word;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  assign read_access = ring_valid && !ring_write;

  always_comb begin
    case (ring_address)
      RING_KEY0:        read_word = key_word_q[0];
      RING_KEY1:        read_word = key_word_q[1];
      RING_KEY2:        read_word = key_word_q[2];
      RING_KEY3:        read_word = key_word_q[3];
      RING_STATUS:      read_word = {29'd0, core_loaded_sync, commit_held_q || state_q != TRANSFER_IDLE, key_valid_q};
      RING_TAG_ECC:     read_word = {count_copy_q[1], count_copy_q[0]};
      RING_DATA_ECC:    read_word = {count_copy_q[3], count_copy_q[2]};
      RING_PERM_ECC:    read_word = {count_copy_q[5], count_copy_q[4]};
      RING_NOTICE_DROP: read_word = {16'd0, count_copy_q[6]};
      default:          read_word = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= read_access;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_access && rst_n) begin
      rdata_q <= read_word;
    end else begin
      rdata_q <= '0;
    end
  end

  assign ring_rvalid = rvalid_q;
  assign ring_rdata  = rdata_q;

endmodule
