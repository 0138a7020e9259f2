// ============================================================================
// reset_xcheck.sv
// Control outputs known from reset onward
// ============================================================================
// The slice by default; the top with FHC_TOP defined.

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD       = 0.888;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE       = 3;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  IDLE_CYCLES  = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

`ifdef FHC_TOP
  // The ring clock runs at a third of the core clock here, and its reset
  // is held for the whole of the core's.
  logic         ring_clk = 1'b0;
  logic         req_ready;
  logic         rsp_valid;
  logic         fill_ready;
  logic         miss_valid;
  logic         ring_rvalid;
  logic [fhc_pkg::SCAN_CHAINS-1:0] scan_out;

  always #(3 * PERIOD / 2) ring_clk = ~ring_clk;

  fhc_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       (256'd0),
    .req_last       (1'b0),
    .rsp_valid      (rsp_valid),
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
    .fill_ready     (fill_ready),
    .fill_command   (3'd0),
    .fill_key       (64'd0),
    .fill_data      ('0),
    .miss_valid     (miss_valid),
    .miss_ready     (1'b1),
    .miss_kind      (),
    .miss_key       (),
    .ring_valid     (1'b0),
    .ring_write     (1'b0),
    .ring_address   (4'd0),
    .ring_wdata     (32'd0),
    .ring_rvalid    (ring_rvalid),
    .ring_rdata     (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  localparam int CONTROLS = 5;
  string names [CONTROLS] = '{"req_ready", "rsp_valid", "fill_ready", "miss_valid", "ring_rvalid"};

  function automatic logic [CONTROLS-1:0] controls();
    return {ring_rvalid, miss_valid, fill_ready, rsp_valid, req_ready};
  endfunction
`else
  logic [27:0]  scan_out;
  logic         lookup_ready;
  logic         update_ready;
  logic         result_valid;
  logic [2:0]   result_status;
  logic [102:0] result_context;
  logic [119:0] result_data;
  logic         miss_valid;
  logic [63:0]  miss_fingerprint;
  logic         event_tag_corrected;
  logic         event_tag_uncorrectable;
  logic         event_data_corrected;
  logic         event_data_uncorrectable;
  logic         idle;

  fhc_slice u_dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  (28'd0),
    .scan_out                 (scan_out),
    .lookup_valid             (1'b0),
    .lookup_ready             (lookup_ready),
    .lookup_fingerprint       (64'd0),
    .lookup_context           (103'd0),
    .update_valid             (1'b0),
    .update_ready             (update_ready),
    .update_command           (3'd0),
    .update_fingerprint       (64'd0),
    .update_data              (120'd0),
    .result_valid             (result_valid),
    .result_ready             (1'b1),
    .result_status            (result_status),
    .result_context           (result_context),
    .result_data              (result_data),
    .miss_valid               (miss_valid),
    .miss_ready               (1'b1),
    .miss_fingerprint         (miss_fingerprint),
    .event_tag_corrected      (event_tag_corrected),
    .event_tag_uncorrectable  (event_tag_uncorrectable),
    .event_data_corrected     (event_data_corrected),
    .event_data_uncorrectable (event_data_uncorrectable),
    .idle                     (idle)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 9;
  string names [CONTROLS] = '{"lookup_ready", "update_ready", "result_valid", "miss_valid", "idle",
                              "event_tag_corrected", "event_tag_uncorrectable",
                              "event_data_corrected", "event_data_uncorrectable"};

  function automatic logic [CONTROLS-1:0] controls();
    return {event_data_uncorrectable, event_data_corrected, event_tag_uncorrectable,
            event_tag_corrected, idle, miss_valid, result_valid, update_ready, lookup_ready};
  endfunction
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int cycle    = 0;
  int faults   = 0;
  int checked  = 0;
  int reported = 0;

  // Reset is low from time zero, so no clock edge reaches the flops before
  // it. Outputs are sampled on the falling edge, half a cycle after the flops.
  initial begin
    for (cycle = 1; cycle <= RESET_CYCLES + CLEAR_CYCLES + IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle == RESET_CYCLES) rst_n <= 1'b1;
      @(negedge clk);
      if (cycle < SETTLE) continue;
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls()[index])) begin
          faults++;
          if (reported < 10) begin
            reported++;
            $display("reset_xcheck: %s is %b at cycle %0d after rst_n fell%s", names[index],
                     controls()[index], cycle, cycle <= RESET_CYCLES ? " (in reset)" : "");
          end
        end
      end
    end

    if (faults == 0) begin
      $display("reset_xcheck PASS: %0d control outputs known over %0d cycles (%0d in reset, %0d after)",
               CONTROLS, checked, RESET_CYCLES - SETTLE + 1, CLEAR_CYCLES + IDLE_CYCLES);
    end else begin
      $display("reset_xcheck FAIL: %0d unknown control samples over %0d cycles", faults, checked);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
