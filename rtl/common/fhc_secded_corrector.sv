// ============================================================================
// fhc_secded_corrector.sv
// Extended Hamming correction from a syndrome
// ============================================================================

module fhc_secded_corrector #(
  parameter int DATA_WIDTH  = 120,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] syndrome,
  output logic [DATA_WIDTH-1:0]  corrected,
  output logic                   single_error,
  output logic                   double_error
);

  function automatic int data_position(input int data_index);
    int position;
    position = 2;
    for (int j = 0; j <= data_index; j++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
    end
    return position;
  endfunction

  logic [CHECK_WIDTH-2:0] hamming;
  logic                   parity;
  logic [DATA_WIDTH-1:0]  flip;
  logic                   check_bit_error;
  logic                   data_bit_error;

  assign hamming = syndrome[CHECK_WIDTH-2:0];
  assign parity = syndrome[CHECK_WIDTH-1];

  // Data bit decode
  for (genvar j = 0; j < DATA_WIDTH; j++) begin : g_flip
    localparam int POSITION = data_position(j);
    assign flip[j] = parity && (hamming == POSITION[CHECK_WIDTH-2:0]);
  end

  assign corrected = data ^ flip;

  // Classification
  // A syndrome that names no bit of the word comes from three or more flips,
  // so it is reported as uncorrectable.
  assign check_bit_error = parity && ((hamming & (hamming - 1'b1)) == '0);
  assign data_bit_error = |flip;
  assign single_error = check_bit_error || data_bit_error;
  assign double_error = (syndrome != '0) && !single_error;

endmodule
