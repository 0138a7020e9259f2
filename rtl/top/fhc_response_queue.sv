// ============================================================================
// fhc_response_queue.sv
// West response queue and output register
// ============================================================================

module fhc_response_queue
  import fhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        response_valid,
  input  logic [15:0] response_request_id,
  input  logic [2:0]  response_status,
  input  logic [63:0] response_inode,
  input  logic [15:0] response_export,
  input  logic [31:0] response_extent,
  input  logic [7:0]  response_flags,
  input  logic [31:0] response_uid,
  input  logic [31:0] response_gid,

  input  logic        malformed_valid,
  output logic        malformed_ready,
  input  logic [15:0] malformed_request_id,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [15:0] rsp_request_id,
  output logic [2:0]  rsp_status,
  output logic [63:0] rsp_inode,
  output logic [15:0] rsp_export,
  output logic [31:0] rsp_extent,
  output logic [7:0]  rsp_flags,
  output logic [31:0] rsp_uid,
  output logic [31:0] rsp_gid,

  output logic [4:0]  free_slots,
  output logic        idle
);

  localparam int DEPTH         = RESPONSE_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [15:0] request_id;
    logic [2:0]  status;
    logic [63:0] inode;
    logic [15:0] export_index;
    logic [31:0] extent;
    logic [7:0]  flags;
    logic [31:0] uid;
    logic [31:0] gid;
  } response_t;

  // ==========================================================================
  // Queue
  // ==========================================================================

  response_t                entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [4:0]               free_slots_q;

  response_t              incoming;
  logic                   output_free;
  logic                   take_queue;
  logic                   take_malformed;
  logic [COUNT_WIDTH-1:0] count_next;

  assign incoming.request_id   = response_request_id;
  assign incoming.status       = response_status;
  assign incoming.inode        = response_inode;
  assign incoming.export_index = response_export;
  assign incoming.extent       = response_extent;
  assign incoming.flags        = response_flags;
  assign incoming.uid          = response_uid;
  assign incoming.gid          = response_gid;

  // The permission cache counts on free_slots before it admits a lookup, so
  // responses are written without a check.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic      entry_clk;
    response_t entry_q;

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (response_valid && (write_pointer_q == POINTER_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign entries[entry] = entry_q;
  end

  assign count_next = count_q + COUNT_WIDTH'(response_valid) - COUNT_WIDTH'(take_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      free_slots_q    <= 5'(DEPTH);
    end else begin
      if (response_valid) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (take_queue) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q      <= count_next;
      free_slots_q <= 5'(DEPTH) - 5'(count_next);
    end
  end

  assign free_slots = free_slots_q;

  // ==========================================================================
  // Malformed request ID
  // ==========================================================================

  logic        malformed_held_q;
  logic [15:0] malformed_id_q;
  logic        malformed_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_held_q <= 1'b0;
    end else begin
      malformed_held_q <= (malformed_held_q & ~take_malformed) | (malformed_valid & ~malformed_held_q);
    end
  end

  fhc_clock_gate u_malformed_clock_gate (
    .clk         (clk),
    .enable      (malformed_valid && !malformed_held_q),
    .test_enable (test_enable),
    .gated_clk   (malformed_clk)
  );

  always_ff @(posedge malformed_clk) begin
    malformed_id_q <= malformed_request_id;
  end

  assign malformed_ready = ~malformed_held_q;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic      rsp_valid_q;
  response_t rsp_q;
  response_t malformed_response;

  // Queued responses go ahead of a malformed one
  assign output_free    = ~rsp_valid_q | rsp_ready;
  assign take_queue     = output_free & (count_q != '0);
  assign take_malformed = output_free & (count_q == '0) & malformed_held_q;

  always_comb begin
    malformed_response            = '0;
    malformed_response.request_id = malformed_id_q;
    malformed_response.status     = STATUS_MALFORMED;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (output_free) begin
      rsp_valid_q <= take_queue | take_malformed;
    end
  end

  // rsp_ready arrives late from the west edge, so it selects the data here
  // instead of enabling a clock gate, whose check comes a gate delay earlier.
  always_ff @(posedge clk) begin
    if (take_queue) begin
      rsp_q <= entries[read_pointer_q];
    end else if (take_malformed) begin
      rsp_q <= malformed_response;
    end
  end

  assign rsp_valid      = rsp_valid_q;
  assign rsp_request_id = rsp_q.request_id;
  assign rsp_status     = rsp_q.status;
  assign rsp_inode      = rsp_q.inode;
  assign rsp_export     = rsp_q.export_index;
  assign rsp_extent     = rsp_q.extent;
  assign rsp_flags      = rsp_q.flags;
  assign rsp_uid        = rsp_q.uid;
  assign rsp_gid        = rsp_q.gid;

  assign idle = (count_q == '0) & ~rsp_valid_q & ~malformed_held_q;

endmodule
