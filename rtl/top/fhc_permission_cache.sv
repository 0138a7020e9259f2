// ============================================================================
// fhc_permission_cache.sv
// Two-way export permission cache with rights checks
// ============================================================================

module fhc_permission_cache
  import fhc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          lookup_valid,
  output logic                          lookup_ready,
  input  logic [2:0]                    lookup_status,
  input  logic [CONTEXT_WIDTH-1:0]      lookup_context,
  input  logic [DATA_WIDTH-1:0]         lookup_data,

  input  logic [4:0]                    response_free,

  output logic                          response_valid,
  output logic [15:0]                   response_request_id,
  output logic [2:0]                    response_status,
  output logic [63:0]                   response_inode,
  output logic [15:0]                   response_export,
  output logic [31:0]                   response_extent,
  output logic [7:0]                    response_flags,
  output logic [31:0]                   response_uid,
  output logic [31:0]                   response_gid,

  input  logic                          update_valid,
  output logic                          update_ready,
  input  logic [2:0]                    update_command,
  input  logic [31:0]                   update_key,
  input  logic [PERM_ENTRY_WIDTH-1:0]   update_data,

  output logic                          notice_valid,
  input  logic                          notice_ready,
  output logic [31:0]                   notice_key,

  output logic                          event_corrected,
  output logic                          event_uncorrectable,
  output logic                          event_notice_dropped,

  output logic                          clear_done,
  output logic                          idle
);

  localparam int PERM_WAYS    = 2;
  localparam int WORD_WIDTH   = 128;
  localparam int CODE_WIDTH   = 120;
  localparam int CHECK_WIDTH  = 8;
  localparam int NOTICE_ROWS  = 4;
  localparam int NOTICE_DEPTH = 8;

  typedef enum logic [1:0] {
    OP_LOOKUP,
    OP_UPDATE,
    OP_INTERNAL
  } operation_t;

  // Request fields that the checks and the response need
  typedef struct packed {
    logic [2:0]  operation_class;
    logic [3:0]  flavor;
    logic [31:0] gid;
    logic [31:0] uid;
    logic [15:0] request_id;
  } request_fields_t;

  // ==========================================================================
  // SRAM clear after reset
  // ==========================================================================

  logic       clearing_q;
  logic [7:0] clear_address_q;
  logic       clearing_next;
  logic       clear_clk;

  assign clearing_next = clearing_q && clear_address_q != 8'hff;

  fhc_clock_gate u_clear_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || clearing_q),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clearing_q      <= 1'b1;
      clear_address_q <= '0;
    end else begin
      clearing_q      <= clearing_next;
      clear_address_q <= clear_address_q + 8'd1;
    end
  end

  assign clear_done = !clearing_q;

  // ==========================================================================
  // Update holding register
  // ==========================================================================

  logic                        update_in_valid_q;
  logic [2:0]                  update_in_command_q;
  logic [31:0]                 update_in_key_q;
  logic [PERM_ENTRY_WIDTH-1:0] update_in_entry_q;
  logic [CODE_WIDTH-1:0]       update_in_code;
  logic                        update_take;
  logic                        update_issue;
  logic                        update_in_valid_next;
  logic                        update_ready_q;
  logic                        update_clk;

  assign update_take = update_valid && update_ready_q;

  fhc_clock_gate u_update_clock_gate (
    .clk         (clk),
    .enable      (update_take),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_in_command_q <= update_command;
    update_in_key_q     <= update_key;
    update_in_entry_q   <= update_data;
  end

  assign update_in_code = {5'd0, update_in_entry_q, 1'b1, update_in_key_q};

  // ==========================================================================
  // Slot scheduling
  // ==========================================================================

  // Every update or internal clear is followed by two empty slots, because
  // its write happens two cycles after its own read and a read in between
  // would see the old word.
  logic                lookup_ready_q;
  logic                lookup_take;
  logic [1:0]          hold_count_q;
  logic [1:0]          hold_count_next;
  logic                internal_valid_q;
  logic [7:0]          internal_set_q;
  logic                internal_way_q;
  logic                internal_issue;
  logic                internal_found;
  logic                internal_valid_next;
  logic [3:0]          owed_next;
  logic                lookup_ready_next;

  assign lookup_take    = lookup_valid && lookup_ready_q;
  assign internal_issue = internal_valid_q && hold_count_q == 2'd0 && !lookup_take && !clearing_q;
  assign update_issue   = update_in_valid_q && !internal_valid_q && hold_count_q == 2'd0 && !lookup_take && !clearing_q;

  always_comb begin
    if (update_issue || internal_issue) begin
      hold_count_next = 2'd2;
    end else if (hold_count_q != 2'd0) begin
      hold_count_next = hold_count_q - 2'd1;
    end else begin
      hold_count_next = 2'd0;
    end
  end

  assign update_in_valid_next = update_take || (update_in_valid_q && !update_issue);
  assign internal_valid_next  = internal_found || (internal_valid_q && !internal_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q      <= '0;
      update_in_valid_q <= 1'b0;
      update_ready_q    <= 1'b0;
      lookup_ready_q    <= 1'b0;
      internal_valid_q  <= 1'b0;
    end else begin
      hold_count_q      <= hold_count_next;
      update_in_valid_q <= update_in_valid_next;
      update_ready_q    <= !clearing_next && !update_in_valid_next;
      lookup_ready_q    <= lookup_ready_next;
      internal_valid_q  <= internal_valid_next;
    end
  end

  assign update_ready = update_ready_q;
  assign lookup_ready = lookup_ready_q;

  // ==========================================================================
  // S0: slot register, SRAM address
  // ==========================================================================

  logic                     s0_valid_q;
  operation_t               s0_operation_q;
  logic                     s0_read_q;
  logic [7:0]               s0_set_q;
  logic [31:0]              s0_key_q;
  logic [2:0]               s0_status_q;
  request_fields_t          s0_fields_q;
  logic [DATA_WIDTH-1:0]    s0_data_q;
  logic [2:0]               s0_command_q;
  logic [CODE_WIDTH-1:0]    s0_code_q;
  logic                     s0_way_q;
  logic [31:0]              lookup_key;
  logic [7:0]               s0_set_next;
  logic                     update_slot;
  logic                     s0_lookup_clk;
  logic                     s0_key_clk;
  logic                     s0_update_clk;

  assign lookup_key = {lookup_data[79:64], lookup_context[CTX_CLIENT_ID_LSB +: 16]};

  always_comb begin
    if (lookup_take) begin
      s0_set_next = lookup_key[7:0] ^ lookup_key[23:16];
    end else if (internal_issue) begin
      s0_set_next = internal_set_q;
    end else begin
      s0_set_next = update_in_key_q[7:0] ^ update_in_key_q[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= lookup_take || update_issue || internal_issue;
    end
  end

  always_ff @(posedge clk) begin
    s0_set_q <= s0_set_next;
  end

  // An empty slot loads the update fields as well
  assign update_slot = !lookup_take && !internal_issue;

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      s0_operation_q <= OP_LOOKUP;
      s0_read_q      <= lookup_status == STATUS_OK;
    end else if (internal_issue) begin
      s0_operation_q <= OP_INTERNAL;
      s0_read_q      <= 1'b1;
      s0_way_q       <= internal_way_q;
    end else begin
      s0_operation_q <= OP_UPDATE;
      s0_read_q      <= 1'b1;
    end
  end

  // Lookup fields
  fhc_clock_gate u_s0_lookup_clock_gate (
    .clk         (clk),
    .enable      (lookup_take),
    .test_enable (test_enable),
    .gated_clk   (s0_lookup_clk)
  );

  always_ff @(posedge s0_lookup_clk) begin
    s0_status_q <= lookup_status;
    s0_fields_q <= '{
      operation_class: lookup_context[CTX_OP_CLASS_LSB +: 3],
      flavor:          lookup_context[CTX_FLAVOR_LSB +: 4],
      gid:             lookup_context[CTX_GID_LSB +: 32],
      uid:             lookup_context[CTX_UID_LSB +: 32],
      request_id:      lookup_context[CTX_REQUEST_ID_LSB +: 16]
    };
    s0_data_q   <= lookup_data;
  end

  // Key, kept over an internal slot
  fhc_clock_gate u_s0_key_clock_gate (
    .clk         (clk),
    .enable      (!internal_issue),
    .test_enable (test_enable),
    .gated_clk   (s0_key_clk)
  );

  always_ff @(posedge s0_key_clk) begin
    s0_key_q <= lookup_take ? lookup_key : update_in_key_q;
  end

  // Update fields
  fhc_clock_gate u_s0_update_clock_gate (
    .clk         (clk),
    .enable      (update_slot),
    .test_enable (test_enable),
    .gated_clk   (s0_update_clk)
  );

  always_ff @(posedge s0_update_clk) begin
    s0_command_q <= update_in_command_q;
    s0_code_q    <= update_in_code;
  end

  // ==========================================================================
  // S1: SRAM read, victim bit
  // ==========================================================================

  logic                     s1_valid_q;
  operation_t               s1_operation_q;
  logic                     s1_read_q;
  logic [7:0]               s1_set_q;
  logic [31:0]              s1_key_q;
  logic [2:0]               s1_status_q;
  request_fields_t          s1_fields_q;
  logic [DATA_WIDTH-1:0]    s1_data_q;
  logic [2:0]               s1_command_q;
  logic [WORD_WIDTH-1:0]    s1_word_q;
  logic                     s1_way_q;
  logic [CHECK_WIDTH-1:0]   s0_check;

  // Check bits are computed between s0_code_q and s1_word_q, two plain
  // registers, to keep the encoder out of the slot select in front of S0.
  fhc_secded_encoder #(
    .DATA_WIDTH  (CODE_WIDTH),
    .CHECK_WIDTH (CHECK_WIDTH)
  ) u_update_encoder (
    .data  (s0_code_q),
    .check (s0_check)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_operation_q <= s0_operation_q;
    s1_read_q      <= s0_read_q;
    s1_set_q       <= s0_set_q;
    s1_key_q       <= s0_key_q;
    s1_status_q    <= s0_status_q;
    s1_fields_q    <= s0_fields_q;
    s1_data_q      <= s0_data_q;
    s1_command_q   <= s0_command_q;
    s1_word_q      <= {s0_check, s0_code_q};
    s1_way_q       <= s0_way_q;
  end

  // ==========================================================================
  // S2: raw words and syndromes
  // ==========================================================================

  logic [PERM_WAYS-1:0][WORD_WIDTH-1:0]  read_word;
  logic [PERM_WAYS-1:0][CHECK_WIDTH-1:0] read_syndrome;
  logic [SETS-1:0]                       victim_q;

  logic                     s2_valid_q;
  operation_t               s2_operation_q;
  logic                     s2_read_q;
  logic [7:0]               s2_set_q;
  logic [31:0]              s2_key_q;
  logic [2:0]               s2_status_q;
  request_fields_t          s2_fields_q;
  logic [DATA_WIDTH-1:0]    s2_data_q;
  logic [2:0]               s2_command_q;
  logic [WORD_WIDTH-1:0]    s2_word_q;
  logic                     s2_way_q;
  logic                     s2_victim_q;
  logic                     s2_uid_zero_q;
  logic [PERM_WAYS-1:0][WORD_WIDTH-1:0]  s2_raw_q;
  logic [PERM_WAYS-1:0][CHECK_WIDTH-1:0] s2_syndrome_q;

  for (genvar w = 0; w < PERM_WAYS; w++) begin : g_syndrome
    fhc_secded_syndrome #(
      .DATA_WIDTH  (CODE_WIDTH),
      .CHECK_WIDTH (CHECK_WIDTH)
    ) u_syndrome (
      .data     (read_word[w][CODE_WIDTH-1:0]),
      .check    (read_word[w][WORD_WIDTH-1:CODE_WIDTH]),
      .syndrome (read_syndrome[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_operation_q <= s1_operation_q;
    s2_read_q      <= s1_read_q;
    s2_set_q       <= s1_set_q;
    s2_key_q       <= s1_key_q;
    s2_status_q    <= s1_status_q;
    s2_fields_q    <= s1_fields_q;
    s2_data_q      <= s1_data_q;
    s2_command_q   <= s1_command_q;
    s2_word_q      <= s1_word_q;
    s2_way_q       <= s1_way_q;
    s2_victim_q    <= victim_q[s1_set_q];
    s2_uid_zero_q  <= s1_fields_q.uid == 32'd0;
    s2_raw_q       <= read_word;
    s2_syndrome_q  <= read_syndrome;
  end

  // ==========================================================================
  // S2 to S3: correction and key compare
  // ==========================================================================

  logic [PERM_WAYS-1:0][CODE_WIDTH-1:0] corrected;
  logic [PERM_WAYS-1:0]                 single_error;
  logic [PERM_WAYS-1:0]                 double_error;
  logic [PERM_WAYS-1:0]                 key_match;
  logic [PERM_WAYS-1:0]                 raw_match;
  logic [PERM_WAYS-1:0]                 way_invalid;
  logic [PERM_WAYS-1:0]                 holds_key;

  for (genvar w = 0; w < PERM_WAYS; w++) begin : g_way
    fhc_secded_corrector #(
      .DATA_WIDTH  (CODE_WIDTH),
      .CHECK_WIDTH (CHECK_WIDTH)
    ) u_corrector (
      .data         (s2_raw_q[w][CODE_WIDTH-1:0]),
      .syndrome     (s2_syndrome_q[w]),
      .corrected    (corrected[w]),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );

    // A way with a double-bit error holds the key only if its stored key and
    // valid bit still match as read.
    assign key_match[w]   = corrected[w][32] && corrected[w][31:0] == s2_key_q && !double_error[w];
    assign raw_match[w]   = s2_raw_q[w][32] && s2_raw_q[w][31:0] == s2_key_q && double_error[w];
    assign way_invalid[w] = !corrected[w][32] || double_error[w];
    assign holds_key[w]   = key_match[w] || raw_match[w];
  end

  // ==========================================================================
  // S2 write: fill, invalidate, internal clear
  // ==========================================================================

  logic                 s2_lookup;
  logic                 s2_checked;
  logic                 s2_writer;
  logic                 s2_fill;
  logic                 s2_invalidate;
  logic                 hold_way;
  logic                 replace;
  logic [PERM_WAYS-1:0] write_way;

  assign s2_lookup     = s2_valid_q && s2_operation_q == OP_LOOKUP;
  assign s2_checked    = s2_lookup && s2_read_q;
  assign s2_writer     = s2_valid_q && s2_operation_q != OP_LOOKUP;
  assign s2_fill       = s2_valid_q && s2_operation_q == OP_UPDATE && s2_command_q == CMD_PERM_FILL;
  assign s2_invalidate = s2_valid_q && s2_operation_q == OP_UPDATE && s2_command_q == CMD_PERM_INVALIDATE;
  assign hold_way      = !key_match[0] && holds_key[1];

  always_comb begin
    write_way = '0;
    replace   = 1'b0;
    if (s2_fill) begin
      if (|holds_key) begin
        write_way[hold_way] = 1'b1;
      end else if (way_invalid[0]) begin
        write_way[0] = 1'b1;
      end else if (way_invalid[1]) begin
        write_way[1] = 1'b1;
      end else begin
        write_way[s2_victim_q] = 1'b1;
        replace = 1'b1;
      end
    end else if (s2_invalidate) begin
      if (|holds_key) begin
        write_way[hold_way] = 1'b1;
      end
    end else if (s2_writer && s2_operation_q == OP_INTERNAL) begin
      write_way[s2_way_q] = double_error[s2_way_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
    end else if (replace) begin
      victim_q[s2_set_q] <= !s2_victim_q;
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Way w keeps word bits 63:0 in SRAM 2w and bits 127:64 in SRAM 2w+1. The
  // address and write data follow registered selects only; the compare
  // result reaches the enables alone.
  logic [PERM_WAYS-1:0]  sram_enable;
  logic                  sram_write;
  logic [7:0]            sram_address;
  logic [WORD_WIDTH-1:0] sram_write_word;
  logic [7:0]            access_address_q;
  logic                  read_enable_q;
  logic                  write_slot_q;
  logic                  fill_word_q;

  // Selects from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_slot_q  <= 1'b0;
      fill_word_q   <= 1'b0;
    end else begin
      read_enable_q <= (lookup_take && lookup_status == STATUS_OK) || update_issue || internal_issue;
      write_slot_q  <= s1_valid_q && s1_operation_q != OP_LOOKUP;
      fill_word_q   <= s1_valid_q && s1_operation_q == OP_UPDATE && s1_command_q == CMD_PERM_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q && s1_operation_q != OP_LOOKUP) begin
      access_address_q <= s1_set_q;
    end else begin
      access_address_q <= s0_set_next;
    end
  end

  assign sram_address    = clearing_q ? clear_address_q : access_address_q;
  assign sram_write      = clearing_q || write_slot_q;
  assign sram_write_word = fill_word_q ? s2_word_q : '0;

  always_comb begin
    if (clearing_q) begin
      sram_enable = '1;
    end else if (write_slot_q) begin
      sram_enable = write_way;
    end else begin
      sram_enable = {PERM_WAYS{read_enable_q}};
    end
  end

  fhc_sram_256x64 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_word[63:0]),
    .read_data  (read_word[0][63:0])
  );

  fhc_sram_256x64 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_word[127:64]),
    .read_data  (read_word[0][127:64])
  );

  fhc_sram_256x64 u_sram2 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_word[63:0]),
    .read_data  (read_word[1][63:0])
  );

  fhc_sram_256x64 u_sram3 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_word[127:64]),
    .read_data  (read_word[1][127:64])
  );

  // ==========================================================================
  // Internal clear of a double-bit error
  // ==========================================================================

  logic internal_clk;

  // One clear is held at a time. An error found while one is pending is
  // found again at the next lookup of its set.
  assign internal_found = s2_checked && |double_error && !internal_valid_q;

  fhc_clock_gate u_internal_clock_gate (
    .clk         (clk),
    .enable      (internal_found),
    .test_enable (test_enable),
    .gated_clk   (internal_clk)
  );

  always_ff @(posedge internal_clk) begin
    internal_set_q <= s2_set_q;
    internal_way_q <= !double_error[0];
  end

  // ==========================================================================
  // S3: hit, entry and error events
  // ==========================================================================

  logic                        s3_valid_q;
  logic                        s3_lookup_q;
  logic                        s3_update_q;
  logic [31:0]                 s3_key_q;
  logic [2:0]                  s3_status_q;
  request_fields_t             s3_fields_q;
  logic [DATA_WIDTH-1:0]       s3_data_q;
  logic                        s3_hit_q;
  logic                        s3_ecc_q;
  logic                        s3_uid_zero_q;
  perm_entry_t                 s3_entry_q;
  logic                        corrected_q;
  logic                        uncorrectable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q      <= 1'b0;
      corrected_q     <= 1'b0;
      uncorrectable_q <= 1'b0;
    end else begin
      s3_valid_q      <= s2_valid_q;
      corrected_q     <= s2_checked && |single_error;
      uncorrectable_q <= s2_checked && |double_error;
    end
  end

  always_ff @(posedge clk) begin
    s3_lookup_q   <= s2_operation_q == OP_LOOKUP;
    s3_update_q   <= s2_operation_q == OP_UPDATE && (s2_command_q == CMD_PERM_FILL || s2_command_q == CMD_PERM_INVALIDATE);
    s3_key_q      <= s2_key_q;
    s3_status_q   <= s2_status_q;
    s3_fields_q   <= s2_fields_q;
    s3_data_q     <= s2_data_q;
    s3_hit_q      <= |key_match;
    s3_ecc_q      <= !(|key_match) && |raw_match;
    s3_uid_zero_q <= s2_uid_zero_q;
    s3_entry_q    <= key_match[1] ? corrected[1][114:33] : corrected[0][114:33];
  end

  assign event_corrected     = corrected_q;
  assign event_uncorrectable = uncorrectable_q;

  // ==========================================================================
  // S3 to S4: rights checks and squash
  // ==========================================================================

  logic [2:0]  status;
  logic        granted;
  logic        uid_select;
  logic        gid_select;
  logic [31:0] effective_uid;
  logic [31:0] effective_gid;

  always_comb begin
    if (s3_status_q != STATUS_OK) begin
      status = s3_status_q;
    end else if (s3_ecc_q) begin
      status = STATUS_ECC;
    end else if (!s3_hit_q) begin
      status = STATUS_PERM_MISS;
    end else if (s3_fields_q.flavor[3] || !s3_entry_q.flavor_mask[s3_fields_q.flavor[2:0]]) begin
      status = STATUS_WRONGSEC;
    end else if (!s3_entry_q.op_mask[s3_fields_q.operation_class]) begin
      status = STATUS_ACCESS;
    end else begin
      status = STATUS_OK;
    end
  end

  assign granted    = status == STATUS_OK;
  assign uid_select = s3_entry_q.all_squash || (s3_entry_q.root_squash && s3_uid_zero_q);

  // Kept as its own net for the gid 0 change under root squash, which is
  // made in metal from spare gates.
  always_comb begin
    gid_select = s3_entry_q.all_squash;
  end

  assign effective_uid = uid_select ? s3_entry_q.anon_uid : s3_fields_q.uid;
  assign effective_gid = gid_select ? s3_entry_q.anon_gid : s3_fields_q.gid;

  // ==========================================================================
  // S4: response
  // ==========================================================================

  logic response_valid_q;
  logic pushed_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      pushed_last_q    <= 1'b0;
    end else begin
      response_valid_q <= s3_valid_q && s3_lookup_q;
      pushed_last_q    <= response_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    response_request_id <= s3_fields_q.request_id;
    response_status     <= status;
    response_inode      <= granted ? s3_data_q[63:0] : '0;
    response_export     <= granted ? s3_data_q[79:64] : '0;
    response_extent     <= granted ? s3_data_q[111:80] : '0;
    response_flags      <= granted ? s3_data_q[119:112] : '0;
    response_uid        <= granted ? effective_uid : '0;
    response_gid        <= granted ? effective_gid : '0;
  end

  assign response_valid = response_valid_q;

  // ==========================================================================
  // Response credits
  // ==========================================================================

  // A response pushed in the last two cycles is still counted, because the
  // free count of the queue can lag the push by a register.
  logic s0_lookup;
  logic s1_lookup;
  logic s3_lookup;

  assign s0_lookup = s0_valid_q && s0_operation_q == OP_LOOKUP;
  assign s1_lookup = s1_valid_q && s1_operation_q == OP_LOOKUP;
  assign s3_lookup = s3_valid_q && s3_lookup_q;

  assign owed_next = 4'(lookup_take) + 4'(s0_lookup) + 4'(s1_lookup) + 4'(s2_lookup) + 4'(s3_lookup) + 4'(response_valid_q) + 4'(pushed_last_q);

  assign lookup_ready_next = !clearing_next && hold_count_next == 2'd0 && !update_in_valid_next && !internal_valid_next && {1'b0, owed_next} < response_free;

  // ==========================================================================
  // Permission miss notices
  // ==========================================================================

  logic                                 miss;
  logic [NOTICE_ROWS-1:0]               row_valid_q;
  logic [NOTICE_ROWS-1:0][31:0]         row_key_q;
  logic [NOTICE_ROWS-1:0]               row_match;
  logic [NOTICE_ROWS-1:0]               row_free;
  logic [NOTICE_ROWS-1:0]               row_insert;
  logic                                 queue_full;
  logic                                 insert;
  logic                                 drop;
  logic                                 dropped_q;

  assign miss = s3_valid_q && s3_lookup_q && s3_status_q == STATUS_OK && !s3_ecc_q && !s3_hit_q;

  for (genvar r = 0; r < NOTICE_ROWS; r++) begin : g_row_match
    assign row_match[r] = row_valid_q[r] && row_key_q[r] == s3_key_q;
  end

  assign row_free = ~row_valid_q;

  // Lowest free row
  always_comb begin
    row_insert = '0;
    for (int r = 0; r < NOTICE_ROWS; r++) begin
      if (row_free[r] && row_insert == '0) begin
        row_insert[r] = 1'b1;
      end
    end
  end

  assign insert = miss && !(|row_match) && |row_free && !queue_full;
  assign drop   = miss && !(|row_match) && !insert;

  for (genvar r = 0; r < NOTICE_ROWS; r++) begin : g_row
    logic row_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid_q[r] <= 1'b0;
      end else if (s3_valid_q && s3_update_q && row_match[r]) begin
        row_valid_q[r] <= 1'b0;
      end else if (insert && row_insert[r]) begin
        row_valid_q[r] <= 1'b1;
      end
    end

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (insert && row_insert[r]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_key_q[r] <= s3_key_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= drop;
    end
  end

  assign event_notice_dropped = dropped_q;

  // Notice queue
  logic [NOTICE_DEPTH-1:0][31:0] queue_key_q;
  logic [2:0]                    queue_write_q;
  logic [2:0]                    queue_read_q;
  logic [3:0]                    queue_count_q;
  logic                          queue_pop;

  assign queue_full = queue_count_q == 4'(NOTICE_DEPTH);
  assign queue_pop  = notice_valid && notice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (insert) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + 4'(insert) - 4'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < NOTICE_DEPTH; entry++) begin : g_queue
    logic entry_clk;

    fhc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (insert && queue_write_q == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_key_q[entry] <= s3_key_q;
    end
  end

  assign notice_valid = queue_count_q != '0;
  assign notice_key   = queue_key_q[queue_read_q];

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = !(s0_valid_q || s1_valid_q || s2_valid_q || s3_valid_q || response_valid_q || update_in_valid_q || internal_valid_q);

endmodule
