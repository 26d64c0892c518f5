// Beam framer with credits

module beam_framer
  import hqos_pkg::*;
  import framer_pkg::*;
#(
  parameter int BEAM = 0
) (
  // core side
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   beam_word_valid,
  input  beam_word_t             beam_word,
  input  host_request_t          host_request,
  output host_response_t         host_response,
  output logic                   overflow,

  // credit line on ref_clk
  input  logic                   ref_clk,
  input  logic                   ref_reset_por,
  input  logic                   beam_credit,

  // link side
  input  logic                   tx_clk,
  input  logic                   tx_reset_por,
  input  logic                   tx_reset_flush,
  input  logic                   tx_reset,
  output logic [3:0]             tx_nibble,
  output logic [COUNT_WIDTH-1:0] words_consumed_gray,
  output logic [COUNT_WIDTH-1:0] completed_gray,
  output logic                   credit_timeout
);
  core_state_t   core_state_a, core_state_b, core_state_c;
  tx_state_t     tx_state_a, tx_state_b, tx_state_c;
  /* verilator lint_off UNUSEDSIGNAL */
  core_state_t   core_voted_full;
  tx_state_t     tx_voted_full;
  /* verilator lint_on UNUSEDSIGNAL */
  credit_state_t credit_state_a, credit_state_b, credit_state_c;

  logic [DESCRIPTOR_ADDR_WIDTH:0] descriptor_gray_a, descriptor_gray_b, descriptor_gray_c;
  descriptor_t                    descriptor_field_a, descriptor_field_b, descriptor_field_c;
  logic [CREDIT_WIDTH-1:0]        credit_gray_a, credit_gray_b, credit_gray_c;
  logic [CREDIT_WIDTH-1:0]        credit_synced_a, credit_synced_b, credit_synced_c;
  logic                           respond_a, respond_b, respond_c;
  logic [COUNTER_WIDTH-1:0]       word_a, word_b, word_c;
  logic [16:0]                    difference_a, difference_b, difference_c;
  logic [COUNT_WIDTH-1:0]         consumed_gray_a, consumed_gray_b, consumed_gray_c;
  logic [COUNT_WIDTH-1:0]         completed_gray_a, completed_gray_b, completed_gray_c;
  logic                           go_flag_a, go_flag_b, go_flag_c, toggle_flag_a, toggle_flag_b, toggle_flag_c;
  adder_control_t                 control_decoded, control_a, control_b, control_c;
  logic [3:0]                     request_entry;
  logic [3:0]                     counter_entry;
  logic [DESCRIPTOR_ADDR_WIDTH:0] completed_low_gray;
  logic                           counter_write;

  logic                           request_write;
  logic [3:0]                     request_register;
  logic [3:0]                     request_job;
  logic                           request_high;
  logic [TIMEOUT_WIDTH-1:0]       request_data;

  logic [COUNTER_WIDTH-1:0]       counter_value;
  logic [COUNTER_WIDTH-1:0]       sum;
  logic [COUNT_WIDTH-1:0]         sum_gray;
  logic                           toggle_new, charge_go, sent_carry;
  descriptor_t                    descriptor;
  logic                           frame_error_event;

  // decode the host address once for all copies
  logic host_selected;

  assign host_selected = framer_selected(host_request, BEAM_WIDTH'(BEAM));

  /* verilator lint_off PINCONNECTEMPTY */

  // write side copies
  if (1) begin : write_control
    beam_framer_core_copy copy_a (
      .clk(core_clk), .reset(core_reset),
      .state_a(core_state_a), .state_b(core_state_b), .state_c(core_state_c), .state(core_state_a),
      .voted_state(core_voted_full),
      .descriptor_gray(descriptor_gray_a), .descriptor(descriptor_field_a), .respond(respond_a),
      .acknowledge_toggle(tx_state_a.acknowledge_toggle), .request_write(request_write),
      .host_selected(host_selected), .beam_word_valid(beam_word_valid), .beam_word(beam_word));
    beam_framer_core_copy copy_b (
      .clk(core_clk), .reset(core_reset),
      .state_a(core_state_a), .state_b(core_state_b), .state_c(core_state_c), .state(core_state_b),
      .voted_state(),
      .descriptor_gray(descriptor_gray_b), .descriptor(descriptor_field_b), .respond(respond_b),
      .acknowledge_toggle(tx_state_b.acknowledge_toggle), .request_write(request_write),
      .host_selected(host_selected), .beam_word_valid(beam_word_valid), .beam_word(beam_word));
    beam_framer_core_copy copy_c (
      .clk(core_clk), .reset(core_reset),
      .state_a(core_state_a), .state_b(core_state_b), .state_c(core_state_c), .state(core_state_c),
      .voted_state(),
      .descriptor_gray(descriptor_gray_c), .descriptor(descriptor_field_c), .respond(respond_c),
      .acknowledge_toggle(tx_state_c.acknowledge_toggle), .request_write(request_write),
      .host_selected(host_selected), .beam_word_valid(beam_word_valid), .beam_word(beam_word));
  end

  // credit counter copies
  if (1) begin : credit_control
    beam_credit_copy copy_a (
      .clk(ref_clk), .reset_por(ref_reset_por), .credit(beam_credit),
      .state_a(credit_state_a), .state_b(credit_state_b), .state_c(credit_state_c), .state(credit_state_a),
      .toggles_gray(credit_gray_a));
    beam_credit_copy copy_b (
      .clk(ref_clk), .reset_por(ref_reset_por), .credit(beam_credit),
      .state_a(credit_state_a), .state_b(credit_state_b), .state_c(credit_state_c), .state(credit_state_b),
      .toggles_gray(credit_gray_b));
    beam_credit_copy copy_c (
      .clk(ref_clk), .reset_por(ref_reset_por), .credit(beam_credit),
      .state_a(credit_state_a), .state_b(credit_state_b), .state_c(credit_state_c), .state(credit_state_c),
      .toggles_gray(credit_gray_c));
  end

  // link side copies
  if (1) begin : link_control
    beam_framer_tx_copy copy_a (
      .clk(tx_clk), .reset_por(tx_reset_por), .reset_flush(tx_reset_flush), .reset_abort(tx_reset),
      .state_a(tx_state_a), .state_b(tx_state_b), .state_c(tx_state_c), .state(tx_state_a),
      .voted_state(tx_voted_full),
      .descriptor_gray(descriptor_gray_a), .request_toggle(core_state_a.request_toggle),
      .credit_gray(credit_gray_a), .credit_synced(credit_synced_a),
      .request_job(request_job), .request_high(request_high),
      .counter_entry(counter_entry), .counter_write(counter_write), .sum(sum), .sum_gray(sum_gray),
      .completed_low_gray(completed_low_gray),
      .toggle_new(toggle_new), .charge_go(charge_go), .sent_carry(sent_carry),
      .descriptor(descriptor), .frame_error_event(frame_error_event),
      .word(word_a), .difference(difference_a),
      .consumed_gray(consumed_gray_a), .completed_gray(completed_gray_a),
      .go_flag(go_flag_a), .toggle_flag(toggle_flag_a),
      .control_next(control_decoded), .control(control_a));
    beam_framer_tx_copy copy_b (
      .clk(tx_clk), .reset_por(tx_reset_por), .reset_flush(tx_reset_flush), .reset_abort(tx_reset),
      .state_a(tx_state_a), .state_b(tx_state_b), .state_c(tx_state_c), .state(tx_state_b),
      .voted_state(),
      .descriptor_gray(descriptor_gray_b), .request_toggle(core_state_b.request_toggle),
      .credit_gray(credit_gray_b), .credit_synced(credit_synced_b),
      .request_job(request_job), .request_high(request_high),
      .counter_entry(counter_entry), .counter_write(counter_write), .sum(sum), .sum_gray(sum_gray),
      .completed_low_gray(completed_low_gray),
      .toggle_new(toggle_new), .charge_go(charge_go), .sent_carry(sent_carry),
      .descriptor(descriptor), .frame_error_event(frame_error_event),
      .word(word_b), .difference(difference_b),
      .consumed_gray(consumed_gray_b), .completed_gray(completed_gray_b),
      .go_flag(go_flag_b), .toggle_flag(toggle_flag_b),
      .control_next(control_decoded), .control(control_b));
    beam_framer_tx_copy copy_c (
      .clk(tx_clk), .reset_por(tx_reset_por), .reset_flush(tx_reset_flush), .reset_abort(tx_reset),
      .state_a(tx_state_a), .state_b(tx_state_b), .state_c(tx_state_c), .state(tx_state_c),
      .voted_state(),
      .descriptor_gray(descriptor_gray_c), .request_toggle(core_state_c.request_toggle),
      .credit_gray(credit_gray_c), .credit_synced(credit_synced_c),
      .request_job(request_job), .request_high(request_high),
      .counter_entry(counter_entry), .counter_write(counter_write), .sum(sum), .sum_gray(sum_gray),
      .completed_low_gray(completed_low_gray),
      .toggle_new(toggle_new), .charge_go(charge_go), .sent_carry(sent_carry),
      .descriptor(descriptor), .frame_error_event(frame_error_event),
      .word(word_c), .difference(difference_c),
      .consumed_gray(consumed_gray_c), .completed_gray(completed_gray_c),
      .go_flag(go_flag_c), .toggle_flag(toggle_flag_c),
      .control_next(control_decoded), .control(control_c));
  end

  /* verilator lint_on PINCONNECTEMPTY */

  // Take the voted state that the single logic uses from copy A's own voter,
  // which computes exactly what a second voter here would.
  typedef struct packed {
    logic [FIFO_ADDR_WIDTH:0]         write_count;
    logic [DESCRIPTOR_ADDR_WIDTH-1:0] descriptor_count;
    logic                             request_pending;
  } core_view_t;

  core_view_t core_voted;
  tx_view_t   tx_voted;

  assign core_voted = {core_voted_full.write_count, core_voted_full.descriptor_count[DESCRIPTOR_ADDR_WIDTH-1:0],
                       core_voted_full.request_pending};
  assign tx_voted   = tx_view(tx_voted_full);

  // hold the host access for the link side, narrowed to the register map
  logic register_known;

  assign register_known = host_request.address[7:4] == 4'd0 &&
                          host_request.address[3:0] <= REGISTER_WORDS_CONSUMED[3:0];

  always_ff @(posedge core_clk)
    if (!core_voted.request_pending && host_selected) begin
      request_write    <= host_request.write;
      request_register <= register_known ? host_request.address[3:0] : REGISTER_NONE[3:0];
      request_job      <= !host_request.write ? JOB_READ :
                          host_request.address[7:0] == REGISTER_INITIAL_CREDITS ? JOB_INITIAL :
                          host_request.address[7:0] == REGISTER_CREDIT_TIMEOUT ? JOB_TIMEOUT_WRITE : JOB_READ;
      request_high     <= !host_request.write && host_request.address[7:0] == REGISTER_PACKETS_SENT;
      request_entry    <= register_entry(register_known ? host_request.address[3:0] : REGISTER_NONE[3:0]);
      request_data     <= host_request.write_data[TIMEOUT_WIDTH-1:0];
    end

  // write packet words
  logic [FIFO_WIDTH-1:0] fifo [FIFO_WORDS];
  logic [FIFO_WIDTH-1:0] fifo_read;
  logic                  fifo_read_enable;

  always_ff @(posedge core_clk)
    if (beam_word_valid && !core_reset)
      fifo[core_voted.write_count[FIFO_ADDR_WIDTH-1:0]] <=
        {beam_word.start, beam_word.finish, beam_word.data};

  always_ff @(posedge tx_clk)
    if (fifo_read_enable)
      fifo_read <= fifo[counter_value[FIFO_ADDR_WIDTH-1:0]];

  // store descriptors, one field per copy
  logic [3*DESCRIPTOR_WIDTH-1:0] descriptor_fields;
  logic                          descriptor_read_enable;

  descriptor_ram descriptor_store (
    .write_clk(core_clk), .write_enable(beam_word_valid && beam_word.finish && !core_reset),
    .write_address(core_voted.descriptor_count),
    .write_data({descriptor_field_c, descriptor_field_b, descriptor_field_a}),
    .read_clk(tx_clk), .read_enable(descriptor_read_enable),
    .read_address(counter_value[DESCRIPTOR_ADDR_WIDTH-1:0]), .read_data(descriptor_fields));

  // Register the block RAM output again, because its clock-to-output delay is
  // most of a tx cycle. The charge uses it two cycles after the read.
  logic [3*DESCRIPTOR_WIDTH-1:0] descriptor_held;

  always_ff @(posedge tx_clk)
    descriptor_held <= descriptor_fields;

  tmr_vote #(.WIDTH(DESCRIPTOR_WIDTH)) descriptor_vote (
    .a(descriptor_held[0 +: DESCRIPTOR_WIDTH]),
    .b(descriptor_held[DESCRIPTOR_WIDTH +: DESCRIPTOR_WIDTH]),
    .c(descriptor_held[2*DESCRIPTOR_WIDTH +: DESCRIPTOR_WIDTH]),
    .voted(descriptor));

  // decode the counter store stage
  logic       write_step;
  logic       stage_word, stage_retire, stage_count, stage_toggle, stage_credit, stage_poll, stage_charge;
  logic       stage_bytes, stage_read, stage_read_high, stage_delta, stage_apply, stage_write, stage_scrub;
  logic       stage_clear, stage_limit, stage_refund, stage_refund_bytes;

  assign write_step      = tx_voted.step == STEP_WRITE;
  assign stage_word      = tx_voted.job == JOB_WORD;
  assign stage_retire    = tx_voted.job == JOB_RETIRE && tx_voted.stage == 2'd0;
  assign stage_count     = (tx_voted.job == JOB_RETIRE && tx_voted.stage != 2'd0) || tx_voted.job == JOB_ERROR;
  assign stage_toggle    = tx_voted.job == JOB_TOGGLE && tx_voted.stage == 2'd0;
  assign stage_credit    = tx_voted.job == JOB_TOGGLE && tx_voted.stage == 2'd1;
  assign stage_poll      = tx_voted.job == JOB_START && tx_voted.stage == 2'd0;
  assign stage_charge    = tx_voted.job == JOB_START && tx_voted.stage == 2'd1;
  assign stage_bytes     = tx_voted.job == JOB_START && tx_voted.stage == 2'd2;
  assign stage_read      = tx_voted.job == JOB_READ && tx_voted.stage == 2'd0;
  assign stage_read_high = tx_voted.job == JOB_READ && tx_voted.stage == 2'd1;
  assign stage_delta     = tx_voted.job == JOB_INITIAL && tx_voted.stage == 2'd0;
  assign stage_apply     = tx_voted.job == JOB_INITIAL && tx_voted.stage == 2'd1;
  assign stage_write     = (tx_voted.job == JOB_INITIAL && tx_voted.stage == 2'd2) || tx_voted.job == JOB_TIMEOUT_WRITE;
  assign stage_scrub     = tx_voted.job == JOB_SCRUB;
  assign stage_clear     = tx_voted.job == JOB_CLEAR;
  assign stage_limit     = tx_voted.job == JOB_TIMEOUT_LOAD;
  assign stage_refund    = tx_voted.job == JOB_REFUND && tx_voted.stage == 2'd0;
  assign stage_refund_bytes = tx_voted.job == JOB_REFUND && tx_voted.stage == 2'd1;


  // the counter store has one LUT RAM copy in each tx copy, written together
  // share one adder between every counter store stage
  logic [16:0]              difference;
  logic [CREDIT_WIDTH-1:0]  toggles_gray;
  logic [LENGTH_WIDTH-1:0]  length;
  logic [COUNTER_WIDTH-1:0] addend;
  logic                     carry_in;

  tmr_vote #(.WIDTH(COUNTER_WIDTH)) word_vote (.a(word_a), .b(word_b), .c(word_c), .voted(counter_value));
  tmr_vote #(.WIDTH(17)) difference_vote (
    .a(difference_a), .b(difference_b), .c(difference_c), .voted(difference));
  tmr_vote #(.WIDTH(CREDIT_WIDTH)) toggles_vote (
    .a(credit_synced_a), .b(credit_synced_b), .c(credit_synced_c), .voted(toggles_gray));

  // address the three counter store copies from the voted state
  assign counter_entry = stage_entry(tx_voted_full.job, tx_voted_full.stage, tx_voted_full.retire, request_entry,
                                     tx_voted_full.walk);

  // The length comes from the voted descriptor, which holds still from the
  // poll to the end of the frame.
  assign length = {descriptor.whole_words, descriptor.last_bytes};

  // Decode the adder controls a cycle ahead into a register in each copy. They
  // are used in the add and write steps only, so the lag does not matter. The
  // first clear of a walk is of entry 0, whose value is zero either way.
  adder_control_t control;

  assign control_decoded.carry      = stage_word || stage_retire || stage_count || stage_toggle ||
                                      stage_charge || stage_delta || stage_apply || stage_refund_bytes;
  assign control_decoded.invert     = stage_charge || stage_delta || stage_apply || stage_refund_bytes;
  assign control_decoded.credit     = stage_credit;
  assign control_decoded.length     = stage_charge || stage_bytes || stage_refund || stage_refund_bytes;
  assign control_decoded.upper      = (stage_refund || stage_refund_bytes) && tx_voted_full.refund_upper;
  assign control_decoded.host       = stage_delta || stage_write;
  assign control_decoded.wide       = tx_voted.job == JOB_TIMEOUT_WRITE;
  assign control_decoded.difference = stage_apply;
  assign control_decoded.clear      = stage_clear;

  tmr_vote #(.WIDTH($bits(adder_control_t))) control_vote (
    .a(control_a), .b(control_b), .c(control_c), .voted(control));

  always_comb begin
    addend = '0;
    if (control.credit)
      addend = COUNTER_WIDTH'(CELL_BYTES);
    if (control.length)
      addend = COUNTER_WIDTH'(control.upper ? {length[LENGTH_WIDTH-1:8], 8'd0} : length);
    if (control.host)
      addend = control.wide ? request_data : COUNTER_WIDTH'(request_data[CREDIT_WIDTH-1:0]);
    if (control.difference)
      addend = {{(COUNTER_WIDTH-23){difference[16]}}, difference, 6'd0};
    if (control.clear)
      addend = entry_default(tx_voted.walk);
    if (control.invert)
      addend = ~addend;
  end

  assign carry_in = control.carry;

  assign {sent_carry, sum} = {1'b0, counter_value} + {1'b0, addend} + (COUNTER_WIDTH+1)'(carry_in);
  assign sum_gray          = to_gray(sum[COUNT_WIDTH-1:0]);
  assign toggle_new        = to_gray(counter_value[COUNT_WIDTH-1:0]) != toggles_gray;

  // give the poll the completed count in Gray code
  assign completed_low_gray = counter_value[DESCRIPTOR_ADDR_WIDTH:0] ^ (counter_value[DESCRIPTOR_ADDR_WIDTH:0] >> 1);

  // The charge goes ahead when the 23-bit balance is not negative and at least
  // the length, which is the carry into bit 23 of the subtraction.
  assign charge_go = !counter_value[BALANCE_WIDTH-1] &&
                     !(sum[BALANCE_WIDTH] ^ counter_value[BALANCE_WIDTH]);

  // Write on the flags that the copies took in the add step, because the
  // credit count can move between the add and the write step.
  logic go_voted, toggle_voted;

  assign go_voted     = (go_flag_a & go_flag_b) | (go_flag_a & go_flag_c) | (go_flag_b & go_flag_c);
  assign toggle_voted = (toggle_flag_a & toggle_flag_b) | (toggle_flag_a & toggle_flag_c) |
                        (toggle_flag_b & toggle_flag_c);

  assign counter_write = write_step &&
                         (stage_word || stage_retire || stage_count || (stage_toggle && toggle_voted) ||
                          stage_credit || stage_bytes || stage_apply || stage_write || stage_scrub || stage_clear ||
                          stage_refund || stage_refund_bytes ||
                          (stage_charge && go_voted && !descriptor.drop && tx_voted.phase == PHASE_IDLE &&
                           !tx_reset && !tx_reset_flush && !tx_reset_por));

  assign fifo_read_enable       = write_step && stage_word;
  assign descriptor_read_enable = write_step && stage_poll;

  // shift nibbles and run the check sequence
  logic [63:0] shift;
  logic [31:0] crc;
  logic [3:0]  header_nibble;
  logic [3:0]  crc_input;
  logic        load_shift;
  logic        sending;
  logic        header, payload, check;

  assign header  = tx_voted.phase == PHASE_HEADER;
  assign payload = tx_voted.phase == PHASE_PAYLOAD;
  assign check   = tx_voted.phase == PHASE_CHECK;

  always_comb begin
    case (tx_voted.nibble[2:0])
      3'd0, 3'd1, 3'd2: header_nibble = PREAMBLE[3:0];
      3'd3:             header_nibble = SFD[7:4];
      3'd4:             header_nibble = length[3:0];
      3'd5:             header_nibble = length[7:4];
      3'd6:             header_nibble = {1'b0, length[10:8]};
      default:          header_nibble = 4'd0;
    endcase
  end

  assign load_shift = tx_voted.nibble == 4'd15 && (header || (payload && tx_voted.words_left != '0));
  assign sending    = !tx_voted.aborting && !tx_reset && !tx_reset_flush;

  // Feeding the register's own low nibble back in leaves only the shift, which
  // sends the check sequence out with the same update logic.
  assign crc_input = check ? crc[3:0] : header ? header_nibble : shift[3:0];

  always_ff @(posedge tx_clk) begin
    if (load_shift)
      shift <= fifo_read[63:0];
    else if (payload)
      shift <= shift >> 4;

    if ((header && tx_voted.nibble[2]) || payload || check)
      crc <= crc_nibble(crc, crc_input);
    else
      crc <= '1;

    // send the check input, and the check sequence inverted
    tx_nibble <= (sending && (header || payload || check)) ? crc_input ^ {4{check}} : 4'd0;
  end

  // Check the word flags against the descriptor. The result is registered
  // once, like the FIFO word it comes from, and counted a cycle later.
  always_ff @(posedge tx_clk)
    frame_error_event <= !tx_reset_flush && load_shift &&
                         (fifo_read[65] != header ||
                          fifo_read[64] != (tx_voted.words_left == (header ? 8'd0 : 8'd1)));

  // time a credit stall, status bits
  logic [TIMEOUT_WIDTH-1:0] stall_limit, stall_count;
  logic                     timeout_active, timeout_seen, frame_error;
  logic                     status_write, stall_over;

  assign status_write = write_step && stage_read && request_write && request_register == REGISTER_STATUS[3:0];
  assign stall_over   = tx_voted.timing && stall_count == stall_limit;

  always_ff @(posedge tx_clk) begin
    if (write_step && stage_limit)
      stall_limit <= counter_value;

    if (!tx_voted.timing)
      stall_count <= '0;
    else if (!stall_over)
      stall_count <= stall_count + 1'b1;

    if (tx_reset_flush) begin
      frame_error    <= 1'b0;
      timeout_active <= 1'b0;
      timeout_seen   <= 1'b0;
    end else begin
      timeout_active <= stall_over;
      if (stall_over)
        timeout_seen <= 1'b1;
      if (frame_error_event)
        frame_error <= 1'b1;
      if (status_write && request_data[STATUS_TIMEOUT_SEEN])
        timeout_seen <= 1'b0;
      if (status_write && request_data[STATUS_FRAME_ERROR])
        frame_error <= 1'b0;
    end
  end

  // watch for writes past the reserved room
  logic [COUNT_WIDTH-1:0]   consumed_at_core;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNT_WIDTH-1:0]   consumed_binary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FIFO_ADDR_WIDTH:0] room;
  logic [7:0]               skipped;
  logic                     full;
  logic                     overflow_seen;

  sync_bits #(.WIDTH(COUNT_WIDTH)) consumed_sync (
    .clk(core_clk), .async_in(words_consumed_gray), .sync_out(consumed_at_core));

  // A write fills one word and a drop marker also steps over the words it
  // gives back, so the write is past the room when the words left before a
  // full FIFO are no more than the words it steps over. The count rises by
  // at most one packet's room at a time, so the first write past the room
  // is always caught.
  assign consumed_binary = from_gray(consumed_at_core);
  assign room            = consumed_binary[FIFO_ADDR_WIDTH:0] + (FIFO_ADDR_WIDTH + 1)'(FIFO_WORDS) -
                           core_voted.write_count;
  assign skipped         = (beam_word.finish && beam_word.drop) ? beam_word.data[7:0] : 8'd0;
  assign full            = room <= (FIFO_ADDR_WIDTH + 1)'(skipped);

  always_ff @(posedge core_clk) begin
    if (core_reset)
      overflow_seen <= 1'b0;
    else if (beam_word_valid && full)
      overflow_seen <= 1'b1;
    else if (!core_voted.request_pending && host_selected &&
             host_request.write && host_request.address[7:0] == REGISTER_STATUS &&
             host_request.write_data[STATUS_OVERFLOW])
      overflow_seen <= 1'b0;
  end

  // answer host reads through a held snapshot, each field cleared where the register is narrower
  logic [31:0] snapshot;
  logic        take_read, take_high, status_read, short_read, wide_read, balance_read, bytes_read;

  assign take_read    = write_step && !request_write && stage_read;
  assign take_high    = write_step && !request_write && stage_read_high;
  assign status_read  = request_register == REGISTER_STATUS[3:0];
  assign balance_read = request_register == REGISTER_CREDIT_BALANCE[3:0];
  assign bytes_read   = request_register == REGISTER_BYTES_SENT[3:0];
  assign wide_read    = request_register == REGISTER_PACKETS_SENT[3:0] ||
                        request_register == REGISTER_CREDIT_TIMEOUT[3:0];
  assign short_read   = !(balance_read || wide_read || bytes_read);

  always_ff @(posedge tx_clk) begin
    if (take_read) begin
      snapshot[COUNT_WIDTH-1:0] <= (status_read || request_register == REGISTER_NONE[3:0]) ?
                                   '0 : counter_value[COUNT_WIDTH-1:0];
      if (status_read) begin
        snapshot[STATUS_TIMEOUT_ACTIVE] <= timeout_active;
        snapshot[STATUS_TIMEOUT_SEEN]   <= timeout_seen;
        snapshot[STATUS_FRAME_ERROR]    <= frame_error;
      end
      snapshot[BYTES_WIDTH-1:COUNT_WIDTH] <= short_read ? '0 : counter_value[BYTES_WIDTH-1:COUNT_WIDTH];
      snapshot[COUNTER_WIDTH-1:BYTES_WIDTH] <=
        (wide_read || balance_read) ? counter_value[COUNTER_WIDTH-1:BYTES_WIDTH] : '0;
      if (balance_read)
        snapshot[COUNTER_WIDTH-1:BALANCE_WIDTH] <= {(COUNTER_WIDTH - BALANCE_WIDTH){counter_value[BALANCE_WIDTH-1]}};
    end
    if (take_read || take_high)
      snapshot[31:COUNTER_WIDTH] <= take_high ? counter_value[7:0] :
                                    balance_read ? {8{counter_value[BALANCE_WIDTH-1]}} : '0;
  end

  // answer once the copies have seen the acknowledge, a cycle later from registers
  logic respond;

  assign respond = (respond_a & respond_b) | (respond_a & respond_c) | (respond_b & respond_c);

  always_ff @(posedge core_clk) begin
    host_response.valid <= respond;
    if (!respond)
      host_response.read_data <= '0;
    else begin
      host_response.read_data <= snapshot;
      if (status_read)
        host_response.read_data[STATUS_OVERFLOW] <= overflow_seen;
    end
  end

  // vote the running counts at the port
  tmr_vote #(.WIDTH(COUNT_WIDTH)) consumed_vote (
    .a(consumed_gray_a), .b(consumed_gray_b), .c(consumed_gray_c), .voted(words_consumed_gray));
  tmr_vote #(.WIDTH(COUNT_WIDTH)) completed_vote (
    .a(completed_gray_a), .b(completed_gray_b), .c(completed_gray_c), .voted(completed_gray));

  assign overflow       = overflow_seen;
  assign credit_timeout = timeout_active;
endmodule
