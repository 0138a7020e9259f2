// ============================================================================
// fhc_slice_plru.sv
// Tree pseudo-LRU state of the 256 sets
// ============================================================================

module fhc_slice_plru (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] set,
  output logic [1:0] victim_way,
  input  logic       touch,
  input  logic [1:0] touch_way,
  input  logic       clear,
  input  logic [7:0] clear_set
);

  // Row bits: 0 picks the half, 1 the way in ways 0-1, 2 the way in ways 2-3
  logic [2:0] rows [256];
  logic [2:0] row;
  logic [2:0] current_row;
  logic       pending_valid_q;
  logic [7:0] pending_set_q;
  logic [1:0] pending_way_q;

  // A touch is written one cycle late, to keep the hit decision off the row
  // enables. The victim read forwards the touch that is still pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= touch;
    end
  end

  always_ff @(posedge clk) begin
    pending_set_q <= set;
    pending_way_q <= touch_way;
  end

  // Victim
  assign row = rows[set];

  always_comb begin
    current_row = row;
    if (pending_valid_q && pending_set_q == set) begin
      current_row[0] = !pending_way_q[1];
      if (pending_way_q[1]) begin
        current_row[2] = !pending_way_q[0];
      end else begin
        current_row[1] = !pending_way_q[0];
      end
    end
  end

  assign victim_way[1] = current_row[0];
  assign victim_way[0] = current_row[0] ? current_row[2] : current_row[1];

  // Rows
  for (genvar k = 0; k < 256; k++) begin : g_row
    logic selected;

    assign selected = pending_valid_q && pending_set_q == 8'(k);

    always_ff @(posedge clk) begin
      if (clear && clear_set == 8'(k)) begin
        rows[k] <= 3'b000;
      end else if (selected) begin
        rows[k][0] <= !pending_way_q[1];
        if (pending_way_q[1]) begin
          rows[k][2] <= !pending_way_q[0];
        end else begin
          rows[k][1] <= !pending_way_q[0];
        end
      end
    end
  end

endmodule
