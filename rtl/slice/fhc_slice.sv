// ============================================================================
// fhc_slice.sv
// Four-way handle cache slice with its miss tracker
// ============================================================================

module fhc_slice (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [fhc_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [fhc_pkg::SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                                  lookup_valid,
  output logic                                  lookup_ready,
  input  logic [63:0]                           lookup_fingerprint,
  input  logic [102:0]                          lookup_context,
  input  logic                                  update_valid,
  output logic                                  update_ready,
  input  logic [2:0]                            update_command,
  input  logic [63:0]                           update_fingerprint,
  input  logic [119:0]                          update_data,
  output logic                                  result_valid,
  input  logic                                  result_ready,
  output logic [2:0]                            result_status,
  output logic [102:0]                          result_context,
  output logic [119:0]                          result_data,
  output logic                                  miss_valid,
  input  logic                                  miss_ready,
  output logic [63:0]                           miss_fingerprint,
  output logic                                  event_tag_corrected,
  output logic                                  event_tag_uncorrectable,
  output logic                                  event_data_corrected,
  output logic                                  event_data_uncorrectable,
  output logic                                  idle
);

  import fhc_pkg::*;

  // The A1 respin raises this to 2 by a metal-only change
  localparam int LOOKUP_READY_THRESHOLD = 0;

  localparam int COUNT_WIDTH = $clog2(TRACKER_DEPTH + 1);
  localparam int CLAIM_WIDTH = $clog2(RESULT_QUEUE_DEPTH + 1);
  localparam int RESULT_WIDTH = 3 + CONTEXT_WIDTH + DATA_WIDTH;

  // ==========================================================================
  // Operations
  // ==========================================================================

  localparam logic [2:0] OP_LOOKUP         = 3'd0;
  localparam logic [2:0] OP_FILL           = 3'd1;
  localparam logic [2:0] OP_STALE          = 3'd2;
  localparam logic [2:0] OP_INVALIDATE     = 3'd3;
  localparam logic [2:0] OP_HOLD           = 3'd4;
  localparam logic [2:0] OP_SCRUB          = 3'd5;
  localparam logic [2:0] OP_CLEAR_WAY      = 3'd6;
  localparam logic [2:0] OP_DATA_CLEAR     = 3'd7;

  // The payload holds the request context of a lookup or the data of a fill
  typedef struct packed {
    logic [2:0]   kind;
    logic [1:0]   way;
    logic [63:0]  fingerprint;
    logic [119:0] payload;
  } operation_t;

  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // ==========================================================================
  // Slot scheduling and capture (S0)
  // ==========================================================================

  logic                   lookup_open_q;
  logic                   update_ready_q;
  logic                   internal_grant_q;
  logic [1:0]             idle_slots_q;
  logic [1:0]             idle_slots_next;
  logic                   clear_active_q;
  logic                   clear_active_next;
  logic [7:0]             clear_set_q;
  logic [CLAIM_WIDTH-1:0] claims_q;
  logic [CLAIM_WIDTH-1:0] claims_next;

  logic                   internal_pending_q;
  logic [2:0]             internal_kind_q;
  logic [1:0]             internal_way_q;
  logic [7:0]             internal_set_q;
  logic                   internal_pending_next;
  logic                   internal_overwritten;

  logic [COUNT_WIDTH-1:0] tracker_free_count;
  logic                   tracker_room;
  logic                   tracker_hold_room;
  logic                   tracker_released;
  logic                   tracker_idle;

  logic                   lookup_transfer;
  logic                   update_transfer;
  logic                   update_is_operation;
  logic                   update_is_flush;
  logic                   update_wanted;
  logic                   update_allowed;
  logic                   release_block;
  logic                   slot_free_next;
  logic                   hold_transfer;

  logic                   r0_valid_q;
  operation_t             r0_q;
  logic                   r1_valid_q;
  operation_t             r1_q;
  logic                   r2_valid_q;
  operation_t             r2_q;

  logic                   s3_park;
  logic                   s5_push;
  logic                   drain_valid;
  logic                   drain_push;
  logic                   queue_empty;

  // Lookup ready is a register through one compare, to keep the threshold
  // change of the A1 respin within a few spare gates.
  assign tracker_room = tracker_free_count > COUNT_WIDTH'(LOOKUP_READY_THRESHOLD);
  assign lookup_ready = tracker_room && lookup_open_q;
  assign update_ready = update_ready_q;

  assign lookup_transfer = lookup_valid && lookup_ready;
  assign update_transfer = update_valid && update_ready_q;
  assign update_is_operation = update_command <= 3'(CMD_HANDLE_INVALIDATE_HOLD);
  assign update_is_flush = update_command == 3'(CMD_HANDLE_FLUSH);
  assign hold_transfer = update_transfer && update_command == 3'(CMD_HANDLE_INVALIDATE_HOLD);

  // A release and its parked lookups must leave before the next update
  // enters, because the tracker keeps only one release register.
  assign release_block = tracker_released
                         || (r0_valid_q && (r0_q.kind == OP_FILL || r0_q.kind == OP_STALE))
                         || (r1_valid_q && (r1_q.kind == OP_FILL || r1_q.kind == OP_STALE))
                         || (r2_valid_q && (r2_q.kind == OP_FILL || r2_q.kind == OP_STALE));

  assign update_wanted = update_valid && !update_transfer;
  assign update_allowed = !release_block && (update_command != 3'(CMD_HANDLE_INVALIDATE_HOLD) || tracker_hold_room);

  // Two idle slots after every update
  always_comb begin
    if (update_transfer || internal_grant_q) begin
      idle_slots_next = 2'd2;
    end else if (idle_slots_q != 2'd0) begin
      idle_slots_next = idle_slots_q - 2'd1;
    end else begin
      idle_slots_next = 2'd0;
    end
  end

  assign clear_active_next = (clear_active_q && clear_set_q != 8'hff) || (update_transfer && update_is_flush);
  assign slot_free_next = !clear_active_next && idle_slots_next == 2'd0;

  // Result queue claims of lookups in flight and queued results
  assign claims_next = claims_q
                       + CLAIM_WIDTH'(lookup_transfer)
                       + CLAIM_WIDTH'(drain_push)
                       - CLAIM_WIDTH'(s3_park)
                       - CLAIM_WIDTH'(result_valid && result_ready);

  // Grants, in order internal operation, update, lookup. A waiting update
  // closes the lookup port so that lookups cannot starve a hold of entries,
  // and a release closes it so that the parked lookups find a write slot and
  // a free entry in the result queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_open_q <= 1'b0;
      update_ready_q <= 1'b0;
      internal_grant_q <= 1'b0;
      idle_slots_q <= 2'd0;
      clear_active_q <= 1'b1;
      clear_set_q <= 8'd0;
      claims_q <= '0;
    end else begin
      internal_grant_q <= slot_free_next && internal_pending_next;
      update_ready_q <= slot_free_next && !internal_pending_next && update_wanted && update_allowed;
      lookup_open_q <= slot_free_next
                       && !internal_pending_next
                       && !update_wanted
                       && !release_block
                       && claims_next < CLAIM_WIDTH'(RESULT_QUEUE_DEPTH);
      idle_slots_q <= idle_slots_next;
      clear_active_q <= clear_active_next;
      if (update_transfer && update_is_flush) begin
        clear_set_q <= 8'd0;
      end else if (clear_active_q) begin
        clear_set_q <= clear_set_q + 8'd1;
      end
      claims_q <= claims_next;
    end
  end

  // Capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid_q <= 1'b0;
    end else begin
      r0_valid_q <= lookup_transfer || (update_transfer && update_is_operation) || (internal_grant_q && !internal_overwritten);
    end
  end

  always_ff @(posedge clk) begin
    if (internal_grant_q) begin
      r0_q.kind <= internal_kind_q;
      r0_q.way <= internal_way_q;
      r0_q.fingerprint <= 64'({internal_set_q, 2'b00});
      r0_q.payload <= update_data;
    end else if (update_transfer) begin
      r0_q.kind <= 3'(update_command) + 3'd1;
      r0_q.way <= 2'd0;
      r0_q.fingerprint <= update_fingerprint;
      r0_q.payload <= update_data;
    end else begin
      r0_q.kind <= OP_LOOKUP;
      r0_q.way <= 2'd0;
      r0_q.fingerprint <= lookup_fingerprint;
      r0_q.payload <= {17'd0, lookup_context};
    end
  end

  // ==========================================================================
  // Tag read (S1, S2)
  // ==========================================================================

  logic [3:0]   tag_write;
  logic [3:0]   update_write;
  logic         s3_update;
  logic [63:0]  tag_write_word;
  logic [3:0]   tag_enable;
  logic [3:0]   tag_write_enable;
  logic [7:0]   tag_address;
  logic [63:0]  tag_sram_write_data;
  logic [63:0]  tag_read_data [4];
  logic [6:0]   tag_syndrome [4];
  logic [54:0]  r2_tag_data_q [4];
  logic [6:0]   r2_tag_check_q [4];
  logic [6:0]   r2_tag_syndrome_q [4];

  // Updates are followed by two idle slots, so an update in S3 never meets a
  // read in S0 on the tag SRAM port. Every way is enabled for an update and
  // only the written way gets its write enable, which keeps the tag compare
  // off the enables; the extra reads are discarded.
  assign s3_update = r2_valid_q && r2_q.kind != OP_LOOKUP;
  assign tag_enable = {4{clear_active_q || r0_valid_q || s3_update}};
  assign tag_write_enable = {4{clear_active_q}} | tag_write;
  assign tag_sram_write_data = clear_active_q ? 64'd0 : tag_write_word;

  always_comb begin
    if (clear_active_q) begin
      tag_address = clear_set_q;
    end else if (s3_update) begin
      tag_address = r2_q.fingerprint[9:2];
    end else begin
      tag_address = r0_q.fingerprint[9:2];
    end
  end

  fhc_sram_256x64 u_tag_sram0 (
    .clk        (clk),
    .enable     (tag_enable[0]),
    .write      (tag_write_enable[0]),
    .address    (tag_address),
    .write_data (tag_sram_write_data),
    .read_data  (tag_read_data[0])
  );

  fhc_sram_256x64 u_tag_sram1 (
    .clk        (clk),
    .enable     (tag_enable[1]),
    .write      (tag_write_enable[1]),
    .address    (tag_address),
    .write_data (tag_sram_write_data),
    .read_data  (tag_read_data[1])
  );

  fhc_sram_256x64 u_tag_sram2 (
    .clk        (clk),
    .enable     (tag_enable[2]),
    .write      (tag_write_enable[2]),
    .address    (tag_address),
    .write_data (tag_sram_write_data),
    .read_data  (tag_read_data[2])
  );

  fhc_sram_256x64 u_tag_sram3 (
    .clk        (clk),
    .enable     (tag_enable[3]),
    .write      (tag_write_enable[3]),
    .address    (tag_address),
    .write_data (tag_sram_write_data),
    .read_data  (tag_read_data[3])
  );

  // Raw words and syndromes are registered before correction, so that no
  // path runs from the tag SRAMs to the data SRAMs in one cycle.
  for (genvar w = 0; w < WAYS; w++) begin : g_tag_syndrome
    fhc_secded_syndrome #(
      .DATA_WIDTH  (55),
      .CHECK_WIDTH (TAG_CHECK_WIDTH)
    ) u_syndrome (
      .data     (tag_read_data[w][54:0]),
      .check    (tag_read_data[w][61:55]),
      .syndrome (tag_syndrome[w])
    );

    always_ff @(posedge clk) begin
      r2_tag_data_q[w] <= tag_read_data[w][54:0];
      r2_tag_check_q[w] <= tag_read_data[w][61:55];
      r2_tag_syndrome_q[w] <= tag_syndrome[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= r0_valid_q;
      r2_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    r1_q <= r0_q;
    r2_q <= r1_q;
  end

  // ==========================================================================
  // Tag check, way choice and writes (S3)
  // ==========================================================================

  logic [7:0]   s3_set;
  logic [3:0]   way_valid;
  logic [3:0]   tag_match;
  logic [3:0]   tag_single;
  logic [3:0]   tag_double;
  logic [54:0]  corrected_tag [4];
  logic         hit;
  logic [1:0]   hit_way;
  logic [1:0]   invalid_way;
  logic [1:0]   victim_way;
  logic [1:0]   fill_way;
  logic         s3_lookup;
  logic         s3_fill;
  logic         s3_stale;
  logic         s3_clear_hit;
  logic         s3_data_clear;
  logic         s3_hold;
  logic         s3_scrub;
  logic         s3_clear_way;
  logic         s3_reports;
  logic [6:0]   fill_check;
  logic [6:0]   fill_check_next;
  logic [6:0]   corrected_check [4];
  logic [7:0]   data_write_check;
  logic [7:0]   data_write_check_next;
  logic [3:0]   data_enable;
  logic [127:0] data_read_data [4];

  assign s3_set = r2_q.fingerprint[9:2];
  assign s3_lookup = r2_valid_q && r2_q.kind == OP_LOOKUP;
  assign s3_fill = r2_valid_q && r2_q.kind == OP_FILL;
  assign s3_stale = r2_valid_q && r2_q.kind == OP_STALE;
  assign s3_hold = r2_valid_q && r2_q.kind == OP_HOLD;
  assign s3_clear_hit = r2_valid_q && (r2_q.kind == OP_INVALIDATE || r2_q.kind == OP_HOLD);
  assign s3_data_clear = r2_valid_q && r2_q.kind == OP_DATA_CLEAR;
  assign s3_scrub = r2_valid_q && r2_q.kind == OP_SCRUB;
  assign s3_clear_way = r2_valid_q && r2_q.kind == OP_CLEAR_WAY;
  assign s3_reports = r2_valid_q && (r2_q.kind == OP_LOOKUP || r2_q.kind == OP_FILL || r2_q.kind == OP_INVALIDATE || r2_q.kind == OP_HOLD);

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_check
    fhc_slice_tag_check u_tag_check (
      .raw_data        (r2_tag_data_q[w]),
      .raw_check       (r2_tag_check_q[w]),
      .syndrome        (r2_tag_syndrome_q[w]),
      .lookup_tag      (r2_q.fingerprint[63:10]),
      .corrected_word  (corrected_tag[w]),
      .corrected_check (corrected_check[w]),
      .way_valid       (way_valid[w]),
      .tag_match       (tag_match[w]),
      .single_error    (tag_single[w]),
      .double_error    (tag_double[w])
    );
  end

  // Way choice
  assign hit = tag_match != 4'd0;
  assign hit_way[1] = tag_match[2] || tag_match[3];
  assign hit_way[0] = tag_match[1] || tag_match[3];

  always_comb begin
    if (!way_valid[0]) begin
      invalid_way = 2'd0;
    end else if (!way_valid[1]) begin
      invalid_way = 2'd1;
    end else if (!way_valid[2]) begin
      invalid_way = 2'd2;
    end else begin
      invalid_way = 2'd3;
    end
  end

  always_comb begin
    if (hit) begin
      fill_way = hit_way;
    end else if (way_valid != 4'hf) begin
      fill_way = invalid_way;
    end else begin
      fill_way = victim_way;
    end
  end

  fhc_slice_plru u_plru (
    .clk        (clk),
    .rst_n      (rst_n),
    .set        (s3_set),
    .victim_way (victim_way),
    .touch      ((s3_lookup && hit) || s3_fill),
    .touch_way  (s3_fill ? fill_way : hit_way),
    .clear      (clear_active_q),
    .clear_set  (clear_set_q)
  );

  // Tag writes
  for (genvar w = 0; w < WAYS; w++) begin : g_tag_write
    assign update_write[w] = (s3_fill && fill_way == 2'(w)) || (s3_clear_hit && tag_match[w]);
    assign tag_write[w] = update_write[w]
                          || (s3_scrub && r2_q.way == 2'(w) && tag_single[w])
                          || (s3_clear_way && r2_q.way == 2'(w) && tag_double[w])
                          || (s3_data_clear && r2_q.way == 2'(w));
  end

  // A scrub writes the stored word with its failing bit inverted, so no
  // encoder follows the correction.
  // Fill check bits are encoded a stage early, in S2, to keep the encoders
  // off the SRAM write paths.
  fhc_secded_encoder #(
    .DATA_WIDTH  (55),
    .CHECK_WIDTH (TAG_CHECK_WIDTH)
  ) u_tag_encoder (
    .data  ({1'b1, r1_q.fingerprint[63:10]}),
    .check (fill_check_next)
  );

  always_ff @(posedge clk) begin
    fill_check <= fill_check_next;
  end

  always_comb begin
    if (s3_scrub) begin
      tag_write_word = {2'b00, corrected_check[r2_q.way], corrected_tag[r2_q.way]};
    end else if (s3_fill) begin
      tag_write_word = {2'b00, fill_check, 1'b1, r2_q.fingerprint[63:10]};
    end else begin
      tag_write_word = 64'd0;
    end
  end

  // Data SRAMs
  fhc_secded_encoder #(
    .DATA_WIDTH  (DATA_WIDTH),
    .CHECK_WIDTH (DATA_CHECK_WIDTH)
  ) u_data_encoder (
    .data  (r1_q.payload),
    .check (data_write_check_next)
  );

  always_ff @(posedge clk) begin
    data_write_check <= data_write_check_next;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_data_enable
    assign data_enable[w] = (s3_lookup && tag_match[w]) || (s3_fill && fill_way == 2'(w));
  end

  fhc_sram_256x128 u_data_sram0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (s3_fill),
    .address    (s3_set),
    .write_data ({data_write_check, r2_q.payload}),
    .read_data  (data_read_data[0])
  );

  fhc_sram_256x128 u_data_sram1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (s3_fill),
    .address    (s3_set),
    .write_data ({data_write_check, r2_q.payload}),
    .read_data  (data_read_data[1])
  );

  fhc_sram_256x128 u_data_sram2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (s3_fill),
    .address    (s3_set),
    .write_data ({data_write_check, r2_q.payload}),
    .read_data  (data_read_data[2])
  );

  fhc_sram_256x128 u_data_sram3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (s3_fill),
    .address    (s3_set),
    .write_data ({data_write_check, r2_q.payload}),
    .read_data  (data_read_data[3])
  );

  // ==========================================================================
  // Miss tracker
  // ==========================================================================

  logic [2:0]   drain_status;
  logic [102:0] drain_context;
  logic [119:0] drain_data;
  logic         drain_ready;

  assign s3_park = s3_lookup && !hit;

  fhc_slice_tracker u_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .lookup_accept       (lookup_transfer),
    .hold_accept         (hold_transfer),
    .free_count          (tracker_free_count),
    .hold_room           (tracker_hold_room),
    .compare_fingerprint (r1_q.fingerprint),
    .s3_fingerprint      (r2_q.fingerprint),
    .s3_context          (r2_q.payload[CONTEXT_WIDTH-1:0]),
    .s3_lookup           (s3_lookup),
    .s3_lookup_hit       (hit),
    .s3_hold             (s3_hold),
    .s3_release          (s3_fill || s3_stale),
    .s3_release_stale    (s3_stale),
    .s3_release_data     (r2_q.payload),
    .released            (tracker_released),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_status        (drain_status),
    .drain_context       (drain_context),
    .drain_data          (drain_data),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_fingerprint    (miss_fingerprint),
    .idle                (tracker_idle)
  );

  // ==========================================================================
  // Data read (S4)
  // ==========================================================================

  logic                     r3_valid_q;
  logic [1:0]               r3_way_q;
  logic [CONTEXT_WIDTH-1:0] r3_context_q;
  logic [7:0]               r3_set_q;
  logic                     r3_overwritten;
  logic [127:0]             data_word;
  logic [7:0]               data_syndrome;
  logic                     r4_valid_q;
  logic [119:0]             r4_data_q;
  logic [7:0]               r4_syndrome_q;
  logic [CONTEXT_WIDTH-1:0] r4_context_q;
  logic [7:0]               r4_set_q;
  logic [1:0]               r4_way_q;
  logic                     r4_overwritten_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid_q <= 1'b0;
      r4_valid_q <= 1'b0;
    end else begin
      r3_valid_q <= s3_lookup && hit;
      r4_valid_q <= r3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    r3_way_q <= hit_way;
    r3_context_q <= r2_q.payload[CONTEXT_WIDTH-1:0];
    r3_set_q <= s3_set;
  end

  assign data_word = data_read_data[r3_way_q];

  // An update that writes the hit way after the data read voids the clear
  // that a double error would queue, because the word is no longer the bad one.
  assign r3_overwritten = update_write[r3_way_q] && s3_set == r3_set_q;

  fhc_secded_syndrome #(
    .DATA_WIDTH  (DATA_WIDTH),
    .CHECK_WIDTH (DATA_CHECK_WIDTH)
  ) u_data_syndrome (
    .data     (data_word[119:0]),
    .check    (data_word[127:120]),
    .syndrome (data_syndrome)
  );

  always_ff @(posedge clk) begin
    r4_data_q <= data_word[119:0];
    r4_syndrome_q <= data_syndrome;
    r4_context_q <= r3_context_q;
    r4_set_q <= r3_set_q;
    r4_way_q <= r3_way_q;
    r4_overwritten_q <= r3_overwritten;
  end

  // ==========================================================================
  // Data correction and results (S5)
  // ==========================================================================

  logic [119:0]            corrected_data;
  logic                    data_single;
  logic                    data_double;
  logic [RESULT_WIDTH-1:0] lookup_result;
  logic [RESULT_WIDTH-1:0] push_payload;
  logic [RESULT_WIDTH-1:0] pop_payload;

  fhc_secded_corrector #(
    .DATA_WIDTH  (DATA_WIDTH),
    .CHECK_WIDTH (DATA_CHECK_WIDTH)
  ) u_data_corrector (
    .data         (r4_data_q),
    .syndrome     (r4_syndrome_q),
    .corrected    (corrected_data),
    .single_error (data_single),
    .double_error (data_double)
  );

  assign s5_push = r4_valid_q;
  assign lookup_result[RESULT_WIDTH-1 -: 3] = data_double ? 3'(STATUS_ECC) : 3'(STATUS_OK);
  assign lookup_result[DATA_WIDTH +: CONTEXT_WIDTH] = r4_context_q;
  assign lookup_result[DATA_WIDTH-1:0] = data_double ? '0 : corrected_data;

  // A parked lookup leaves in a cycle without a lookup result, and only into
  // a slot that no lookup in flight has claimed.
  assign drain_ready = !s5_push && claims_q < CLAIM_WIDTH'(RESULT_QUEUE_DEPTH);
  assign drain_push = drain_valid && drain_ready;
  assign push_payload = s5_push ? lookup_result : {drain_status, drain_context, drain_data};

  fhc_slice_result_queue #(
    .DEPTH (RESULT_QUEUE_DEPTH),
    .WIDTH (RESULT_WIDTH)
  ) u_result_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (s5_push || drain_push),
    .push_payload (push_payload),
    .pop_valid    (result_valid),
    .pop_ready    (result_ready),
    .pop_payload  (pop_payload),
    .empty        (queue_empty)
  );

  assign result_status = pop_payload[RESULT_WIDTH-1 -: 3];
  assign result_context = pop_payload[DATA_WIDTH +: CONTEXT_WIDTH];
  assign result_data = pop_payload[DATA_WIDTH-1:0];

  // ==========================================================================
  // Internal operations and events
  // ==========================================================================

  logic       s3_found_error;
  logic       data_clear_found;
  logic [1:0] error_way;
  logic [3:0] error_ways;
  logic       internal_free;
  logic       event_tag_corrected_q;
  logic       event_tag_uncorrectable_q;
  logic       event_data_corrected_q;
  logic       event_data_uncorrectable_q;

  // Uncorrectable words are cleared ahead of scrubs
  assign error_ways = (tag_double != 4'd0) ? tag_double : tag_single;
  assign s3_found_error = s3_reports && error_ways != 4'd0;

  always_comb begin
    if (error_ways[0]) begin
      error_way = 2'd0;
    end else if (error_ways[1]) begin
      error_way = 2'd1;
    end else if (error_ways[2]) begin
      error_way = 2'd2;
    end else begin
      error_way = 2'd3;
    end
  end

  // One operation is held; one found meanwhile is dropped and found again at
  // the next access of its word.
  assign data_clear_found = s5_push
                            && data_double
                            && !r4_overwritten_q
                            && !(update_write[r4_way_q] && s3_set == r4_set_q);

  // A held or just granted clear of a data error is dropped when an update
  // writes its way, so that it never clears a newer fill.
  assign internal_overwritten = internal_kind_q == OP_DATA_CLEAR
                                && update_write[internal_way_q]
                                && s3_set == internal_set_q;
  assign internal_free = !internal_pending_q || internal_grant_q || internal_overwritten;
  assign internal_pending_next = internal_free ? (data_clear_found || s3_found_error) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      internal_pending_q <= 1'b0;
    end else begin
      internal_pending_q <= internal_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (internal_free) begin
      if (data_clear_found) begin
        internal_kind_q <= OP_DATA_CLEAR;
        internal_way_q <= r4_way_q;
        internal_set_q <= r4_set_q;
      end else begin
        internal_kind_q <= (tag_double != 4'd0) ? OP_CLEAR_WAY : OP_SCRUB;
        internal_way_q <= error_way;
        internal_set_q <= s3_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_tag_corrected_q <= 1'b0;
      event_tag_uncorrectable_q <= 1'b0;
      event_data_corrected_q <= 1'b0;
      event_data_uncorrectable_q <= 1'b0;
    end else begin
      event_tag_corrected_q <= s3_reports && tag_single != 4'd0;
      event_tag_uncorrectable_q <= s3_reports && tag_double != 4'd0;
      event_data_corrected_q <= s5_push && data_single;
      event_data_uncorrectable_q <= s5_push && data_double;
    end
  end

  assign event_tag_corrected = event_tag_corrected_q;
  assign event_tag_uncorrectable = event_tag_uncorrectable_q;
  assign event_data_corrected = event_data_corrected_q;
  assign event_data_uncorrectable = event_data_uncorrectable_q;

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = !r0_valid_q
                && !r1_valid_q
                && !r2_valid_q
                && !r3_valid_q
                && !r4_valid_q
                && !internal_pending_q
                && !clear_active_q
                && queue_empty
                && tracker_idle;

endmodule
