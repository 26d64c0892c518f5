// Framer link control copy

(* keep_hierarchy *)
module beam_framer_tx_copy
  import hqos_pkg::*;
  import framer_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_por,
  input  logic                           reset_flush,
  input  logic                           reset_abort,

  input  tx_state_t                      state_a,
  input  tx_state_t                      state_b,
  input  tx_state_t                      state_c,
  output tx_state_t                      state,
  output tx_state_t                      voted_state,

  // own synchronizers, fed from the matching core and credit copies
  input  logic [DESCRIPTOR_ADDR_WIDTH:0] descriptor_gray,
  input  logic                           request_toggle,
  input  logic [CREDIT_WIDTH-1:0]        credit_gray,
  output logic [CREDIT_WIDTH-1:0]        credit_synced,

  // host access held by the core side, with its job decoded there
  input  logic [3:0]                     request_job,
  input  logic                           request_high,

  // counter store copy, written from the shared arithmetic on voted values
  input  logic [3:0]                     counter_entry,
  input  logic                           counter_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNTER_WIDTH-1:0]       sum,
  input  descriptor_t                    descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [COUNT_WIDTH-1:0]         sum_gray,
  input  logic [DESCRIPTOR_ADDR_WIDTH:0] completed_low_gray,
  input  logic                           toggle_new,
  input  logic                           charge_go,
  input  logic                           sent_carry,
  input  logic                           frame_error_event,

  // working registers, voted by their readers
  output logic [COUNTER_WIDTH-1:0]       word,
  output logic [16:0]                    difference,
  output logic [COUNT_WIDTH-1:0]         consumed_gray,
  output logic [COUNT_WIDTH-1:0]         completed_gray,
  output logic                           go_flag,
  output logic                           toggle_flag,

  // adder controls decoded once outside, kept here so that they stay three
  input  adder_control_t                 control_next,
  output adder_control_t                 control
);
  tx_state_t                      voted;
  tx_state_t                      next;
  tx_state_t                      flushed;
  tx_state_t                      state_loaded;
  logic [7:0]                     words_next;
  logic                           carry_flag, ready_flag;
  logic                           write_step;
  logic [DESCRIPTOR_ADDR_WIDTH:0] descriptor_synced;
  logic                           request_synced;
  logic                           finished;
  logic                           charge_taken;
  logic                           idle;
  logic                           low_byte_taken;
  logic                           abort_refund, flush_upper;

  // Each copy synchronizes its own inputs. A copy that sees a change one cycle
  // late computes one wrong next state, which the other two outvote.
  sync_bits #(.WIDTH(DESCRIPTOR_ADDR_WIDTH + 1)) descriptor_sync (
    .clk(clk), .async_in(descriptor_gray), .sync_out(descriptor_synced));
  sync_bits #(.WIDTH(1)) request_sync (
    .clk(clk), .async_in(request_toggle), .sync_out(request_synced));
  sync_bits #(.WIDTH(CREDIT_WIDTH)) credit_sync (
    .clk(clk), .async_in(credit_gray), .sync_out(credit_synced));

  tmr_vote #(.WIDTH($bits(tx_state_t))) state_vote (
    .a(state_a), .b(state_b), .c(state_c), .voted(voted));

  assign voted_state = voted;

  assign idle         = voted.phase == PHASE_IDLE;
  assign finished     = voted.job == JOB_NONE || voted.step == STEP_WRITE;
  assign charge_taken = !reset_abort && idle && !descriptor.drop && go_flag;

  // A modulator reads the length field of a cut frame up to the last nibble
  // that reached the pins and every later nibble as zero, and takes the result
  // only from 64 to 2,047 bytes. The top length nibble is always zero, so the
  // field reads whole once its third nibble is out, and reads as the low byte
  // (bits 7:6 of the length decide whether that is 64 or more) with two out.
  assign low_byte_taken = descriptor.whole_words[4:3] != '0;

  // A tx reset mutes the nibble of its first cycle and every later one.
  assign abort_refund = reset_abort && !voted.aborting && voted.refundable &&
                        voted.phase == PHASE_HEADER && voted.nibble != 4'd15;

  // A flush also resets the output gearing, which loses the three nibbles
  // in flight, so the pins end four nibbles before the one the framer is on.
  assign flush_upper = voted.phase == PHASE_PAYLOAD && voted.nibble == 4'd1 && low_byte_taken;

  always_comb begin
    next = voted;

    // Step the link one nibble. Header and check run from nibble 8 to 15, so
    // every payload word starts at nibble 0.
    next.nibble = voted.nibble + 4'(!idle && voted.phase != PHASE_SKIP);

    case (voted.phase)
      PHASE_HEADER:
        if (voted.nibble == 4'd15)
          next.phase = PHASE_PAYLOAD;

      PHASE_PAYLOAD: begin
        if (voted.nibble == 4'd0 && voted.words_left != '0)
          next.word_request = 1'b1;
        if (voted.nibble == 4'd1)
          next.refundable = 1'b0;
        if (voted.words_left == '0 && voted.nibble == {descriptor.last_bytes - 3'd1, 1'b1}) begin
          next.phase  = PHASE_CHECK;
          next.nibble = 4'd8;
        end
      end

      PHASE_CHECK:
        if (voted.nibble == 4'd15) begin
          next.phase  = PHASE_GAP;
          next.retire = (voted.aborting || reset_abort) ? RETIRE_ABORTED : RETIRE_SENT;
        end

      PHASE_GAP:
        if (voted.nibble == 4'd7)
          next.phase = PHASE_IDLE;

      PHASE_BLANK:
        if (voted.nibble == 4'd15 && voted.words_left == '0)
          next.phase = PHASE_GAP;

      default: ;
    endcase

    // A tx reset mutes the rest of the frame but lets it run its course, so
    // its words are still consumed and the link stays quiet for its length.
    if (reset_abort &&
        (voted.phase == PHASE_HEADER || voted.phase == PHASE_PAYLOAD || voted.phase == PHASE_CHECK))
      next.aborting = 1'b1;

    // Give back what the modulator will not take of a frame cut in its length
    // field, the whole length or the part above the low byte. The frame stays
    // refundable after a tx reset, because a flush in the next three cycles
    // cuts it earlier at the pins.
    if (abort_refund) begin
      next.refund       = 1'b1;
      next.refund_upper = voted.nibble == 4'd14 && low_byte_taken;
    end

    // note events for the counter store
    if (frame_error_event)
      next.error_request = 1'b1;

    if (request_synced != voted.request_level) begin
      next.request_level = request_synced;
      next.host_request  = 1'b1;
    end

    // finish a stage: act on its result and go on to the next stage or job
    if (!finished) begin
      next.step = voted.step + 1'b1;
    end else begin
      next.step  = STEP_READ;
      next.stage = voted.stage + 1'b1;
      if (voted.step == STEP_WRITE)
        case (voted.job)
          JOB_WORD: begin
            next.job = JOB_NONE;
            if (voted.phase == PHASE_SKIP) begin
              next.word_request = voted.words_left != '0;
              if (voted.words_left == '0) begin
                next.phase  = PHASE_IDLE;
                next.retire = RETIRE_DROPPED;
              end
            end
          end

          JOB_RETIRE:
            if (voted.stage == 2'd2 || (voted.stage == 2'd1 && !(voted.retire == RETIRE_SENT && carry_flag))) begin
              next.job    = JOB_NONE;
              next.retire = RETIRE_NONE;
            end

          JOB_TOGGLE:
            if (voted.stage == 2'd1 || !toggle_flag)
              next.job = JOB_NONE;

          JOB_START: begin
            if (voted.stage == 2'd0 && !ready_flag)
              next.job = JOB_NONE;
            if (voted.stage == 2'd1 && !reset_abort && idle) begin
              next.waiting = !(descriptor.drop || go_flag);
              if (descriptor.drop || go_flag) begin
                next.word_request = 1'b1;
                next.timing       = 1'b0;
              end
              if (descriptor.drop)
                next.phase = PHASE_SKIP;
              if (charge_taken) begin
                next.phase      = PHASE_HEADER;
                next.nibble     = 4'd8;
                next.aborting   = 1'b0;
                next.refundable = 1'b1;
              end
            end
            if (voted.stage == 2'd2 || (voted.stage == 2'd1 && !charge_taken))
              next.job = JOB_NONE;
          end

          JOB_READ:
            if (voted.stage == 2'd1 || !request_high) begin
              next.job                = JOB_NONE;
              next.acknowledge_toggle = !voted.acknowledge_toggle;
            end

          JOB_INITIAL:
            if (voted.stage == 2'd2) begin
              next.job                = JOB_NONE;
              next.acknowledge_toggle = !voted.acknowledge_toggle;
            end

          JOB_TIMEOUT_WRITE: begin
            next.job                = JOB_NONE;
            next.acknowledge_toggle = !voted.acknowledge_toggle;
          end

          JOB_CLEAR: begin
            next.stage = 2'd0;
            next.step  = STEP_WRITE;
            next.walk  = voted.walk + 1'b1;
            if (voted.walk == (voted.clearing_all ? ENTRY_LAST : ENTRY_LAST_FLUSH)) begin
              next.job          = JOB_NONE;
              next.walk         = '0;
              next.clearing     = 1'b0;
              next.clearing_all = 1'b0;
            end
          end

          JOB_SCRUB: begin
            next.job  = JOB_NONE;
            next.walk = (voted.walk == ENTRY_LAST) ? 4'd0 : voted.walk + 1'b1;
          end

          JOB_TIMEOUT_LOAD: begin
            next.job    = JOB_NONE;
            next.timing = voted.waiting;
          end

          JOB_REFUND:
            if (voted.stage == 2'd1) begin
              next.job          = JOB_NONE;
              next.refund       = 1'b0;
              next.refund_upper = 1'b0;
            end

          default: next.job = JOB_NONE;
        endcase

      // Pick the next job from the requests as they stood at the start of the
      // cycle, to keep the pick shallow. Words go first, because a payload word
      // must arrive within 15 cycles of its request, and host accesses next, to
      // keep the read latency well inside its limit.
      if (next.job == JOB_NONE) begin
        next.stage = 2'd0;
        next.step  = STEP_READ;
        if (voted.word_request) begin
          next.job          = JOB_WORD;
          next.word_request = 1'b0;
        end else if (voted.clearing) begin
          if (voted.job == JOB_NONE) begin
            next.job  = JOB_CLEAR;
            next.step = STEP_WRITE;
          end
        end else if (voted.host_request) begin
          next.host_request = 1'b0;
          next.job          = request_job;
        end else if (voted.retire != RETIRE_NONE && voted.job != JOB_RETIRE) begin
          next.job = JOB_RETIRE;
        end else if (voted.error_request) begin
          next.job           = JOB_ERROR;
          next.error_request = frame_error_event;
        end else if (voted.refund && !voted.refundable && voted.job != JOB_REFUND) begin
          next.job = JOB_REFUND;
        end else begin
          // poll the credits every second job, the descriptors and scrub between
          next.background = voted.background + 1'b1;
          if (!voted.background[0])
            next.job = JOB_TOGGLE;
          else if (voted.waiting && !voted.timing)
            next.job = JOB_TIMEOUT_LOAD;
          else if (idle && voted.background[1])
            next.job = JOB_START;
          else
            next.job = JOB_SCRUB;
        end
      end
    end

    // poll for the next packet as soon as the link falls idle
    if (voted.phase != PHASE_IDLE && next.phase == PHASE_IDLE)
      next.background = 2'b11;
  end

  // Count payload words down, or load the index of the last word at the start
  // of a packet, which is one less than the whole words when that word is full.
  logic load_words, count_down;

  assign load_words = voted.step == STEP_WRITE && voted.job == JOB_START && voted.stage == 2'd1 &&
                      !reset_abort && idle && (descriptor.drop || go_flag);
  assign count_down = (voted.nibble == 4'd15 && (voted.phase == PHASE_PAYLOAD || voted.phase == PHASE_BLANK)) ||
                      (voted.step == STEP_WRITE && voted.job == JOB_WORD && voted.phase == PHASE_SKIP);

  always_comb
    words_next = (load_words ? descriptor.whole_words : voted.words_left) -
                 8'(load_words ? descriptor.last_bytes == 3'd0 : count_down);

  // A flush restarts the link and the requests but lets a credit, host or
  // refund job in the counter store finish, so no balance update is lost half
  // done. Such a job takes at most 9 cycles, which the flush must outlast. The
  // charge of a frame that the flush stops before it starts is not written.
  // A frame that is still refundable gets the larger of the refunds of an
  // earlier tx reset and of the flush.
  always_comb begin
    flushed                    = next;
    flushed.words_left         = '1;
    flushed.phase              = PHASE_BLANK;
    flushed.nibble             = '0;
    flushed.aborting           = 1'b0;
    flushed.refundable         = 1'b0;
    if (voted.refundable) begin
      flushed.refund       = 1'b1;
      flushed.refund_upper = flush_upper && !(next.refund && !next.refund_upper);
    end
    flushed.waiting            = 1'b0;
    flushed.timing             = 1'b0;
    flushed.word_request       = 1'b0;
    flushed.retire             = RETIRE_NONE;
    flushed.error_request      = 1'b0;
    flushed.host_request       = 1'b0;
    flushed.request_level      = 1'b0;
    flushed.acknowledge_toggle = 1'b0;
    flushed.walk               = '0;
    flushed.clearing           = 1'b1;
    if (!(voted.job == JOB_TOGGLE || voted.job == JOB_INITIAL || voted.job == JOB_REFUND ||
          (voted.job == JOB_START && voted.stage == 2'd2))) begin
      flushed.job        = JOB_NONE;
      flushed.stage      = 2'd0;
      flushed.step       = STEP_READ;
    end
  end

  always_comb begin
    if (reset_por) begin
      state_loaded              = '0;
      state_loaded.phase        = PHASE_BLANK;
      state_loaded.words_left   = '1;
      state_loaded.clearing     = 1'b1;
      state_loaded.clearing_all = 1'b1;
    end else if (reset_flush) begin
      state_loaded = flushed;
    end else begin
      state_loaded            = next;
      state_loaded.words_left = words_next;
    end
  end

  always_ff @(posedge clk)
    state <= state_loaded;

  always_ff @(posedge clk)
    control <= control_next;

  // keep this copy of the counter store, addressed from the voted state
  (* ram_style = "distributed" *) logic [COUNTER_WIDTH-1:0] counters [1 << COUNTER_ADDR_WIDTH];
  logic [COUNTER_WIDTH-1:0] counter_word;

  always_ff @(posedge clk)
    if (counter_write)
      counters[counter_entry] <= sum;

  assign counter_word = counters[counter_entry];

  // load the working registers
  logic count_write, load_difference;

  assign write_step      = voted.step == STEP_WRITE;
  assign load_difference = write_step && voted.job == JOB_INITIAL && voted.stage == 2'd0;

  // A clear of the two running counts needs no load, because it follows the
  // reset that zeroed the outputs already.
  assign count_write     = write_step && voted.walk[3:1] == '0 && voted.job == JOB_SCRUB;

  // Jobs that overwrite an entry start from an empty word. A clear has no read
  // step, so the word is emptied in the idle cycle before the first clear and
  // kept empty through the walk.
  logic zero_load, empty_word;

  assign zero_load  = voted.job == JOB_CLEAR || voted.job == JOB_TIMEOUT_WRITE ||
                      (voted.job == JOB_INITIAL && voted.stage == 2'd2);
  assign empty_word = (voted.clearing && voted.job == JOB_NONE) || voted.job == JOB_CLEAR ||
                      (voted.step == STEP_READ && zero_load);

  always_ff @(posedge clk) begin
    if (empty_word)
      word <= '0;
    else if (voted.job != JOB_NONE && voted.step == STEP_READ)
      word <= counter_word;

    // take the adder's results in the add step, decide on them in the write step
    if (voted.step == STEP_ADD) begin
      go_flag     <= charge_go;
      toggle_flag <= toggle_new;
      carry_flag  <= sent_carry;
      ready_flag  <= completed_low_gray != descriptor_synced;
    end

    if (load_difference)
      difference <= sum[16:0];

    if (reset_por || reset_flush) begin
      consumed_gray  <= '0;
      completed_gray <= '0;
    end else begin
      if ((count_write && !voted.walk[0]) || (write_step && voted.job == JOB_WORD))
        consumed_gray <= sum_gray;
      if ((count_write && voted.walk[0]) || (write_step && voted.job == JOB_RETIRE && voted.stage == 2'd0))
        completed_gray <= sum_gray;
    end
  end
endmodule
