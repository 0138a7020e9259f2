// ============================================================================
// fhc_secded_encoder.sv
// Extended Hamming check bits of a data word
// ============================================================================

module fhc_secded_encoder #(
  parameter int DATA_WIDTH  = 120,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  // Data bit j sits at the j-th Hamming position that is not a power of two.
  function automatic logic [DATA_WIDTH-1:0] coverage_mask(input int check_index);
    int position;
    coverage_mask = '0;
    position = 2;
    for (int j = 0; j < DATA_WIDTH; j++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      coverage_mask[j] = ((position >> check_index) & 1) != 0;
    end
  endfunction

  logic [CHECK_WIDTH-2:0] hamming;

  // Hamming parities
  for (genvar i = 0; i < CHECK_WIDTH - 1; i++) begin : g_parity
    localparam logic [DATA_WIDTH-1:0] MASK = coverage_mask(i);
    assign hamming[i] = ^(data & MASK);
  end

  // Overall parity
  assign check[CHECK_WIDTH-2:0] = hamming;
  assign check[CHECK_WIDTH-1] = ^{data, hamming};

endmodule
