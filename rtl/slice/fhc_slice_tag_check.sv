// ============================================================================
// fhc_slice_tag_check.sv
// Tag word correction and compare of one way
// ============================================================================

module fhc_slice_tag_check (
  input  logic [54:0] raw_data,
  input  logic [6:0]  raw_check,
  input  logic [6:0]  syndrome,
  input  logic [53:0] lookup_tag,
  output logic [54:0] corrected_word,
  output logic [6:0]  corrected_check,
  output logic        way_valid,
  output logic        tag_match,
  output logic        single_error,
  output logic        double_error
);

  logic [6:0] check_flip;

  fhc_secded_corrector #(
    .DATA_WIDTH  (55),
    .CHECK_WIDTH (fhc_pkg::TAG_CHECK_WIDTH)
  ) u_corrector (
    .data         (raw_data),
    .syndrome     (syndrome),
    .corrected    (corrected_word),
    .single_error (single_error),
    .double_error (double_error)
  );

  // Check bit correction
  for (genvar i = 0; i < 6; i++) begin : g_check_flip
    assign check_flip[i] = syndrome[6] && syndrome[5:0] == 6'(1 << i);
  end

  assign check_flip[6] = syndrome[6] && syndrome[5:0] == 6'd0;
  assign corrected_check = raw_check ^ check_flip;

  // An uncorrectable word counts as an invalid way
  assign way_valid = corrected_word[54] && !double_error;
  assign tag_match = way_valid && (corrected_word[53:0] == lookup_tag);

endmodule
