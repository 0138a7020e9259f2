// ============================================================================
// fhc_merge_node.sv
// Two-input registered merge stage with its queue
// ============================================================================

module fhc_merge_node #(
  parameter int DEPTH = fhc_pkg::MERGE_NODE_DEPTH,
  parameter int WIDTH = 226
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_payload,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_payload,

  output logic                  idle
);

  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [1:0]               in_ready_q;
  logic                     last_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;

  logic             push;
  logic [WIDTH-1:0] push_payload;
  logic             pop;
  logic [COUNT_WIDTH-1:0] count_after;
  logic [1:0]       waiting;
  logic [1:0]       arbiter_grant;
  logic             arbiter_index;
  logic [1:0]       grant;
  logic [WIDTH-1:0] entries [DEPTH];

  // Input side
  // in_ready is registered, so the input served next cycle is chosen now and
  // only while the queue has room without a pop. An input that transfers now
  // is readied again when no other input waits, to keep one busy input at one
  // result a cycle.
  assign push         = |(in_valid & in_ready_q);
  assign push_payload = in_ready_q[1] ? in_payload[1] : in_payload[0];
  assign pop          = out_valid & out_ready;
  assign count_after  = count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
  assign waiting      = in_valid & ~in_ready_q;

  fhc_round_robin #(
    .COUNT (2)
  ) u_arbiter (
    .request     (waiting),
    .last        (last_q),
    .grant       (arbiter_grant),
    .grant_index (arbiter_index)
  );

  always_comb begin
    grant = '0;
    if (count_after != COUNT_WIDTH'(DEPTH)) begin
      if (|waiting) begin
        grant = arbiter_grant;
      end else begin
        grant = in_valid & in_ready_q;
      end
    end
  end

  assign in_ready = in_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q      <= '0;
      last_q          <= 1'b0;
      count_q         <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
    end else begin
      in_ready_q <= grant;
      if ((count_after != COUNT_WIDTH'(DEPTH)) && (|waiting)) begin
        last_q <= arbiter_index;
      end
      count_q <= count_after;
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && (write_pointer_q == POINTER_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_payload;
    end

    assign entries[entry] = entry_q;
  end

  assign out_valid   = count_q != '0;
  assign out_payload = entries[read_pointer_q];
  assign idle        = count_q == '0;

endmodule
