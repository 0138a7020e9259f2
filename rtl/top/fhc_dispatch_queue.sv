// ============================================================================
// fhc_dispatch_queue.sv
// Lookup queue at one slice's port edge
// ============================================================================

module fhc_dispatch_queue
  import fhc_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     push_valid,
  input  logic [63:0]              push_fingerprint,
  input  logic [CONTEXT_WIDTH-1:0] push_context,

  input  logic                     pause,

  output logic                     lookup_valid,
  input  logic                     lookup_ready,
  output logic [63:0]              lookup_fingerprint,
  output logic [CONTEXT_WIDTH-1:0] lookup_context,

  output logic                     credit_return
);

  // DEPTH is a power of two, so the pointers wrap by themselves
  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic                     pause_q;
  logic                     offered_q;
  logic                     credit_return_q;

  logic [63:0]              fingerprint_entries [DEPTH];
  logic [CONTEXT_WIDTH-1:0] context_entries [DEPTH];
  logic                     pop;

  // Send to the slice
  // A lookup already offered to the slice stays valid when pause rises. It
  // belongs to a request accepted before the fill command, so its order
  // against that command is free.
  assign lookup_valid       = (count_q != '0) & (~pause_q | offered_q);
  assign lookup_fingerprint = fingerprint_entries[read_pointer_q];
  assign lookup_context     = context_entries[read_pointer_q];
  assign credit_return      = credit_return_q;

  assign pop = lookup_valid & lookup_ready;

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      pause_q         <= 1'b0;
      offered_q       <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q         <= count_q + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(pop);
      pause_q         <= pause;
      offered_q       <= lookup_valid & ~lookup_ready;
      credit_return_q <= pop;
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                     entry_clk;
    logic [63:0]              fingerprint_q;
    logic [CONTEXT_WIDTH-1:0] context_q;

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_valid && (write_pointer_q == POINTER_WIDTH'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fingerprint_q <= push_fingerprint;
      context_q     <= push_context;
    end

    assign fingerprint_entries[entry] = fingerprint_q;
    assign context_entries[entry]     = context_q;
  end

endmodule
