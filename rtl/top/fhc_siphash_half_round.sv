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

  logic [63:0] sum_x;
  logic [63:0] sum_y;
  logic [63:0] r1_rotated;
  logic [63:0] r3_rotated;

  // Additions
  assign sum_x = q + r1;
  assign sum_y = p + r3;

  // Rotations, 13 and 16 in the first half, 17 and 21 in the second
  assign r1_rotated = second_r1 ? {r1[46:0], r1[63:47]} : {r1[50:0], r1[63:51]};
  assign r3_rotated = second_r3 ? {r3[42:0], r3[63:43]} : {r3[47:0], r3[63:48]};

  // Next state
  assign p_next  = {sum_x[31:0], sum_x[63:32]};
  assign q_next  = sum_y;
  assign r1_next = r1_rotated ^ sum_x;
  assign r3_next = r3_rotated ^ sum_y;

endmodule
