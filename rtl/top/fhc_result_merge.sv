// ============================================================================
// fhc_result_merge.sv
// Registered merge tree of the four slice result ports
// ============================================================================

module fhc_result_merge
  import fhc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic [SLICES-1:0]                    slice_result_valid,
  output logic [SLICES-1:0]                    slice_result_ready,
  input  logic [SLICES-1:0][2:0]               slice_result_status,
  input  logic [SLICES-1:0][CONTEXT_WIDTH-1:0] slice_result_context,
  input  logic [SLICES-1:0][DATA_WIDTH-1:0]    slice_result_data,

  output logic                                 merged_valid,
  input  logic                                 merged_ready,
  output logic [2:0]                           merged_status,
  output logic [CONTEXT_WIDTH-1:0]             merged_context,
  output logic [DATA_WIDTH-1:0]                merged_data,

  output logic                                 idle
);

  localparam int WIDTH = 3 + CONTEXT_WIDTH + DATA_WIDTH;

  logic [SLICES-1:0][WIDTH-1:0] slice_payload;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_payload[slice] = {slice_result_status[slice], slice_result_context[slice], slice_result_data[slice]};
    end
  end

  // Pair nodes, each between its two slices
  logic [1:0]            pair_valid;
  logic [1:0]            pair_ready;
  logic [1:0][WIDTH-1:0] pair_payload;
  logic [1:0]            pair_idle;

  fhc_merge_node #(
    .WIDTH (WIDTH)
  ) u_node_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (slice_result_valid[1:0]),
    .in_ready    (slice_result_ready[1:0]),
    .in_payload  (slice_payload[1:0]),
    .out_valid   (pair_valid[0]),
    .out_ready   (pair_ready[0]),
    .out_payload (pair_payload[0]),
    .idle        (pair_idle[0])
  );

  fhc_merge_node #(
    .WIDTH (WIDTH)
  ) u_node_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (slice_result_valid[3:2]),
    .in_ready    (slice_result_ready[3:2]),
    .in_payload  (slice_payload[3:2]),
    .out_valid   (pair_valid[1]),
    .out_ready   (pair_ready[1]),
    .out_payload (pair_payload[1]),
    .idle        (pair_idle[1])
  );

  // Root node, beside the permission cache
  logic [WIDTH-1:0] root_payload;
  logic             root_idle;

  fhc_merge_node #(
    .WIDTH (WIDTH)
  ) u_node_root (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (pair_valid),
    .in_ready    (pair_ready),
    .in_payload  (pair_payload),
    .out_valid   (merged_valid),
    .out_ready   (merged_ready),
    .out_payload (root_payload),
    .idle        (root_idle)
  );

  assign {merged_status, merged_context, merged_data} = root_payload;

  assign idle = &pair_idle & root_idle;

endmodule
