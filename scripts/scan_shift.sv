// ============================================================================
// scan_shift.sv
// Pseudo-random shift through every scan chain
// ============================================================================
// The slice by default; the top with FHC_TOP defined.

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD = 0.888;
  localparam int  CYCLES = 300;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef FHC_TOP
  // Both clocks come from the tester's shift clock.
  fhc_top u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .req_valid      (1'b0),
    .req_ready      (),
    .req_data       (256'd0),
    .req_last       (1'b0),
    .rsp_valid      (),
    .rsp_ready      (1'b1),
    .rsp_request_id (),
    .rsp_status     (),
    .rsp_inode      (),
    .rsp_export     (),
    .rsp_extent     (),
    .rsp_flags      (),
    .rsp_uid        (),
    .rsp_gid        (),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_command   (3'd0),
    .fill_key       (64'd0),
    .fill_data      ('0),
    .miss_valid     (),
    .miss_ready     (1'b1),
    .miss_kind      (),
    .miss_key       (),
    .ring_valid     (1'b0),
    .ring_write     (1'b0),
    .ring_address   (4'd0),
    .ring_wdata     (32'd0),
    .ring_rvalid    (),
    .ring_rdata     (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  fhc_slice u_dut (
    .clk                      (clk),
    .rst_n                    (1'b1),
    .scan_en                  (1'b1),
    .test_mode                (1'b1),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .lookup_valid             (1'b0),
    .lookup_ready             (),
    .lookup_fingerprint       (64'd0),
    .lookup_context           (103'd0),
    .update_valid             (1'b0),
    .update_ready             (),
    .update_command           (3'd0),
    .update_fingerprint       (64'd0),
    .update_data              (120'd0),
    .result_valid             (),
    .result_ready             (1'b1),
    .result_status            (),
    .result_context           (),
    .result_data              (),
    .miss_valid               (),
    .miss_ready               (1'b1),
    .miss_fingerprint         (),
    .event_tag_corrected      (),
    .event_tag_uncorrectable  (),
    .event_data_corrected     (),
    .event_data_uncorrectable (),
    .idle                     ()
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One 31-bit LFSR a chain, each from its own seed
  logic [30:0] state [CHAINS];
  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];

  function automatic logic [30:0] step(logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  // A bit set at the falling edge is taken at the next rising edge, and
  // reaches scan_out after as many rising edges as the chain has flops.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1 + chain * 31'h0badf00d;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = step(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end
    check();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // Sample k holds the bit sent at k - LENGTH, inverted by INVERTS.
  function automatic int mismatches(int chain, int source, int length, bit invert);
    int count = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[source][cycle - length] ^ invert)) count++;
    end
    return count;
  endfunction

  task automatic check();
    int broken = 0;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      wrong = LENGTH[chain] == 0 ? CYCLES : mismatches(chain, chain, LENGTH[chain], INVERTS[chain]);
      if (wrong == 0) continue;
      broken++;
      $display("scan_shift: chain %0d of %0d flops, %0d of %0d bits wrong at scan_out[%0d]",
               chain, LENGTH[chain], wrong, CYCLES - LENGTH[chain], chain);
      // Name the pattern that arrives instead, if any
      for (int source = 0; source < CHAINS; source++) begin
        for (int length = 1; length < CYCLES - 32; length++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (mismatches(chain, source, length, invert) == 0) begin
              $display("scan_shift: scan_out[%0d] carries scan_in[%0d] after %0d cycles%s",
                       chain, source, length, invert ? ", inverted" : "");
            end
          end
        end
      end
    end
    if (broken == 0) begin
      $display("scan_shift PASS: %0d chains shifted %0d cycles, longest %0d flops", CHAINS, CYCLES, longest);
    end else begin
      $display("scan_shift FAIL: %0d of %0d chains do not shift", broken, CHAINS);
      $error("scan chains broken");
    end
  endtask

endmodule
