// ============================================================================
// fhc_siphash_half_round.sv
// One SipHash half-round on a swapped state
// ============================================================================

// The state is kept as {p, q, r1, r3}. Before a first half-round q holds v0 and
// p holds v2, before a second half-round p holds v0 and q holds v2. With that
// swap both halves add q + r1 and p + r3, so neither adder needs an input mux
// and only the rotation amounts of r1 and r3 depend on the half. The half is
// given once for each of them, from separate register copies.
module fhc_siphash_half_round (
  input  logic        second_r1,
  input  logic        second_r3,
  input  logic [63:0] p,
  input  logic [63:0] q,
  input  logic [63:0] r1,
  input  logic [63:0] r3,
  output logic [63:0] p_next,
  output logic [63:0] q_next,
  output logic [63:0] r1_next,
  output logic [63:0] r3_next
);

  // Both adders are written out as Kogge-Stone trees. The adder that synthesis
  // builds by itself is largely a ripple of full-adder cells, which missed the
  // clock after placement.
  function automatic logic [63:0] prefix_sum(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] propagate_bits;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    logic [63:0] next_generate;
    logic [63:0] next_propagate;

    propagate_bits  = a ^ b;
    group_generate  = a & b;
    group_propagate = propagate_bits;

    // Six prefix levels, span 1 to 32
    for (int level = 0; level < 6; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = 1 << level; i < 64; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end

    return propagate_bits ^ {group_generate[62:0], 1'b0};
  endfunction

  logic [63:0] sum_x;
  logic [63:0] sum_y;
  logic [63:0] r1_rotated;
  logic [63:0] r3_rotated;

  // Additions
  assign sum_x = prefix_sum(q, r1);
  assign sum_y = prefix_sum(p, r3);

  // Rotations, 13 and 16 in the first half, 17 and 21 in the second
  assign r1_rotated = second_r1 ? {r1[46:0], r1[63:47]} : {r1[50:0], r1[63:51]};
  assign r3_rotated = second_r3 ? {r3[42:0], r3[63:43]} : {r3[47:0], r3[63:48]};

  // Next state
  assign p_next  = {sum_x[31:0], sum_x[63:32]};
  assign q_next  = sum_y;
  assign r1_next = r1_rotated ^ sum_x;
  assign r3_next = r3_rotated ^ sum_y;

endmodule
