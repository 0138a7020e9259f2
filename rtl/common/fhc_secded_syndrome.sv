// ============================================================================
// fhc_secded_syndrome.sv
// Extended Hamming syndrome of a stored word
// ============================================================================

module fhc_secded_syndrome #(
  parameter int DATA_WIDTH  = 120,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [CHECK_WIDTH-1:0] syndrome
);

  logic [CHECK_WIDTH-1:0] expected;
  logic [CHECK_WIDTH-1:0] difference;

  fhc_secded_encoder #(
    .DATA_WIDTH  (DATA_WIDTH),
    .CHECK_WIDTH (CHECK_WIDTH)
  ) u_encoder (
    .data  (data),
    .check (expected)
  );

  // The top bit is the parity of the whole stored word, which reduces to the
  // parity of the difference because the overall check covers the others.
  assign difference = check ^ expected;
  assign syndrome[CHECK_WIDTH-2:0] = difference[CHECK_WIDTH-2:0];
  assign syndrome[CHECK_WIDTH-1] = ^difference;

endmodule
