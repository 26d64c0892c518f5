// Global register file and error log

module register_file (
  input  logic                                clk,
  input  logic                                reset,

  input  hqos_pkg::host_request_t             host_request,
  input  logic                                request_global,
  output hqos_pkg::host_response_t            host_response,
  input  logic                                read_timeout,
  input  logic [hqos_pkg::HOST_ADDR_WIDTH-1:0] timeout_address,

  input  logic [host_pkg::ALARM_INPUTS-1:0]   alarm_event,
  input  logic [15:0]                         status,
  input  logic [host_pkg::ERROR_UNITS-1:0]    error_corrected,
  input  logic [host_pkg::ERROR_UNITS-1:0]    error_uncorrected,
  input  logic [host_pkg::ERROR_UNITS*host_pkg::ERROR_ADDRESS_WIDTH-1:0] error_address,

  output logic [127:0]                        dscp_class,
  output logic                                soft_reset_core,
  output logic                                soft_reset_rx,
  output logic                                soft_reset_tx,
  output logic                                alarm_n
);
  import hqos_pkg::*;
  import host_pkg::*;

  register_state_t          state_a, state_b, state_c;
  /* verilator lint_off UNUSEDSIGNAL */
  register_work_t           work_a, work_b, work_c;
  /* verilator lint_on UNUSEDSIGNAL */
  log_port_t                port_a, port_b, port_c, port;
  logic [CONTROL_WIDTH-1:0] control;
  logic                     alarm;
  logic [4:0]               corrected_events;
  logic [4:0]               uncorrected_events;
  logic                     corrected_found;
  logic                     uncorrected_found;
  error_entry_t             report_entry;
  logic [1:0]               log_head;
  logic [3:0]               log_scrub;
  logic [1:0]               read_slot;
  logic [1:0]               raw_slot;
  logic [1:0]               raw_slot_a, raw_slot_b, raw_slot_c;
  logic [LOG_WORD_WIDTH-1:0] raw_word;
  error_entry_t             log_entry;
  logic                     log_single;
  logic                     log_failed;
  logic                     log_write;
  logic [1:0]               write_slot;
  error_entry_t             write_entry;
  logic [LOG_CHECK_WIDTH-1:0] write_check;
  (* keep *) logic [LOG_CHECK_WIDTH-1:0] entry_check;
  logic [LOG_CHECK_WIDTH-1:0] slot_check;
  logic [LOG_CHECK_WIDTH-1:0] expected_check;
  logic [LOG_CHECK_WIDTH-1:0] fixed_check;
  logic [LOG_WORD_WIDTH-1:0]  fixed_word;
  logic [19:0]              offset;
  logic                     selected;
  logic [2:0]               log_report_a;
  logic [2:0]               log_report_b;
  logic [2:0]               log_report_c;
  logic [2:0]               log_report;
  logic                     access_read;
  logic [READ_WIDTH-1:0]    access_source;
  logic [SELECT_WIDTH-1:0]  access_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRELOAD_WIDTH-1:0] view_a, view_b, view_c;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]              scratch;
  logic [ALARM_WIDTH-1:0]   alarm_status;
  logic [ALARM_WIDTH-1:0]   alarm_mask;
  logic [HOST_ADDR_WIDTH-1:0] last_timeout;
  logic [31:0]              corrected_count;
  logic [31:0]              double_count;
  logic                     last_valid;
  error_entry_t             last_corrected;
  logic [2:0]               log_level;
  logic                     log_lost;
  logic [127:0]             dscp_read;
  logic [READ_WIDTH-1:0]    source;
  logic                     head_valid;
  logic                     head_failed;
  error_entry_t             head_entry;
  logic [31:0]              read_data;
  (* keep *) logic [LOG_CHECK_WIDTH-1:0] syndrome;

  tmr_vote #(.WIDTH(3)) log_report_vote (
    .a    (log_report_a),
    .b    (log_report_b),
    .c    (log_report_c),
    .voted(log_report)
  );

  // Decode the access once for the three copies. Every global register lies
  // in the first 64 words, which the bridge flags, so only the low six
  // address bits are decoded here.
  assign offset      = {14'b0, host_request.address[5:0]};
  assign selected    = host_request.valid && request_global;
  assign access_read = host_request.valid && (host_request.address[23:20] == REGION_GLOBAL) && !host_request.write;

  always_comb begin
    access_source = '0;
    if (selected && !host_request.write) begin
      case (offset)
        ADDRESS_IDENT:              access_source[READ_IDENT] = 1'b1;
        ADDRESS_VERSION:            access_source[READ_VERSION] = 1'b1;
        ADDRESS_SCRATCH:            access_source[READ_SCRATCH] = 1'b1;
        ADDRESS_CONTROL:            access_source[READ_CONTROL] = 1'b1;
        ADDRESS_STATUS:             access_source[READ_STATUS] = 1'b1;
        ADDRESS_ALARM_STATUS:       access_source[READ_ALARM_STATUS] = 1'b1;
        ADDRESS_ALARM_MASK:         access_source[READ_ALARM_MASK] = 1'b1;
        ADDRESS_ALARM_EVENT:        access_source[READ_ALARM_EVENT] = 1'b1;
        ADDRESS_TIMEOUT_ADDRESS:    access_source[READ_TIMEOUT_ADDRESS] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd0: access_source[READ_DSCP_CLASS + 0] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd1: access_source[READ_DSCP_CLASS + 1] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd2: access_source[READ_DSCP_CLASS + 2] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd3: access_source[READ_DSCP_CLASS + 3] = 1'b1;
        ADDRESS_ERROR_CORRECTED:    access_source[READ_ERROR_CORRECTED] = 1'b1;
        ADDRESS_ERROR_LAST:         access_source[READ_ERROR_LAST] = 1'b1;
        ADDRESS_ERROR_DOUBLE:       access_source[READ_ERROR_DOUBLE] = 1'b1;
        ADDRESS_ERROR_LOG_STATUS:   access_source[READ_LOG_STATUS] = 1'b1;
        ADDRESS_ERROR_LOG_HEAD:     access_source[READ_LOG_HEAD] = 1'b1;
        default: ;
      endcase
    end
    access_select = '0;
    if (selected && host_request.write) begin
      case (offset)
        ADDRESS_SCRATCH:            access_select[SELECT_SCRATCH] = 1'b1;
        ADDRESS_CONTROL:            access_select[SELECT_CONTROL] = 1'b1;
        ADDRESS_ALARM_STATUS:       access_select[SELECT_ALARM_STATUS] = 1'b1;
        ADDRESS_ALARM_MASK:         access_select[SELECT_ALARM_MASK] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd0: access_select[SELECT_DSCP_CLASS + 0] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd1: access_select[SELECT_DSCP_CLASS + 1] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd2: access_select[SELECT_DSCP_CLASS + 2] = 1'b1;
        ADDRESS_DSCP_CLASS + 20'd3: access_select[SELECT_DSCP_CLASS + 3] = 1'b1;
        ADDRESS_ERROR_LOG_POP:      access_select[SELECT_LOG_POP] = 1'b1;
        ADDRESS_ERROR_CLEAR:        access_select[SELECT_ERROR_CLEAR] = 1'b1;
        default: ;
      endcase
    end
  end

  // Reports are inputs, not copy state, so they are gathered once and fanned
  // out to the copies like RAM read data.
  error_gather gather (
    .error_corrected, .error_uncorrected, .error_address,
    .own_corrected(log_report[2]), .own_slot(log_report[1:0]),
    .corrected_events, .uncorrected_events, .corrected_found, .uncorrected_found,
    .entry(report_entry)
  );

  (* keep_hierarchy *)
  register_copy copy_a (
    .clk, .reset, .state_a, .state_b, .state_c, .state(state_a), .work(work_a), .port(port_a), .view(view_a),
    .write_data(host_request.write_data), .access_read, .access_source, .access_select, .read_timeout, .timeout_address, .alarm_event,
    .corrected_events, .uncorrected_events, .corrected_found, .uncorrected_found,
    .report_entry, .log_entry, .log_failed, .log_single, .read_data,
    .log_report(log_report_a), .raw_slot(raw_slot_a)
  );

  (* keep_hierarchy *)
  register_copy copy_b (
    .clk, .reset, .state_a, .state_b, .state_c, .state(state_b), .work(work_b), .port(port_b), .view(view_b),
    .write_data(host_request.write_data), .access_read, .access_source, .access_select, .read_timeout, .timeout_address, .alarm_event,
    .corrected_events, .uncorrected_events, .corrected_found, .uncorrected_found,
    .report_entry, .log_entry, .log_failed, .log_single, .read_data,
    .log_report(log_report_b), .raw_slot(raw_slot_b)
  );

  (* keep_hierarchy *)
  register_copy copy_c (
    .clk, .reset, .state_a, .state_b, .state_c, .state(state_c), .work(work_c), .port(port_c), .view(view_c),
    .write_data(host_request.write_data), .access_read, .access_source, .access_select, .read_timeout, .timeout_address, .alarm_event,
    .corrected_events, .uncorrected_events, .corrected_found, .uncorrected_found,
    .report_entry, .log_entry, .log_failed, .log_single, .read_data,
    .log_report(log_report_c), .raw_slot(raw_slot_c)
  );

  // error log words, SECDED over the entry and its slot
  tmr_vote #(.WIDTH($bits(log_port_t) + 6)) log_vote (
    .a    ({port_a, state_a.log_head, state_a.log_scrub}),
    .b    ({port_b, state_b.log_head, state_b.log_scrub}),
    .c    ({port_c, state_c.log_head, state_c.log_scrub}),
    .voted({port, log_head, log_scrub})
  );

  logic [LOG_WORD_WIDTH-1:0] log_words [4];

  // Start every word as a valid empty entry, so the scrub finds no error
  // before the first push.
  function automatic logic [LOG_WORD_WIDTH-1:0] empty_word(input logic [LOG_SLOT_WIDTH-1:0] slot);
    logic [LOG_ENTRY_WIDTH+LOG_SLOT_WIDTH-1:0] message;
    logic [LOG_CHECK_WIDTH-1:0]                check;
    message = {slot, LOG_ENTRY_WIDTH'(0)};
    for (int row = 0; row < LOG_CHECK_WIDTH; row++) begin
      check[row] = 1'b0;
      for (int n = 0; n < LOG_ENTRY_WIDTH + LOG_SLOT_WIDTH; n++)
        check[row] = check[row] ^ (message[n] & secded_pkg::COLUMNS[n*secded_pkg::MAX_CHECK + row]);
    end
    return {check, LOG_ENTRY_WIDTH'(0)};
  endfunction

  initial
    for (int slot = 0; slot < 4; slot++)
      log_words[slot] = empty_word(LOG_SLOT_WIDTH'(slot));

`ifdef HQOS_UPSET
  logic                      upset_strobe = 1'b0;
  logic [1:0]                upset_slot   = '0;
  logic [LOG_WORD_WIDTH-1:0] upset_mask   = '0;
`endif

  // A scrub writes back the word it corrected. A word with two bad bits
  // needs no exception, because no bit is flipped and it stays detectable.
  assign log_write   = port.push || port.scrub_write;
  assign write_slot  = port.push ? port.push_slot : log_scrub[3:2];
  assign write_entry = port.push_entry;

  // Encode the entry and the slot apart and add the parts last, so the slot,
  // which the copies decide late in the cycle, passes one XOR only.
  secded_encode #(.DATA_WIDTH(LOG_ENTRY_WIDTH), .EXTRA_WIDTH(LOG_SLOT_WIDTH)) entry_encoder (
    .message({LOG_SLOT_WIDTH'(0), write_entry}),
    .check  (entry_check)
  );

  secded_encode #(.DATA_WIDTH(LOG_ENTRY_WIDTH), .EXTRA_WIDTH(LOG_SLOT_WIDTH)) slot_encoder (
    .message({port.push_slot, LOG_ENTRY_WIDTH'(0)}),
    .check  (slot_check)
  );

  assign write_check = entry_check ^ slot_check;

  always_ff @(posedge clk) begin
    if (log_write)
      log_words[write_slot] <= port.push ? {write_check, write_entry} : fixed_word;
`ifdef HQOS_UPSET
    if (upset_strobe)
      log_words[upset_slot] <= log_words[upset_slot] ^ upset_mask;
`endif
  end

  // read the scrub slot in the first cycle of four and the head otherwise
  assign read_slot = (log_scrub[1:0] == 2'd0) ? log_scrub[3:2] : log_head;

  always_ff @(posedge clk) begin
    raw_word    <= log_words[read_slot];
    fixed_word  <= {fixed_check, log_entry};
  end

  tmr_vote #(.WIDTH(2)) raw_slot_vote (
    .a    (raw_slot_a),
    .b    (raw_slot_b),
    .c    (raw_slot_c),
    .voted(raw_slot)
  );

  secded_encode #(.DATA_WIDTH(LOG_ENTRY_WIDTH), .EXTRA_WIDTH(LOG_SLOT_WIDTH)) log_check (
    .message({raw_slot, raw_word[LOG_ENTRY_WIDTH-1:0]}),
    .check  (expected_check)
  );

  assign syndrome = expected_check ^ raw_word[LOG_WORD_WIDTH-1:LOG_ENTRY_WIDTH];

  syndrome_check #(.DATA_WIDTH(LOG_ENTRY_WIDTH), .EXTRA_WIDTH(LOG_SLOT_WIDTH)) log_classify (
    .syndrome,
    .single_error(log_single),
    .double_error(log_failed)
  );

  // flip the entry or check bit whose column matches
  always_comb begin
    log_entry   = raw_word[LOG_ENTRY_WIDTH-1:0];
    fixed_check = raw_word[LOG_WORD_WIDTH-1:LOG_ENTRY_WIDTH];
    for (int n = 0; n < LOG_ENTRY_WIDTH; n++)
      if (syndrome == secded_pkg::COLUMNS[n*secded_pkg::MAX_CHECK +: LOG_CHECK_WIDTH])
        log_entry[n] = ~raw_word[n];
    for (int n = 0; n < LOG_CHECK_WIDTH; n++)
      if (syndrome == LOG_CHECK_WIDTH'(1) << n)
        fixed_check[n] = ~raw_word[LOG_ENTRY_WIDTH + n];
  end

  // Vote the registers that are read and multiplex them once. Each copy
  // registers the result as its own answer, and the answers are voted.
  // The registers loaded through the preload are read from copy A's own
  // vote, which it computes for its next state anyway. The others are voted
  // here.
  assign {scratch, alarm_mask, last_timeout, last_valid, last_corrected} =
    {view_a[PRELOAD_WIDTH-129 -: 32], view_a[PRELOAD_WIDTH-164 -: ALARM_WIDTH + HOST_ADDR_WIDTH + 1 + $bits(error_entry_t)]};

  tmr_vote #(.WIDTH(ALARM_WIDTH + 64 + 4)) read_vote (
    .a    ({state_a.alarm_status, state_a.corrected_count, state_a.double_count, state_a.log_level, state_a.log_lost}),
    .b    ({state_b.alarm_status, state_b.corrected_count, state_b.double_count, state_b.log_level, state_b.log_lost}),
    .c    ({state_c.alarm_status, state_c.corrected_count, state_c.double_count, state_c.log_level, state_c.log_lost}),
    .voted({alarm_status, corrected_count, double_count, log_level, log_lost})
  );

  tmr_vote #(.WIDTH(READ_WIDTH + 2 + $bits(error_entry_t))) source_vote (
    .a    ({work_a.request_source, work_a.head_valid, work_a.head_failed, work_a.head_entry}),
    .b    ({work_b.request_source, work_b.head_valid, work_b.head_failed, work_b.head_entry}),
    .c    ({work_c.request_source, work_c.head_valid, work_c.head_failed, work_c.head_entry}),
    .voted({source, head_valid, head_failed, head_entry})
  );

  // read multiplexer, one-hot
  always_comb begin
    read_data = '0;
    if (source[READ_IDENT])
      read_data |= IDENT_VALUE;
    if (source[READ_VERSION])
      read_data |= VERSION_VALUE;
    if (source[READ_SCRATCH])
      read_data |= scratch;
    if (source[READ_CONTROL])
      read_data[CONTROL_WIDTH-1:0] |= control;
    if (source[READ_STATUS])
      read_data[15:0] |= status;
    if (source[READ_ALARM_STATUS])
      read_data[ALARM_WIDTH-1:0] |= alarm_status;
    if (source[READ_ALARM_MASK])
      read_data[ALARM_WIDTH-1:0] |= alarm_mask;
    if (source[READ_ALARM_EVENT])
      read_data[ALARM_INPUTS-1:0] |= alarm_event;
    if (source[READ_TIMEOUT_ADDRESS])
      read_data[HOST_ADDR_WIDTH-1:0] |= last_timeout;
    for (int word = 0; word < 4; word++)
      if (source[READ_DSCP_CLASS + word])
        read_data |= dscp_read[32*word +: 32];
    if (source[READ_ERROR_CORRECTED])
      read_data |= corrected_count;
    if (source[READ_ERROR_LAST])
      read_data |= {last_valid, 3'b0, last_corrected.unit, 4'b0, last_corrected.address};
    if (source[READ_ERROR_DOUBLE])
      read_data |= double_count;
    if (source[READ_LOG_STATUS])
      read_data |= {23'b0, log_lost, 5'b0, log_level};
    if (source[READ_LOG_HEAD]) begin
      read_data[31] |= head_valid;
      read_data[30] |= head_valid && head_failed;
      if (!head_failed)
        read_data[27:0] |= {head_entry.unit, 4'b0, head_entry.address};
    end
  end

  // vote the outputs
  tmr_vote #(.WIDTH($bits(host_response_t))) response_vote (
    .a    ({work_a.response_valid, work_a.response_data}),
    .b    ({work_b.response_valid, work_b.response_data}),
    .c    ({work_c.response_valid, work_c.response_data}),
    .voted(host_response)
  );

  tmr_vote #(.WIDTH(128)) dscp_vote (
    .a    (state_a.dscp_class),
    .b    (state_b.dscp_class),
    .c    (state_c.dscp_class),
    .voted(dscp_read)
  );

  assign dscp_class = dscp_read;

  tmr_vote #(.WIDTH(CONTROL_WIDTH + 1)) control_vote (
    .a    ({state_a.control, work_a.alarm}),
    .b    ({state_b.control, work_b.alarm}),
    .c    ({state_c.control, work_c.alarm}),
    .voted({control, alarm})
  );

  assign soft_reset_core = control[0];
  assign soft_reset_rx   = control[1];
  assign soft_reset_tx   = control[2];
  assign alarm_n         = !alarm;
endmodule
