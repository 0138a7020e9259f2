// ============================================================================
// fhc_slice_result_queue.sv
// Result queue of the slice with a registered head
// ============================================================================

module fhc_slice_result_queue #(
  parameter int DEPTH = fhc_pkg::RESULT_QUEUE_DEPTH,
  parameter int WIDTH = 226
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_payload,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_payload,
  output logic             empty
);

  // The head register drives the port, and the store holds the rest
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = STORE_DEPTH > 1 ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(STORE_DEPTH + 1);

  logic                     head_valid_q;
  logic [WIDTH-1:0]         head_q;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   store_count_q;
  logic [WIDTH-1:0]         entries [STORE_DEPTH];
  logic                     head_free;
  logic                     from_store;
  logic                     push_to_head;
  logic                     push_to_store;

  assign head_free = !head_valid_q || pop_ready;
  assign from_store = head_free && store_count_q != '0;
  assign push_to_head = push && head_free && store_count_q == '0;
  assign push_to_store = push && !push_to_head;

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      store_count_q <= '0;
    end else begin
      if (head_free) begin
        head_valid_q <= from_store || push;
      end
      if (push_to_store) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (from_store) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      store_count_q <= store_count_q + COUNT_WIDTH'(push_to_store) - COUNT_WIDTH'(from_store);
    end
  end

  // Store entries
  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_to_store && write_pointer_q == POINTER_WIDTH'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_payload;
    end

    assign entries[k] = entry_q;
  end

  // Head
  logic             head_clk;
  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = entries[0];
    for (int k = 1; k < STORE_DEPTH; k++) begin
      if (read_pointer_q == POINTER_WIDTH'(k)) begin
        store_head = entries[k];
      end
    end
  end

  fhc_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (from_store || push_to_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= from_store ? store_head : push_payload;
  end

  assign pop_valid = head_valid_q;
  assign pop_payload = head_q;
  assign empty = !head_valid_q;

endmodule
