// ============================================================================
// fhc_miss_arbiter.sv
// Round-robin of slice and permission miss notices
// ============================================================================

module fhc_miss_arbiter
  import fhc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [SLICES-1:0]       slice_miss_valid,
  output logic [SLICES-1:0]       slice_miss_ready,
  input  logic [SLICES-1:0][63:0] slice_miss_fingerprint,

  input  logic                    perm_notice_valid,
  output logic                    perm_notice_ready,
  input  logic [31:0]             perm_notice_key,

  output logic                    miss_valid,
  input  logic                    miss_ready,
  output logic                    miss_kind,
  output logic [63:0]             miss_key,

  output logic                    idle
);

  // Sources 0 to 3 are the slices, source 4 the permission cache
  localparam int SOURCES     = SLICES + 1;
  localparam int PERM_SOURCE = SLICES;
  localparam int INDEX_WIDTH = $clog2(SOURCES);

  // ==========================================================================
  // Source slots
  // ==========================================================================

  logic [SOURCES-1:0] slot_valid_q;
  logic [63:0]        slot_fingerprint [SLICES];
  logic [31:0]        slot_perm_key_q;

  logic [SOURCES-1:0] capture;
  logic [SOURCES-1:0] grant;

  assign capture = {perm_notice_valid, slice_miss_valid} & ~slot_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= (slot_valid_q & ~grant) | capture;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slot
    logic        slot_clk;
    logic [63:0] fingerprint_q;

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (capture[slice]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fingerprint_q <= slice_miss_fingerprint[slice];
    end

    assign slot_fingerprint[slice] = fingerprint_q;
  end

  logic perm_slot_clk;

  fhc_clock_gate u_perm_clock_gate (
    .clk         (clk),
    .enable      (capture[PERM_SOURCE]),
    .test_enable (test_enable),
    .gated_clk   (perm_slot_clk)
  );

  always_ff @(posedge perm_slot_clk) begin
    slot_perm_key_q <= perm_notice_key;
  end

  assign slice_miss_ready  = ~slot_valid_q[SLICES-1:0];
  assign perm_notice_ready = ~slot_valid_q[PERM_SOURCE];

  // ==========================================================================
  // North output register
  // ==========================================================================

  logic                   miss_valid_q;
  logic                   miss_kind_q;
  logic [63:0]            miss_key_q;
  logic [INDEX_WIDTH-1:0] last_q;

  logic [SOURCES-1:0]     arbiter_grant;
  logic [INDEX_WIDTH-1:0] arbiter_index;
  logic [63:0]            grant_key;

  fhc_round_robin #(
    .COUNT (SOURCES)
  ) u_arbiter (
    .request     (slot_valid_q),
    .last        (last_q),
    .grant       (arbiter_grant),
    .grant_index (arbiter_index)
  );

  // The register is loaded only when empty, so miss_ready drives one flop
  assign grant = miss_valid_q ? '0 : arbiter_grant;

  always_comb begin
    grant_key = {32'b0, {32{grant[PERM_SOURCE]}} & slot_perm_key_q};
    for (int slice = 0; slice < SLICES; slice++) begin
      grant_key = grant_key | ({64{grant[slice]}} & slot_fingerprint[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
      last_q       <= INDEX_WIDTH'(SOURCES - 1);
    end else begin
      if (miss_valid_q) begin
        miss_valid_q <= ~miss_ready;
      end else begin
        miss_valid_q <= |grant;
      end
      if (|grant) begin
        last_q <= arbiter_index;
      end
    end
  end

  logic output_clk;

  fhc_clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    miss_kind_q <= grant[PERM_SOURCE] ? MISS_KIND_PERMISSION : MISS_KIND_HANDLE;
    miss_key_q  <= grant_key;
  end

  assign miss_valid = miss_valid_q;
  assign miss_kind  = miss_kind_q;
  assign miss_key   = miss_key_q;

  assign idle = ~|slot_valid_q & ~miss_valid_q;

endmodule
