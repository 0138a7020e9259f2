// ============================================================================
// fhc_round_robin.sv
// Round-robin grant over a request vector
// ============================================================================

module fhc_round_robin #(
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0]         request,
  input  logic [$clog2(COUNT)-1:0] last,
  output logic [COUNT-1:0]         grant,
  output logic [$clog2(COUNT)-1:0] grant_index
);

  logic [COUNT-1:0] above;
  logic [COUNT-1:0] candidate;
  logic             found;

  // Requests past the last grant go first
  always_comb begin
    for (int position = 0; position < COUNT; position++) begin
      above[position] = request[position] & (position > int'(last));
    end
  end

  assign candidate = (|above) ? above : request;

  // Lowest candidate wins
  always_comb begin
    grant       = '0;
    grant_index = '0;
    found       = 1'b0;
    for (int position = 0; position < COUNT; position++) begin
      if (candidate[position] & ~found) begin
        grant[position] = 1'b1;
        grant_index     = ($clog2(COUNT))'(position);
        found           = 1'b1;
      end
    end
  end

endmodule
