// Engine group unit testbench

`timescale 1ns / 1ps

`include "engine_paths.svh"

module engine_tb;
  import hqos_pkg::*;

  parameter int FIRST_BEAM = 0;

  localparam int LANES        = 4;
  localparam int TRACKED      = 16;
  localparam int FIFO_DEPTH   = 4096;
  localparam int LOG_DEPTH    = 16384;
  localparam int RETURN_DEPTH = 256;
  localparam int LINK_DEPTH   = 4096;
  localparam int ROOM_WORDS   = 512;
  localparam int RATE_200     = 4660338;
  localparam int RATE_MAX     = 32'h3FFFFFF;
  localparam int WINDOW       = 200;

  // host read latency of the engine registers
  localparam int REGISTER_LATENCY = 5;
  localparam int FIELD_LATENCY    = 13;

  // The whole ingress to one beam is one enqueue every 28.8 cycles, 8 in each 230-cycle decision
  // interval, and the group's cycle budget keeps 8 enqueues, 4 decisions, 4 link returns and the
  // refreshes of that interval within 85% of it, so a beam keeps up on average. A beam holds one
  // enqueue and takes no other while its own decision is wanted or runs, so offered enqueues wait in
  // the dispatcher's 16-entry FIFO and its output stage, which the sender stands for here. That FIFO
  // must never fill, because a full one holds back every descriptor behind it, so at most the stage
  // and 15 FIFO entries may wait.
  localparam int ENQUEUE_BACKLOG = 16;

  // framer model modes
  localparam int DRAIN  = 0;
  localparam int FULL   = 1;
  localparam int FROZEN = 2;

  // output trace, one lane after another
  localparam int LANE_TRACE  = 3 + $bits(dequeue_t) + $bits(link_write_t) + 3 + 12 + 1 + 4;
  localparam int TRACE_WIDTH = LANES * LANE_TRACE + $bits(host_response_t);
  localparam int TRACE_DEPTH = 131072;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic power_on_reset = 1'b1;

  always #5 clock = ~clock;

  // per-lane drives
  logic         enqueue_valid_of [LANES];
  enqueue_t     enqueue_of [LANES];
  logic         link_return_valid_of [LANES];
  link_return_t link_return_of [LANES];
  logic         link_write_ack_of [LANES];
  logic         scrub_request_of [LANES];
  logic [15:0]  consumed_words [LANES];
  int           completed [LANES];

  // device under test
  logic [3:0]           enqueue_valid;
  enqueue_t [3:0]       enqueue;
  logic [3:0]           enqueue_ready;
  logic [3:0]           dequeue_valid;
  dequeue_t [3:0]       dequeue;
  logic [3:0]           dequeue_ready = 4'hF;
  logic [3:0]           link_return_valid;
  link_return_t [3:0]   link_return;
  logic [3:0]           link_write_valid;
  link_write_t [3:0]    link_write;
  logic [3:0]           link_write_ready = 4'hF;
  logic [3:0]           link_write_ack;
  logic [63:0]          words_consumed_gray;
  logic [63:0]          completed_gray;
  host_request_t        host_request = '0;
  host_response_t       host_response;
  logic [3:0]           scrub_request;
  logic [3:0]           scrub_done;
  logic [3:0]           corrected_pulse;
  logic [3:0]           uncorrected_pulse;
  logic [47:0]          error_address;
  logic [3:0]           refresh_event;
  logic [15:0]          refresh_group;
  logic [2:0]           upset_copy = 3'b000;
  logic [15:0]          upset_index = '0;

  engine_group #(.FIRST_BEAM(FIRST_BEAM)) dut (
    .clock, .reset, .power_on_reset,
    .enqueue_valid, .enqueue, .enqueue_ready,
    .dequeue_valid, .dequeue, .dequeue_ready,
    .link_return_valid, .link_return,
    .link_write_valid, .link_write, .link_write_ready, .link_write_ack,
    .words_consumed_gray, .completed_gray,
    .host_request, .host_response,
    .scrub_request, .scrub_done,
    .corrected_pulse, .uncorrected_pulse, .error_address,
    .refresh_event, .refresh_group,
    .upset_copy, .upset_index
  );

`ifdef ENGINE_BASELINE
  // baseline RTL beside the design, with the same inputs
  logic [3:0]         baseline_enqueue_ready;
  logic [3:0]         baseline_dequeue_valid;
  dequeue_t [3:0]     baseline_dequeue;
  logic [3:0]         baseline_link_write_valid;
  link_write_t [3:0]  baseline_link_write;
  host_response_t     baseline_host_response;
  logic [3:0]         baseline_scrub_done;
  logic [3:0]         baseline_corrected_pulse;
  logic [3:0]         baseline_uncorrected_pulse;
  logic [47:0]        baseline_error_address;
  logic [3:0]         baseline_refresh_event;
  logic [15:0]        baseline_refresh_group;

  baseline_engine_group #(.FIRST_BEAM(FIRST_BEAM)) baseline (
    .clock, .reset, .power_on_reset,
    .enqueue_valid, .enqueue, .enqueue_ready(baseline_enqueue_ready),
    .dequeue_valid(baseline_dequeue_valid), .dequeue(baseline_dequeue), .dequeue_ready,
    .link_return_valid, .link_return,
    .link_write_valid(baseline_link_write_valid), .link_write(baseline_link_write), .link_write_ready,
    .link_write_ack,
    .words_consumed_gray, .completed_gray,
    .host_request, .host_response(baseline_host_response),
    .scrub_request, .scrub_done(baseline_scrub_done),
    .corrected_pulse(baseline_corrected_pulse), .uncorrected_pulse(baseline_uncorrected_pulse),
    .error_address(baseline_error_address),
    .refresh_event(baseline_refresh_event), .refresh_group(baseline_refresh_group),
    .upset_copy(3'b000), .upset_index(16'd0)
  );
`endif

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  for (genvar b = 0; b < LANES; b++) begin : lane
    assign enqueue_valid[b]                = enqueue_valid_of[b];
    assign enqueue[b]                      = enqueue_of[b];
    assign link_return_valid[b]            = link_return_valid_of[b];
    assign link_return[b]                  = link_return_of[b];
    assign link_write_ack[b]               = link_write_ack_of[b];
    assign scrub_request[b]                = scrub_request_of[b];
    assign words_consumed_gray[16*b +: 16] = to_gray(consumed_words[b]);
    assign completed_gray[16*b +: 16]      = to_gray(16'(completed[b]));
  end

  initial
    for (int k = 0; k < LANES; k++) begin
      enqueue_valid_of[k]     = 1'b0;
      enqueue_of[k]           = '0;
      link_return_valid_of[k] = 1'b0;
      link_return_of[k]       = '0;
      link_write_ack_of[k]    = 1'b0;
      scrub_request_of[k]     = 1'b0;
    end

  // results
  int  passed = 0;
  int  failed = 0;
  int  planted = 0;
  bit  plant_upset = 1'b0;
  real rate_planted = 1.0;

  task automatic check(input bit condition, input string message);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("  FAIL: %s", message);
    end
  endtask

  function automatic int beam_of(input int k);
    return FIRST_BEAM + k;
  endfunction

  int cycle = 0;

  always_ff @(posedge clock)
    cycle <= cycle + 1;

  // framer model: drains at once, is held full, or stops consuming
  int issued_words [LANES];
  int framer_mode [LANES];

  for (genvar b = 0; b < LANES; b++) begin : framer
    always @(posedge clock)
      if (framer_mode[b] == DRAIN)
        consumed_words[b] <= 16'(issued_words[b]);
      else if (framer_mode[b] == FULL)
        consumed_words[b] <= 16'(issued_words[b] - ROOM_WORDS);
  end

  // queue model: per lane and tracked queue, the serials of queued packets
  int tracked_queue [LANES*TRACKED];
  int tracked_count [LANES];
  int fifo_serial [LANES*TRACKED*FIFO_DEPTH];
  int fifo_read [LANES*TRACKED];
  int fifo_write [LANES*TRACKED];
  int length_of [65536];
  int next_serial [LANES];
  int accepted [LANES];

  function automatic int track(input int k, input int queue);
    int t;
    for (int n = 0; n < tracked_count[k]; n++)
      if (tracked_queue[k * TRACKED + n] == queue)
        return k * TRACKED + n;
    if (tracked_count[k] == TRACKED) begin
      failed++;
      $display("  FAIL: beam %0d tracks more than %0d queues", beam_of(k), TRACKED);
      return k * TRACKED;
    end
    t = k * TRACKED + tracked_count[k];
    tracked_queue[t] = queue;
    fifo_read[t]     = 0;
    fifo_write[t]    = 0;
    tracked_count[k]++;
    return t;
  endfunction

  function automatic int serial_at(input int t, input int position);
    return fifo_serial[t * FIFO_DEPTH + position % FIFO_DEPTH];
  endfunction

  function automatic int backlog(input int k, input int queue);
    int t;
    t = track(k, queue);
    return fifo_write[t] - fifo_read[t];
  endfunction

  function automatic int lane_backlog(input int k);
    int total;
    total = 0;
    for (int n = 0; n < tracked_count[k]; n++)
      total += fifo_write[k * TRACKED + n] - fifo_read[k * TRACKED + n];
    return total;
  endfunction

  int backlog_seen [LANES];

  always @(posedge clock)
    for (int k = 0; k < LANES; k++)
      backlog_seen[k] <= lane_backlog(k);

  function automatic cell_pointer_t head_of(input int serial);
    return {4'(serial), 16'(serial * 2)};
  endfunction

  function automatic cell_pointer_t tail_of(input int serial);
    return {4'(serial), 16'(serial * 2 + 1)};
  endfunction

  // expected link writes, per lane
  logic [$bits(link_write_t)-1:0] expected_link [LANES*LINK_DEPTH];
  int link_expected_count [LANES];
  int link_seen_count [LANES];

  // decision log, per lane
  int decision_queue [LANES][LOG_DEPTH];
  int decision_length [LANES][LOG_DEPTH];
  int decision_time [LANES][LOG_DEPTH];
  int decision_count [LANES];
  int sequence_expected [LANES];

  // A count that one process changes at a falling edge and another waits on is read through a copy
  // taken at the rising edge. Every waiter then sees the change at the next falling edge, whatever
  // order the simulator resumes the processes in, so the same stimulus gives the same input cycles.
  int decisions_seen [LANES];

  always @(posedge clock)
    for (int k = 0; k < LANES; k++)
      decisions_seen[k] <= decision_count[k];

  // link returns, in dequeue order, per lane
  int                              link_delay [LANES];
  bit                              fail_link_once [LANES];
  int                              return_due [LANES][RETURN_DEPTH];
  logic [$bits(link_return_t)-1:0] return_word [LANES][RETURN_DEPTH];
  int                              return_read [LANES];
  int                              return_write [LANES];

  // order-only record of every transfer, for runs whose timing may differ
  int content_hash [LANES];
  int host_hash = 0;

  function automatic int mix(input int hash, input int value);
    return hash * 16777619 ^ value;
  endfunction

  // check one dequeue against the queue model
  task automatic take(input int k);
    dequeue_t     value;
    link_return_t answer;
    int           t;
    int           serial;
    int           words;
    int           outstanding;
    int           next;
    value  = dequeue[k];
    content_hash[k] = mix(mix(content_hash[k], int'(value[31:0])), int'(value[$bits(dequeue_t)-1:32]));
    t      = track(k, int'(value.queue));
    serial = (fifo_write[t] > fifo_read[t]) ? serial_at(t, fifo_read[t]) : -1;
    check(int'(value.beam) == beam_of(k), $sformatf("beam %0d dequeue carries beam %0d", beam_of(k), value.beam));
    check(serial > 0, $sformatf("beam %0d dequeue of empty model queue %0d", beam_of(k), value.queue));
    if (serial > 0) begin
      check(value.head == head_of(serial) && int'(value.length) == length_of[serial % 65536],
            $sformatf("beam %0d queue %0d head %h length %0d, expected serial %0d (%h, %0d)", beam_of(k),
                      value.queue, value.head, value.length, serial, head_of(serial),
                      length_of[serial % 65536]));
      words = (int'(value.length) + 7) / 8;
      if (framer_mode[k] == FROZEN) begin
        outstanding = int'(16'(issued_words[k] - int'(consumed_words[k])));
        check(outstanding + words <= ROOM_WORDS,
              $sformatf("beam %0d decided %0d words with %0d of %0d outstanding", beam_of(k), words,
                        outstanding, ROOM_WORDS));
      end
      fifo_read[t]++;
      check(value.want_next == (fifo_write[t] > fifo_read[t]),
            $sformatf("beam %0d want_next %0d on queue %0d", beam_of(k), value.want_next, value.queue));
      check(int'(value.sequence_number) == ((sequence_expected[k] + 1) & 16'hFFFF),
            $sformatf("beam %0d sequence %0d expected %0d", beam_of(k), value.sequence_number,
                      (sequence_expected[k] + 1) & 16'hFFFF));
      sequence_expected[k]++;
      issued_words[k] += words;
      completed[k]++;
      if (decision_count[k] < LOG_DEPTH) begin
        decision_queue[k][decision_count[k]]  = int'(value.queue);
        decision_length[k][decision_count[k]] = int'(value.length);
        decision_time[k][decision_count[k]]   = cycle;
      end
      decision_count[k]++;
      if ($test$plusargs("trace"))
        $display("  beam %0d decision %0d at %0d: queue %0d.%0d length %0d", beam_of(k), decision_count[k],
                 cycle, value.queue / 4, value.queue % 4, value.length);
      if (value.want_next && fifo_write[t] > fifo_read[t]) begin
        next               = serial_at(t, fifo_read[t]);
        answer.queue       = value.queue;
        answer.next        = head_of(next);
        answer.next_length = 11'(length_of[next % 65536]);
        answer.failed      = fail_link_once[k];
        return_due[k][return_write[k] % RETURN_DEPTH]  = cycle + link_delay[k];
        return_word[k][return_write[k] % RETURN_DEPTH] = answer;
        return_write[k]++;
        if (fail_link_once[k]) begin
          fail_link_once[k] = 1'b0;
          fifo_read[t]      = fifo_write[t];
        end
      end
    end
  endtask

  // buffer model: take dequeues, return next heads, check and acknowledge link writes
  for (genvar b = 0; b < LANES; b++) begin : buffer
    logic [2:0] ack_delay = '0;

    always @(negedge clock) begin
      link_return_valid_of[b] = 1'b0;
      link_return_of[b]       = '0;
      if (!reset && dequeue_valid[b] && dequeue_ready[b])
        take(b);
      if (!reset && return_read[b] != return_write[b]
          && return_due[b][return_read[b] % RETURN_DEPTH] <= cycle) begin
        link_return_valid_of[b] = 1'b1;
        link_return_of[b]       = return_word[b][return_read[b] % RETURN_DEPTH];
        return_read[b]++;
      end
    end

    always @(negedge clock) begin
      link_write_ack_of[b] = ack_delay[2];
      ack_delay            = reset ? 3'b000 : {ack_delay[1:0], 1'b0};
      if (!reset && link_write_valid[b] && link_write_ready[b]) begin
        content_hash[b] = mix(mix(content_hash[b], int'(link_write[b][31:0])), int'(link_write[b][$bits(link_write_t)-1:32]));
        check(link_seen_count[b] < link_expected_count[b],
              $sformatf("beam %0d unexpected link write %h", beam_of(b), link_write[b]));
        if (link_seen_count[b] < link_expected_count[b]) begin
          check(link_write[b] == expected_link[b * LINK_DEPTH + link_seen_count[b] % LINK_DEPTH],
                $sformatf("beam %0d link write %h, expected %h", beam_of(b), link_write[b],
                          expected_link[b * LINK_DEPTH + link_seen_count[b] % LINK_DEPTH]));
          link_seen_count[b]++;
        end
        ack_delay[0] = 1'b1;
      end
    end
  end

  // RAM error pulses, counted while a test watches them
  int          corrected_seen [LANES];
  int          uncorrected_seen [LANES];
  logic [11:0] corrected_address_seen [LANES];
  logic [11:0] uncorrected_address_seen [LANES];

  int clear_end = 0;
  int first_refresh [LANES][16];

  for (genvar b = 0; b < LANES; b++) begin : errors
    always @(negedge clock) begin
      if (refresh_event[b] && first_refresh[b][refresh_group[4*b +: 4]] < 0)
        first_refresh[b][refresh_group[4*b +: 4]] = cycle - clear_end;
      if ((corrected_pulse[b] || uncorrected_pulse[b]) && $test$plusargs("errors"))
        $display("  beam %0d %s at %0d: RAM %0d word %0d", beam_of(b), corrected_pulse[b] ? "corrected" : "uncorrected",
                 cycle, error_address[12*b+10 +: 2], error_address[12*b +: 10]);
      if (corrected_pulse[b]) begin
        corrected_seen[b]++;
        corrected_address_seen[b] = error_address[12*b +: 12];
      end
      if (uncorrected_pulse[b]) begin
        uncorrected_seen[b]++;
        uncorrected_address_seen[b] = error_address[12*b +: 12];
      end
      if (refresh_event[b] && $test$plusargs("trace") && refresh_group[4*b +: 4] <= 3)
        $display("  beam %0d refresh group %0d at %0d", beam_of(b), refresh_group[4*b +: 4], cycle);
    end
  end

  // ports quiet once the group has seen reset at an edge, and in the RAM clear
  bit   clearing = 1'b0;
  int   reset_violations = 0;
  logic reset_seen = 1'b1;

  always @(posedge clock)
    reset_seen <= reset;

  always @(negedge clock) begin
    #3;
    if (reset_seen && enqueue_ready !== 4'h0
        || (reset_seen || clearing) && (dequeue_valid !== 4'h0 || link_write_valid !== 4'h0)) begin
      if (reset_violations < 5)
        $display("  beam outputs in reset or clear at %0d: ready %b, dequeue %b, link write %b", cycle,
                 enqueue_ready, dequeue_valid, link_write_valid);
      reset_violations++;
    end
  end

  // one host response per read addressed to the group
  int host_reads_issued = 0;
  int host_responses = 0;
  int host_spurious = 0;

  function automatic bit in_group(input logic [23:0] address);
    return address[23:20] == REGION_ENGINE && {1'b0, address[19:17]} >= 4'(FIRST_BEAM)
           && {1'b0, address[19:17]} < 4'(FIRST_BEAM + LANES);
  endfunction

  always @(posedge clock) begin
    if (host_request.valid && !host_request.write && in_group(host_request.address))
      host_reads_issued++;
    if (host_response.valid) begin
      host_hash = mix(host_hash, host_response.read_data);
      host_responses++;
      if (host_responses > host_reads_issued)
        host_spurious++;
    end
  end

  // output trace for the upset campaign
  bit                     recording = 1'b0;
  int                     record_start = 0;
  int                     trace_count = 0;
  logic [TRACE_WIDTH-1:0] trace_last;
  logic [TRACE_WIDTH-1:0] trace_vector [TRACE_DEPTH];
  int                     trace_cycle [TRACE_DEPTH];
  logic [TRACE_WIDTH-1:0] reference_vector [TRACE_DEPTH];
  int                     reference_cycle [TRACE_DEPTH];
  int                     reference_count = 0;

  function automatic logic [TRACE_WIDTH-1:0] output_vector(
      input logic [3:0] ready_in, input logic [3:0] dequeue_valid_in, input dequeue_t [3:0] dequeue_in,
      input logic [3:0] link_write_valid_in, input link_write_t [3:0] link_write_in, input logic [3:0] scrub_done_in,
      input logic [3:0] corrected_in, input logic [3:0] uncorrected_in, input logic [47:0] address_in,
      input logic [3:0] refresh_in, input logic [15:0] refresh_group_in, input host_response_t response_in);
    logic [TRACE_WIDTH-1:0] vector;
    logic [LANE_TRACE-1:0]  part;
    vector = '0;
    for (int k = 0; k < LANES; k++) begin
      part = {ready_in[k], dequeue_valid_in[k], dequeue_valid_in[k] ? dequeue_in[k] : '0,
              link_write_valid_in[k], link_write_valid_in[k] ? link_write_in[k] : '0,
              scrub_done_in[k], corrected_in[k], uncorrected_in[k],
              (corrected_in[k] || uncorrected_in[k]) ? address_in[12*k +: 12] : 12'd0,
              refresh_in[k], refresh_in[k] ? refresh_group_in[4*k +: 4] : 4'd0};
      vector[k*LANE_TRACE +: LANE_TRACE] = part;
    end
    vector[LANES*LANE_TRACE +: $bits(host_response_t)] = response_in.valid ? response_in : '0;
    return vector;
  endfunction

  function automatic logic [TRACE_WIDTH-1:0] outputs_now();
    return output_vector(enqueue_ready, dequeue_valid, dequeue, link_write_valid, link_write, scrub_done,
                         corrected_pulse, uncorrected_pulse, error_address, refresh_event, refresh_group,
                         host_response);
  endfunction

  // sample after the testbench has driven its inputs for the cycle
  always @(negedge clock) begin
    #2;
    if (recording) begin : sample
      logic [TRACE_WIDTH-1:0] vector;
      vector = outputs_now();
      if (trace_count == 0 || vector !== trace_last) begin
        if (trace_count < TRACE_DEPTH) begin
          trace_cycle[trace_count]  = cycle - record_start;
          trace_vector[trace_count] = vector;
        end
        trace_count++;
        trace_last = vector;
      end
    end
  end

`ifdef ENGINE_BASELINE
  // compare every output with the baseline in every cycle
  int baseline_cycles = 0;
  int baseline_mismatches = 0;

  always @(negedge clock) begin
    #2;
    begin : compare
      logic [TRACE_WIDTH-1:0] observed;
      logic [TRACE_WIDTH-1:0] expected;
      observed = outputs_now();
      expected = output_vector(baseline_enqueue_ready, baseline_dequeue_valid, baseline_dequeue,
                               baseline_link_write_valid, baseline_link_write, baseline_scrub_done,
                               baseline_corrected_pulse, baseline_uncorrected_pulse, baseline_error_address,
                               baseline_refresh_event, baseline_refresh_group, baseline_host_response);
      baseline_cycles++;
      if (observed !== expected) begin
        if (baseline_mismatches < 10)
          for (int k = 0; k <= LANES; k++)
            if (k < LANES && observed[k*LANE_TRACE +: LANE_TRACE] !== expected[k*LANE_TRACE +: LANE_TRACE])
              $display("  baseline differs at %0d in beam %0d: %h, baseline %h", cycle, beam_of(k),
                       observed[k*LANE_TRACE +: LANE_TRACE], expected[k*LANE_TRACE +: LANE_TRACE]);
            else if (k == LANES && observed[LANES*LANE_TRACE +: $bits(host_response_t)]
                                   !== expected[LANES*LANE_TRACE +: $bits(host_response_t)])
              $display("  baseline differs at %0d in the host response: %h, baseline %h", cycle,
                       observed[LANES*LANE_TRACE +: $bits(host_response_t)],
                       expected[LANES*LANE_TRACE +: $bits(host_response_t)]);
        baseline_mismatches++;
      end
    end
  end
`endif

  // enqueue one packet, waiting for ready; a streamed send leaves valid high for the next one
  bit streaming [LANES];

  task automatic send(input int k, input int slot, input int class_id, input int length,
                      input bit stream = 1'b0);
    int       serial;
    int       t;
    enqueue_t value;
    serial = next_serial[k];
    next_serial[k] += LANES;
    if (!streaming[k])
      @(negedge clock);
    value.slot     = 8'(slot);
    value.class_id = 2'(class_id);
    value.length   = 11'(length);
    value.cells    = 6'((length + 63) / 64);
    value.head     = head_of(serial);
    value.tail     = tail_of(serial);
    enqueue_of[k]       = value;
    enqueue_valid_of[k] = 1'b1;
    while (!enqueue_ready[k])
      @(negedge clock);

    // update the model after the dequeues taken in this cycle, which the engine decided earlier
    #1;
    t = track(k, slot * 4 + class_id);
    if (fifo_write[t] > fifo_read[t]) begin
      expected_link[k * LINK_DEPTH + link_expected_count[k] % LINK_DEPTH] =
        {tail_of(serial_at(t, fifo_write[t] - 1)), head_of(serial), 11'(length)};
      link_expected_count[k]++;
    end
    fifo_serial[t * FIFO_DEPTH + fifo_write[t] % FIFO_DEPTH] = serial;
    fifo_write[t]++;
    length_of[serial % 65536] = length;
    accepted[k]++;
    @(negedge clock);
    streaming[k] = stream;
    if (!stream)
      enqueue_valid_of[k] = 1'b0;
  endtask

  // host access: one at a time on the shared bus, lanes take turns by cycle
  int host_ticket = 0;
  int host_serving = 0;
  int host_serving_seen = 0;
  int slowest_register = 0;
  int slowest_field = 0;

  always @(posedge clock)
    host_serving_seen <= host_serving;

  function automatic logic [23:0] engine_address(input int k, input int address);
    return {REGION_ENGINE, 3'(beam_of(k)), 17'(address)};
  endfunction

  task automatic host_bus(input int k, input logic [23:0] address, input bit write, input int data,
                          output int read_data, output int waited);
    int ticket;
    while (cycle % LANES != k)
      @(negedge clock);
    ticket = host_ticket++;
    while (host_serving_seen != ticket)
      @(negedge clock);
    @(negedge clock);
    host_request.valid      = 1'b1;
    host_request.write      = write;
    host_request.address    = address;
    host_request.write_data = data;
    @(negedge clock);
    host_request = '0;
    read_data = 0;
    waited    = 0;
    if (!write) begin
      waited = 1;
      while (!host_response.valid && waited < 60) begin
        @(negedge clock);
        waited++;
      end
      read_data = host_response.read_data;
      repeat (4) @(negedge clock);
    end else
      repeat (64) @(negedge clock);
    host_serving++;
  endtask

  task automatic host(input int k, input bit write, input int address, input int data, output int read_data);
    int waited;
    host_bus(k, engine_address(k, address), write, data, read_data, waited);
    if (!write) begin
      check(waited <= HOST_READ_LATENCY,
            $sformatf("beam %0d host read %h answered after %0d cycles", beam_of(k), address, waited));
      if (address < 'h100 && waited > slowest_register) begin
        slowest_register = waited;
        $display("  beam %0d register %h answered after %0d cycles at %0d", beam_of(k), address, waited, cycle);
      end
      if (address >= 'h100 && waited > slowest_field) begin
        slowest_field = waited;
        $display("  beam %0d field %h answered after %0d cycles at %0d", beam_of(k), address, waited, cycle);
      end
    end
  endtask

  task automatic host_write(input int k, input int address, input int data);
    int unused;
    host(k, 1'b1, address, data, unused);
  endtask

  task automatic host_read(input int k, input int address, output int read_data);
    host(k, 1'b0, address, 0, read_data);
  endtask

  task automatic expect_read(input int k, input int address, input int expected, input string name);
    int value;
    host_read(k, address, value);
    check(value == expected, $sformatf("beam %0d %s read %h, expected %h", beam_of(k), name, value, expected));
  endtask

  // a read outside the group's beams gets no answer
  task automatic expect_silence(input logic [23:0] address, input string name);
    int value;
    int waited;
    host_bus(0, address, 1'b0, 0, value, waited);
    check(waited >= 60, $sformatf("%s at %h answered after %0d cycles", name, address, waited));
  endtask

  function automatic int terminal_address(input int slot, input int field);
    return 'h1000 + slot * 16 + field;
  endfunction

  function automatic int group_address(input int group, input int field);
    return 'h100 + group * 8 + field;
  endfunction

  function automatic int queue_address(input int queue, input int field);
    return 'h10000 + queue * 8 + field;
  endfunction

  function automatic int q(input int slot, input int class_id);
    return slot * 4 + class_id;
  endfunction

  // all lanes wait here for one another
  int barrier_count = 0;
  int barrier_seen = 0;

  always @(posedge clock)
    barrier_seen <= barrier_count;

  task automatic barrier();
    int target;
    target = (barrier_count / LANES + 1) * LANES;
    barrier_count++;
    while (barrier_seen < target)
      @(negedge clock);
  endtask

  // restart the group and the models, from power-on unless only the core is reset
  int clear_cycles = 0;
  int offered [LANES];
  int taken [LANES];
  int most_waiting [LANES];
  bit arrivals_done = 1'b0;
  int offered_seen [LANES];
  bit arrivals_seen = 1'b0;

  always @(posedge clock) begin
    for (int k = 0; k < LANES; k++)
      offered_seen[k] <= offered[k];
    arrivals_seen <= arrivals_done;
  end

  task automatic clear_models();
    for (int k = 0; k < LANES; k++) begin
      issued_words[k]        = 0;
      completed[k]           = 0;
      sequence_expected[k]   = 0;
      tracked_count[k]       = 0;
      link_expected_count[k] = 0;
      link_seen_count[k]     = 0;
      decision_count[k]      = 0;
      return_read[k]         = 0;
      return_write[k]        = 0;
      fail_link_once[k]      = 1'b0;
      link_delay[k]          = 0;
      next_serial[k]         = k + LANES;
      accepted[k]            = 0;
      offered[k]             = 0;
      taken[k]               = 0;
      most_waiting[k]        = 0;
    end
    arrivals_done = 1'b0;
  endtask

  task automatic start_reset(input bit core_only);
    @(negedge clock);
    reset = 1'b1;
    power_on_reset = !core_only;
    for (int k = 0; k < LANES; k++) begin
      framer_mode[k]      = FULL;
      enqueue_valid_of[k] = 1'b0;
      scrub_request_of[k] = 1'b0;
      streaming[k]        = 1'b0;
    end
    repeat (4) @(negedge clock);
    power_on_reset = 1'b0;
    clear_models();
  endtask

  task automatic wait_clear(input int released);
    int waited;
    waited = 0;
    while (enqueue_ready !== 4'hF && waited < 20000) begin
      @(negedge clock);
      waited++;
    end
    clearing = 1'b0;
    clear_cycles = cycle - released;
    clear_end    = cycle;
    for (int k = 0; k < LANES; k++)
      for (int g = 0; g < 16; g++)
        first_refresh[k][g] = -1;
    check(enqueue_ready === 4'hF, $sformatf("enqueue ready %b after the RAM clear", enqueue_ready));
  endtask

  task automatic restart(input bit core_only = 1'b0);
    int released;
    start_reset(core_only);
    reset    = 1'b0;
    clearing = 1'b1;
    released = cycle;
    wait_clear(released);
  endtask

  task automatic wait_decisions(input int k, input int count, input int limit);
    int waited;
    waited = 0;
    while (decisions_seen[k] < count && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    check(decision_count[k] >= count, $sformatf("beam %0d made %0d of %0d decisions within %0d cycles",
                                                beam_of(k), decision_count[k], count, limit));
  endtask

  task automatic wait_drained(input int k, input int limit);
    int waited;
    waited = 0;
    while (backlog_seen[k] > 0 && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    check(lane_backlog(k) == 0, $sformatf("beam %0d still holds %0d packets after %0d cycles", beam_of(k),
                                          lane_backlog(k), limit));
  endtask

  // compare the decisions with a list of slot.class pairs, slots counted from the lane's offset k
  task automatic check_order(input int k, input string name, input string order);
    string got;
    bit    same;
    int    number [64];
    int    numbers;
    int    value;
    int    digits;
    byte   character;
    numbers = 0;
    value   = 0;
    digits  = 0;
    for (int position = 0; position <= order.len(); position++) begin
      character = (position < order.len()) ? order[position] : " ";
      if (character >= "0" && character <= "9") begin
        value = value * 10 + int'(character - "0");
        digits++;
      end else if (digits > 0) begin
        number[numbers] = value;
        numbers++;
        value  = 0;
        digits = 0;
      end
    end
    got  = "";
    same = decision_count[k] >= numbers / 2;
    for (int n = 0; n < numbers / 2 && n < decision_count[k]; n++) begin
      got = {got, $sformatf(" %0d.%0d", decision_queue[k][n] / 4 - k, decision_queue[k][n] % 4)};
      if (decision_queue[k][n] != q(number[2*n] + k, number[2*n+1]) + planted)
        same = 1'b0;
    end
    $display("  beam %0d %s order:%s", beam_of(k), name, got);
    check(same, $sformatf("beam %0d %s order, expected %s", beam_of(k), name, order));
  endtask

  // RAM words by lane
  localparam int WORD_WIDTH = 256;

  function automatic logic [WORD_WIDTH-1:0] queue_word(input int k, input int queue);
    return WORD_WIDTH'(`ENGINE_QUEUE_WORD(`ENGINE_QUEUE_ROW(k, queue)));
  endfunction

  function automatic logic [WORD_WIDTH-1:0] node_word(input int k, input int slot);
    return WORD_WIDTH'(`ENGINE_NODE_WORD(`ENGINE_NODE_ROW(k, slot)));
  endfunction

  task automatic flip_queue_bit(input int k, input int queue, input int position);
    `ENGINE_QUEUE_WORD(`ENGINE_QUEUE_ROW(k, queue))[position] =
      ~`ENGINE_QUEUE_WORD(`ENGINE_QUEUE_ROW(k, queue))[position];
`ifdef ENGINE_BASELINE
    `ENGINE_BASELINE_QUEUE_WORD(`ENGINE_QUEUE_ROW(k, queue))[position] =
      ~`ENGINE_BASELINE_QUEUE_WORD(`ENGINE_QUEUE_ROW(k, queue))[position];
`endif
  endtask

  task automatic flip_node_bit(input int k, input int slot, input int position);
    `ENGINE_NODE_WORD(`ENGINE_NODE_ROW(k, slot))[position] =
      ~`ENGINE_NODE_WORD(`ENGINE_NODE_ROW(k, slot))[position];
`ifdef ENGINE_BASELINE
    `ENGINE_BASELINE_NODE_WORD(`ENGINE_NODE_ROW(k, slot))[position] =
      ~`ENGINE_BASELINE_NODE_WORD(`ENGINE_NODE_ROW(k, slot))[position];
`endif
  endtask

  function automatic logic signed [40:0] beam_tokens(input int k);
    case (k)
      0:       return `ENGINE_BEAM_TOKENS(0);
      1:       return `ENGINE_BEAM_TOKENS(1);
      2:       return `ENGINE_BEAM_TOKENS(2);
      default: return `ENGINE_BEAM_TOKENS(3);
    endcase
  endfunction

  function automatic logic [15:0] beam_burst(input int k);
    case (k)
      0:       return `ENGINE_BEAM_BURST(0);
      1:       return `ENGINE_BEAM_BURST(1);
      2:       return `ENGINE_BEAM_BURST(2);
      default: return `ENGINE_BEAM_BURST(3);
    endcase
  endfunction

  // one scrub slot, counting the corrections it reports
  task automatic scrub_slot(input int k, inout int reports, inout int rams, input bit show);
    int waited;
    @(negedge clock);
    scrub_request_of[k] = 1'b1;
    @(negedge clock);
    scrub_request_of[k] = 1'b0;
    waited = 0;
    while (!scrub_done[k] && waited < 400) begin
      @(negedge clock);
      waited++;
      if (corrected_pulse[k]) begin
        reports++;
        rams = rams | (1 << error_address[12*k+10 +: 2]);
        if (show)
          $display("  beam %0d corrected at RAM %0d word %0d", beam_of(k), error_address[12*k+10 +: 2],
                   error_address[12*k +: 10]);
      end
    end
    check(scrub_done[k], $sformatf("beam %0d scrub slot done within 400 cycles", beam_of(k)));
  endtask

  // rate over decisions first+1 .. last of one lane
  task automatic check_rate(input int k, input int first, input int last, input string name);
    real measured;
    real programmed;
    int  bytes;
    if (decision_count[k] <= last || last >= LOG_DEPTH) begin
      check(1'b0, $sformatf("beam %0d %s: %0d decisions, %0d needed for the window", beam_of(k), name,
                            decision_count[k], last + 1));
      return;
    end
    bytes = 0;
    for (int n = first + 1; n <= last; n++)
      bytes += decision_length[k][n];
    measured   = real'(bytes) / real'(decision_time[k][last] - decision_time[k][first]);
    programmed = real'(RATE_200) / 16777216.0 * rate_planted;
    $display("  beam %0d %s: %0d bytes over %0d cycles, %f B/cycle against %f", beam_of(k), name, bytes,
             decision_time[k][last] - decision_time[k][first], measured, programmed);
    check(measured > programmed * 0.99 && measured < programmed * 1.01,
          $sformatf("beam %0d %s rate within 1%%", beam_of(k), name));
  endtask

  // rate over the decisions of one lane inside a time window
  task automatic check_rate_between(input int k, input int start, input int finish, input string name);
    int first;
    int last;
    first = -1;
    last  = -1;
    for (int n = 0; n < decision_count[k] && n < LOG_DEPTH; n++) begin
      if (first < 0 && decision_time[k][n] >= start)
        first = n;
      if (decision_time[k][n] <= finish)
        last = n;
    end
    if (first < 0 || last <= first)
      check(1'b0, $sformatf("beam %0d %s: no decisions between %0d and %0d", beam_of(k), name, start, finish));
    else
      check_rate(k, first, last, name);
  endtask

  // offered load at the whole ingress rate, one packet every 28.8 cycles, to one lane or by turns
  task automatic arrivals(input int target, input int count);
    int start;
    start = cycle;
    for (int n = 0; n < count; n++) begin
      while (cycle < start + (n * 144) / 5)
        @(negedge clock);
      offered[target < 0 ? n % LANES : target]++;
    end
    arrivals_done = 1'b1;
  endtask

  task automatic sender(input int k);
    while (!arrivals_seen || taken[k] < offered_seen[k]) begin
      if (taken[k] < offered_seen[k]) begin
        if (offered_seen[k] - taken[k] > most_waiting[k])
          most_waiting[k] = offered_seen[k] - taken[k];
        send(k, 3 + taken[k] % 2, 1, 64);
        taken[k]++;
      end else
        @(negedge clock);
    end
  endtask

  // host reads of every lane while the load runs
  task automatic load_probe();
    int value;
    while (!arrivals_seen) begin
      repeat (700) @(negedge clock);
      for (int k = 0; k < LANES; k++) begin
        host_read(k, queue_address(q(3, 1), 0), value);
        host_read(k, 3, value);
      end
    end
  endtask

  // keep valid high with a new packet after every transfer
  task automatic stream_until(input int k, input int finish);
    while (cycle < finish)
      send(k, 3 + accepted[k] % 2, 1, 64, 1'b1);
    enqueue_valid_of[k] = 1'b0;
    streaming[k]        = 1'b0;
  endtask

  int drain_start;
  int drain_decisions;
  int drain_cycles;

  // drain every lane at the largest rate, then check that nothing was lost or repeated
  task automatic drain_all(input string name);
    int settled [LANES];
    for (int k = 0; k < LANES; k++)
      framer_mode[k] = DRAIN;
    fork
      host_write(0, 0, RATE_MAX);
      host_write(1, 0, RATE_MAX);
      host_write(2, 0, RATE_MAX);
      host_write(3, 0, RATE_MAX);
    join
    drain_start     = cycle;
    drain_decisions = 0;
    for (int k = 0; k < LANES; k++)
      drain_decisions -= decision_count[k];
    for (int k = 0; k < LANES; k++)
      wait_drained(k, 400000);
    for (int k = 0; k < LANES; k++)
      drain_decisions += decision_count[k];
    drain_cycles = cycle - drain_start;
    $display("  %s drain: %0d decisions in %0d cycles, %0.1f cycles each", name, drain_decisions, drain_cycles,
             real'(drain_cycles) / real'(drain_decisions));
    for (int k = 0; k < LANES; k++)
      settled[k] = decision_count[k];
    repeat (300) @(negedge clock);
    for (int k = 0; k < LANES; k++) begin
      check(decision_count[k] == accepted[k] && settled[k] == decision_count[k],
            $sformatf("beam %0d %s: %0d packets in, %0d decided", beam_of(k), name, accepted[k],
                      decision_count[k]));
      check(link_seen_count[k] == link_expected_count[k],
            $sformatf("beam %0d %s: %0d of %0d link writes seen", beam_of(k), name, link_seen_count[k],
                      link_expected_count[k]));
    end
  endtask

  // per-lane cases, lane k uses slots offset by k
  localparam int REGISTERS       = 0;
  localparam int PRIORITY        = 1;
  localparam int DRR             = 2;
  localparam int GROUPS          = 3;
  localparam int COMMITTED       = 4;
  localparam int SCRUB           = 5;
  localparam int AFTER_UPSETS    = 6;
  localparam int FLUSH           = 7;
  localparam int WAITING         = 8;
  localparam int DOUBLE_ERROR    = 9;
  localparam int KEEP_BEFORE     = 10;
  localparam int KEEP_AFTER      = 11;
  localparam int DRR_KEPT        = 12;
  localparam int COMMITTED_START = 13;
  localparam int COMMITTED_KEPT  = 14;
  localparam int POWER_ON        = 15;
  localparam int NODE_WRITE      = 16;
  localparam int NODE_AFTER      = 17;
  localparam int FULL_BUCKET     = 18;
  localparam int LOWER_BURST     = 19;
  localparam int LOAD_SETUP      = 20;
  localparam int UPSET_TRAFFIC   = 21;
  localparam int MID_TRAFFIC     = 22;
  localparam int AFTER_RESET     = 23;
  localparam int CLEAR_AFTER     = 24;
  localparam int IDLE            = 25;
  localparam int DOUBLE_AT_REST  = 26;

  int prefill = 0;
  int upset_bits = 4096;
  bit stop_traffic = 1'b0;
  bit stop_seen = 1'b0;

  always @(posedge clock)
    stop_seen <= stop_traffic;

  task automatic registers(input int k);
    host_write(k, 0, 'h0123456 + k);
    host_write(k, terminal_address(9, 0), 'h1234 + k);
    host_write(k, terminal_address(9, 3), 'h5A5 + k);
    host_write(k, terminal_address(9, 1), 7 + k);
    host_write(k, group_address(4, 0), 'hABCDEF + k);
    host_write(k, group_address(4, 1), 'h12345 + k);

    // read back only after every lane has written the same fields
    barrier();
    expect_read(k, 0, 'h0123456 + k, "beam increment");
    expect_read(k, 1, 4096, "beam burst reset value");
    expect_read(k, terminal_address(9, 0), 'h1234 + k, "terminal quantum");
    expect_read(k, terminal_address(9, 3), 'h5A5 + k, "terminal ID");
    expect_read(k, terminal_address(9, 1), 7 + k, "parent group");
    expect_read(k, group_address(4, 0), 'hABCDEF + k, "group increment");
    expect_read(k, group_address(4, 1), 'h12345 + k, "group burst");
    expect_read(k, 9, 0, "unused beam address");

    // group g is refreshed at cycle 128 g of the epoch counted from the end of the clear, or soon after
    while (cycle - clear_end < 2200)
      @(negedge clock);
    for (int g = 0; g < 16; g++)
      check(first_refresh[k][g] >= 128 * g && first_refresh[k][g] < 128 * g + 64,
            $sformatf("beam %0d group %0d first refreshed %0d cycles after the clear", beam_of(k), g,
                      first_refresh[k][g]));
    if (k == 0) begin
      expect_silence({REGION_ENGINE, 3'(FIRST_BEAM ^ 4), 17'd0}, "engine read for the other group");
      expect_silence({REGION_FRAMER, 3'(FIRST_BEAM), 17'd0}, "framer region read");
    end
  endtask

  task automatic priority_turns(input int k);
    host_write(k, 0, RATE_MAX);
    host_write(k, terminal_address(5 + k, 1), 0);
    for (int n = 0; n < 3; n++) send(k, 5 + k, 0, 100);
    for (int n = 0; n < 2; n++) send(k, 5 + k, 1, 100);
    for (int n = 0; n < 2; n++) send(k, 5 + k, 2, 100);
    check(backlog(k, q(5 + k, 0)) == 3, $sformatf("beam %0d class 0 backlog", beam_of(k)));
    framer_mode[k] = DRAIN;
    wait_decisions(k, 7, 5000);
    check_order(k, "priority", "5.0 5.0 5.0 5.1 5.1 5.2 5.2");
    check(link_seen_count[k] == link_expected_count[k], $sformatf("beam %0d every expected link write seen", beam_of(k)));
  endtask

  task automatic drr_rounds(input int k, input bit configure, input string name);
    int value;
    if (configure) begin
      host_write(k, 0, RATE_MAX);
      host_write(k, terminal_address(1 + k, 0), 3000);
    end
    for (int n = 0; n < 4; n++) begin
      send(k, 1 + k, 1, 1000);
      send(k, 1 + k, 2, 1000);
      send(k, 2 + k, 1, 1000);
      send(k, 2 + k, 2, 1000);
    end
    framer_mode[k] = DRAIN;
    wait_decisions(k, 16, 50000);
    check_order(k, name, "1.1 1.1 1.2 2.1 2.1 1.2 1.1 1.1 2.2 2.2 1.2 1.2 2.1 2.1 2.2 2.2");
    repeat (50) @(negedge clock);
    host_read(k, 2, value);
    check(value[15:0] == 0, $sformatf("beam %0d no group active after drain, %h", beam_of(k), value));
  endtask

  task automatic group_turns(input int k);
    host_write(k, 0, RATE_MAX);
    for (int g = 1; g <= 3; g++) begin
      host_write(k, terminal_address(16 * g + k, 1), g);
      for (int n = 0; n < 6; n++) send(k, 16 * g + k, 2, 500);
    end
    framer_mode[k] = DRAIN;
    wait_decisions(k, 18, 50000);

    // all start committed at zero tokens, one committed turn each, then excess by turns
    check_order(k, "groups", {"16.2 32.2 48.2 16.2 32.2 48.2 16.2 32.2 48.2 ",
                              "16.2 32.2 48.2 16.2 32.2 48.2 16.2 32.2 48.2"});
  endtask

  // group 2 earns 1,000 bytes an epoch against a 0.25 B/cycle beam
  task automatic committed_configure(input int k);
    host_write(k, 0, 32'h0400000);
    host_write(k, 1, 256);
    host_write(k, group_address(2, 0), 1000 << 16);
    host_write(k, group_address(2, 1), 1000);
    host_write(k, terminal_address(10 + k, 1), 1);
    host_write(k, terminal_address(20 + k, 1), 2);
  endtask

  task automatic committed_share(input int k, input string name);
    int group_two;
    for (int n = 0; n < 80; n++) begin
      send(k, 10 + k, 1, 250);
      send(k, 20 + k, 1, 250);
    end
    framer_mode[k] = DRAIN;
    wait_decisions(k, 60, 200000);
    group_two = 0;
    for (int n = 1; n < 60; n++)
      if (decision_queue[k][n] == q(20 + k, 1) + planted)
        group_two++;

    // group 1 spends its zero tokens on the first turn, then group 2 stays committed
    $display("  beam %0d %s: group 1 first: %0d, group 2 took %0d of the next 59", beam_of(k), name,
             decision_queue[k][0] == q(10 + k, 1), group_two);
    check(decision_queue[k][0] == q(10 + k, 1) && group_two == 59,
          $sformatf("beam %0d committed group ahead of excess (%s)", beam_of(k), name));
  endtask

  // wait until the engine has written the queue record and the terminal's cell count of its last enqueue
  task automatic wait_applied(input int k, input int slot, input int class_id, input int packets, input int cells);
    int queued;
    int held;
    int tries;
    tries = 0;
    queued = -1;
    held   = -1;
    while ((queued != packets || held != cells) && tries < 20) begin
      host_read(k, queue_address(q(slot, class_id), 0), queued);
      host_read(k, terminal_address(slot, 9), held);
      tries++;
    end
    check(queued == packets && held == cells,
          $sformatf("beam %0d queue %0d.%0d holds %0d packets and %0d cells, expected %0d and %0d", beam_of(k),
                    slot, class_id, queued, held, packets, cells));
    repeat (20) @(negedge clock);
  endtask

  task automatic scrub_correct(input int k);
    logic [WORD_WIDTH-1:0] queue_before;
    logic [WORD_WIDTH-1:0] node_before;
    int                    reports;
    int                    rams;
    host_write(k, 0, RATE_MAX);
    host_write(k, terminal_address(7 + k, 1), 5);
    for (int n = 0; n < 3; n++) send(k, 7 + k, 1, 300);
    repeat (100) @(negedge clock);
    queue_before = queue_word(k, q(7 + k, 1));
    flip_queue_bit(k, q(7 + k, 1), 40);
    node_before = node_word(k, 7 + k);
    flip_node_bit(k, 7 + k, 3);
    check(queue_word(k, q(7 + k, 1)) != queue_before && node_word(k, 7 + k) != node_before,
          $sformatf("beam %0d RAM words flipped", beam_of(k)));
    reports = 0;
    rams    = 0;
    for (int n = 0; n < 48; n++)
      scrub_slot(k, reports, rams, 1'b1);
    check(reports == 2, $sformatf("beam %0d two corrections reported, saw %0d", beam_of(k), reports));
    check(rams == 3, $sformatf("beam %0d queue and node RAM both reported (%b)", beam_of(k), rams));
    check(queue_word(k, q(7 + k, 1)) == queue_before, $sformatf("beam %0d queue word written back corrected", beam_of(k)));
    check(node_word(k, 7 + k) == node_before, $sformatf("beam %0d node word written back corrected", beam_of(k)));
  endtask

  task automatic after_upsets(input int k);
    framer_mode[k] = DRAIN;
    wait_decisions(k, 3, 5000);
    check_order(k, "after upsets", "7.1 7.1 7.1");
  endtask

  task automatic flush_case(input int k);
    int value;
    host_write(k, 0, RATE_MAX);
    for (int n = 0; n < 4; n++) send(k, 8 + k, 3, 200);
    send(k, 9 + k, 3, 200);
    fail_link_once[k] = 1'b1;
    framer_mode[k] = DRAIN;
    wait_decisions(k, 2, 5000);
    repeat (200) @(negedge clock);
    check(decision_count[k] == 2, $sformatf("beam %0d %0d decisions after flush", beam_of(k), decision_count[k]));
    host_read(k, 6, value);
    check(value[31:16] == 1, $sformatf("beam %0d flush count %0d", beam_of(k), value[31:16]));
    host_read(k, queue_address(q(8 + k, 3), 0), value);
    check(value == 0, $sformatf("beam %0d flushed queue packets %h", beam_of(k), value));

    // a flushed queue and a drained queue take new heads without a link write
    send(k, 8 + k, 3, 300);
    send(k, 9 + k, 3, 400);
    wait_decisions(k, 4, 5000);
    check_order(k, "after flush", "8.3 9.3 8.3 9.3");
    check(link_seen_count[k] == link_expected_count[k] && link_expected_count[k] == 3,
          $sformatf("beam %0d no link write into a freed cell, %0d of %0d seen", beam_of(k), link_seen_count[k],
                    link_expected_count[k]));
  endtask

  // turns kept while a link return is outstanding
  task automatic waiting_turns(input int k);
    int value;
    host_write(k, 0, RATE_MAX);
    link_delay[k] = 1500;
    for (int n = 0; n < 2; n++) begin
      send(k, 3 + k, 1, 200);
      send(k, 3 + k, 2, 200);
      send(k, 4 + k, 1, 200);
    end
    framer_mode[k] = DRAIN;

    // class 1 waits with its deficit, so the terminal and its group wait although 4 is active
    wait_decisions(k, 1, 2000);
    repeat (60) @(negedge clock);
    check(decision_count[k] == 1, $sformatf("beam %0d %0d decisions before any link returns", beam_of(k), decision_count[k]));
    check_order(k, "waiting", "3.1");
    expect_read(k, queue_address(q(3 + k, 1), 4), 1848, "waiting class 1 deficit");
    expect_read(k, terminal_address(3 + k, 8), 1848, "waiting terminal deficit");
    expect_read(k, terminal_address(4 + k, 8), 0, "next terminal deficit");
    expect_read(k, group_address(0, 3), 'h300 + 3 + k, "GROUP_TURN of the waiting group");
    host_read(k, 2, value);
    check(value[15:0] == 0, $sformatf("beam %0d waiting group not active, %h", beam_of(k), value));

    // each turn goes on as its links return and ends when its terminal is empty
    wait_decisions(k, 6, 8000);
    check_order(k, "waiting", "3.1 3.1 3.2 3.2 4.1 4.1");
    expect_read(k, terminal_address(3 + k, 8), 0, "emptied terminal deficit");
    expect_read(k, queue_address(q(3 + k, 2), 4), 0, "emptied class 2 deficit");
    link_delay[k] = 0;
  endtask

  // a double error in a queue record stops its group
  task automatic double_error(input int k, input bit at_rest);
    logic [WORD_WIDTH-1:0] damaged;
    int                    reports;
    int                    rams;
    int                    value;
    host_write(k, 0, RATE_MAX);
    host_write(k, terminal_address(12 + k, 1), 6);
    host_write(k, terminal_address(13 + k, 1), 7);
    send(k, 12 + k, 0, 100);
    send(k, 13 + k, 0, 100);
    if (at_rest) begin
      wait_applied(k, 12 + k, 0, 1, 2);
      wait_applied(k, 13 + k, 0, 1, 2);
    end else
      repeat (100) @(negedge clock);
    flip_queue_bit(k, q(12 + k, 0), 3);
    flip_queue_bit(k, q(12 + k, 0), 9);
    damaged = queue_word(k, q(12 + k, 0));
    reports = 0;

    // Let a decision that read the record before the flip give up for room first, or it
    // commits once the drain starts and writes the flipped bits over.
    for (int n = 0; n < 440; n++) begin
      if (n == 40)
        framer_mode[k] = DRAIN;
      @(negedge clock);
      if (uncorrected_pulse[k] && error_address[12*k +: 12] == {2'd0, 10'(q(12 + k, 0))})
        reports++;
    end
    check(reports >= 1, $sformatf("beam %0d double error reported with its address", beam_of(k)));
    if (queue_word(k, q(12 + k, 0)) != damaged)
      $display("  beam %0d queue word %0d rewritten after the damage, now %h, damaged %h", beam_of(k), q(12 + k, 0),
               queue_word(k, q(12 + k, 0)), damaged);
    check_order(k, "double error", "13.0");
    check(decision_count[k] == 1, $sformatf("beam %0d no dequeue from the failed group", beam_of(k)));
    host_read(k, 8, value);
    check(value == 32'h40, $sformatf("beam %0d failed groups %h", beam_of(k), value));
    reports = 0;
    rams    = 0;
    for (int n = 0; n < 72; n++)
      scrub_slot(k, reports, rams, 1'b0);
    check(queue_word(k, q(12 + k, 0)) == damaged, $sformatf("beam %0d scrub leaves an uncorrectable word alone", beam_of(k)));
  endtask

  // configuration and traffic ahead of a core reset
  task automatic keep_before(input int k);
    int value;
    host_write(k, 0, RATE_MAX);
    host_write(k, 1, 3000 + k);
    host_write(k, group_address(12, 0), 'hABCDEF + k);
    host_write(k, group_address(12, 1), 'h54321 + k);
    host_write(k, terminal_address(1 + k, 0), 3000);
    host_write(k, terminal_address(40 + k, 0), 'h4321 + k);
    host_write(k, terminal_address(40 + k, 1), 12);
    host_write(k, terminal_address(40 + k, 2), 1);
    host_write(k, terminal_address(40 + k, 3), 'h7AB + k);
    host_write(k, terminal_address(40 + k, 4), 'h1111 + k);
    host_write(k, terminal_address(40 + k, 5), 'h2222 + k);
    host_write(k, terminal_address(40 + k, 6), 'h3333 + k);
    for (int n = 0; n < 3; n++) begin
      send(k, 40 + k, 1, 500);
      send(k, 40 + k, 2, 600);
      send(k, 1 + k, 0, 100);
    end
    framer_mode[k] = DRAIN;
    wait_decisions(k, 3, 5000);
    framer_mode[k] = FULL;
    repeat (20) @(negedge clock);
    host_read(k, 3, value);
    check(value[15:0] != 0, $sformatf("beam %0d dequeues made before the core reset", beam_of(k)));
    host_read(k, queue_address(q(40 + k, 2), 0), value);
    check(value[15:0] != 0, $sformatf("beam %0d queue 40.2 holds packets before the core reset", beam_of(k)));
  endtask

  task automatic keep_after(input int k);
    int value;
    expect_read(k, group_address(12, 2), 0, "group 12 tokens after the core reset");
    expect_read(k, 0, RATE_MAX, "BEAM_INCREMENT");
    expect_read(k, 1, 3000 + k, "BEAM_BURST");
    expect_read(k, 2, 32'hFFFF0000, "GROUP_STATE");
    expect_read(k, 3, 0, "SEQUENCE");
    host_read(k, 4, value);
    check(value[15:0] == 0, $sformatf("beam %0d FIFO_WORDS reserved %0d after the core reset", beam_of(k), value[15:0]));
    expect_read(k, 6, 0, "LINKS");
    expect_read(k, group_address(12, 0), 'hABCDEF + k, "GROUP_INCREMENT");
    expect_read(k, group_address(12, 1), 'h54321 + k, "GROUP_BURST");
    expect_read(k, group_address(12, 3), 0, "GROUP_TURN");
    expect_read(k, group_address(12, 4), 0, "GROUP_CHILDREN");
    expect_read(k, terminal_address(1 + k, 0), 3000, "terminal 1 QUANTUM");
    expect_read(k, terminal_address(40 + k, 0), 'h4321 + k, "QUANTUM");
    expect_read(k, terminal_address(40 + k, 1), 12, "PARENT_GROUP");
    expect_read(k, terminal_address(40 + k, 2), 1, "IN_USE");
    expect_read(k, terminal_address(40 + k, 3), 'h7AB + k, "TERMINAL_ID");
    expect_read(k, terminal_address(40 + k, 4), 'h1111 + k, "CLASS_QUANTUM_1");
    expect_read(k, terminal_address(40 + k, 5), 'h2222 + k, "CLASS_QUANTUM_2");
    expect_read(k, terminal_address(40 + k, 6), 'h3333 + k, "CLASS_QUANTUM_3");
    expect_read(k, terminal_address(40 + k, 8), 0, "DEFICIT");
    expect_read(k, terminal_address(40 + k, 9), 0, "CELLS");
    expect_read(k, terminal_address(40 + k, 10), 0, "CLASS_STATE");
    for (int c = 1; c <= 2; c++) begin
      expect_read(k, queue_address(q(40 + k, c), 0), 0, "QUEUE_PACKETS");
      expect_read(k, queue_address(q(40 + k, c), 1), 0, "QUEUE_BYTES");
      expect_read(k, queue_address(q(40 + k, c), 4), 0, "QUEUE_DEFICIT");
    end
    check(corrected_seen[k] == 0 && uncorrected_seen[k] == 0,
          $sformatf("beam %0d clean reads after the core reset, %0d corrected, %0d uncorrected", beam_of(k),
                    corrected_seen[k], uncorrected_seen[k]));
  endtask

  task automatic committed_start(input int k);
    committed_configure(k);
    for (int n = 0; n < 4; n++) send(k, 20 + k, 1, 250);
    framer_mode[k] = DRAIN;
    wait_decisions(k, 1, 5000);
  endtask

  task automatic power_on_cleared(input int k);
    expect_read(k, 0, 0, "BEAM_INCREMENT after power-on");
    expect_read(k, 1, 4096, "BEAM_BURST after power-on");
    expect_read(k, group_address(2, 0), 0, "GROUP_INCREMENT after power-on");
    expect_read(k, group_address(2, 1), 0, "GROUP_BURST after power-on");
    expect_read(k, terminal_address(20 + k, 1), 0, "PARENT_GROUP after power-on");
  endtask

  task automatic node_after(input int k);
    check(uncorrected_seen[k] == 1 && uncorrected_address_seen[k] == {2'd1, 1'b0, 9'(9 + k)},
          $sformatf("beam %0d double error reported once at node word %0d (%0d, %h)", beam_of(k), 9 + k,
                    uncorrected_seen[k], uncorrected_address_seen[k]));
    check(corrected_seen[k] == 1 && corrected_address_seen[k] == {2'd1, 1'b0, 9'(11 + k)},
          $sformatf("beam %0d single error corrected at node word %0d (%0d, %h)", beam_of(k), 11 + k,
                    corrected_seen[k], corrected_address_seen[k]));
    expect_read(k, terminal_address(9 + k, 0), 0, "QUANTUM of the word with a double error");
    expect_read(k, terminal_address(11 + k, 0), 'h5678 + k, "QUANTUM of the corrected word");
    host_write(k, terminal_address(9 + k, 0), 'h4321);
    expect_read(k, terminal_address(9 + k, 0), 'h4321, "QUANTUM written again");
    check(uncorrected_seen[k] == 1 && corrected_seen[k] == 1,
          $sformatf("beam %0d both words clean after the core reset", beam_of(k)));
  endtask

  // accrue and cap, then debit: the sum is capped before the length is taken off
  task automatic full_bucket(input int k);
    logic signed [40:0] previous;
    logic signed [40:0] now;
    logic signed [40:0] first_tokens;
    logic signed [40:0] second_tokens;
    int                 debit_time;
    int                 waited;
    int                 value;
    host_write(k, 0, 1 << 24);
    host_write(k, 1, 100);
    repeat (100) @(negedge clock);
    check(beam_tokens(k) == (41'sd100 <<< 24),
          $sformatf("beam %0d bucket full at %0d bytes", beam_of(k), beam_tokens(k) >>> 24));
    host_read(k, 5, value);
    check(value == 100 << 15, $sformatf("beam %0d BEAM_TOKENS reads %h with a full bucket", beam_of(k), value));
    framer_mode[k] = DRAIN;
    first_tokens  = '0;
    second_tokens = '0;
    debit_time    = -1;
    fork
      send(k, 5 + k, 0, 64);
      begin
        waited   = 0;
        previous = beam_tokens(k);
        while (debit_time < 0 && waited < 2000) begin
          @(negedge clock);
          waited++;
          now = beam_tokens(k);
          if (now < previous) begin
            debit_time   = cycle;
            first_tokens = now;
          end
          previous = now;
        end
        @(negedge clock);
        second_tokens = beam_tokens(k);
      end
    join
    wait_decisions(k, 1, 100);
    $display("  beam %0d tokens after the decision %0d, then %0d (2^-24 bytes)", beam_of(k), first_tokens,
             second_tokens);
    check(first_tokens == (41'sd36 <<< 24), $sformatf("beam %0d min(100 + 1, 100) - 64 = 36 bytes after the decision", beam_of(k)));
    check(second_tokens == (41'sd37 <<< 24), $sformatf("beam %0d 37 bytes one cycle later", beam_of(k)));
    check(decision_count[k] == 1 && decision_time[k][0] >= debit_time - 8 && decision_time[k][0] <= debit_time + 8,
          $sformatf("beam %0d dequeue within 8 cycles of its debit (%0d, %0d)", beam_of(k), decision_time[k][0], debit_time));
  endtask

  // a lower burst caps in the first cycle it applies
  task automatic lower_burst(input int k);
    int over;
    bit capped;
    bit written;
    host_write(k, 0, 1 << 20);
    repeat (2000) @(negedge clock);
    check(beam_tokens(k) > (41'sd50 <<< 24), $sformatf("beam %0d tokens above the new burst", beam_of(k)));
    over    = 0;
    capped  = 1'b0;
    written = 1'b0;
    fork
      begin
        host_write(k, 1, 50);
        written = 1'b1;
      end
      while (!written) begin
        @(negedge clock);
        if (capped && beam_tokens(k) > (41'sd50 <<< 24))
          over++;
        capped = beam_burst(k) == 16'd50;
      end
    join
    check(capped && over == 0, $sformatf("beam %0d tokens above the burst in %0d cycles", beam_of(k), over));
  endtask

  task automatic load_setup(input int k);
    host_write(k, 0, RATE_200);
    host_write(k, 1, 64);
    for (int n = 0; n < prefill; n++)
      send(k, 3 + n % 2, 1, 64);
    taken[k] = 0;
  endtask

  // traffic for the upset campaign: queues stay non-empty while packets arrive and links return at
  // once, so the order of decisions does not depend on the cycle in which each is made
  task automatic upset_traffic(input int k);
    int value;
    int slot;
    host_write(k, 0, 1 << 24);
    host_write(k, group_address(1, 0), 300 << 16);
    host_write(k, group_address(1, 1), 600);
    host_write(k, terminal_address(20 + k, 1), 1);
    host_write(k, terminal_address(30 + k, 1), 2);
    host_write(k, terminal_address(40 + k, 1), 2);
    host_write(k, terminal_address(30 + k, 0), 4000);
    link_delay[k] = 0;
    for (int n = 0; n < 3; n++)
      send(k, 20 + k, 0, 64 + 11 * n);
    for (int n = 0; n < 135; n++)
      send(k, 20 + k + 10 * (n % 3), 1 + (n / 3) % 3, 64 + (n * 53) % 400);
    framer_mode[k] = DRAIN;
    for (int n = 0; n < 130; n++) begin
      repeat (90) @(negedge clock);
      slot = 20 + k + 10 * (n % 3);
      send(k, slot, 1 + (n / 3) % 3, 64 + (n * 71) % 500);
      if (n % 10 == 3) begin
        host_read(k, 3, value);
        host_read(k, queue_address(q(slot, 1), 0), value);
      end
      if (n % 5 == 1) begin
        scrub_request_of[k] = 1'b1;
        @(negedge clock);
        scrub_request_of[k] = 1'b0;
      end
    end
    host_write(k, 0, RATE_MAX);
    wait_drained(k, 100000);
  endtask

  // traffic stopped by a core reset: deep queues, decisions, link writes and returns in flight
  function automatic int traffic_class(input int n);
    return n % 4 == 0 ? 1 : n % 4;
  endfunction

  task automatic mid_traffic(input int k);
    int n;
    host_write(k, 0, RATE_MAX);
    link_delay[k] = 20;
    for (n = 0; n < 100; n++)
      send(k, 3 + n % 4, traffic_class(n), 64 + 32 * (n % 8));
    framer_mode[k] = DRAIN;
    while (!stop_seen) begin
      send(k, 3 + n % 4, traffic_class(n), 200);
      n++;
      repeat (30) @(negedge clock);
    end
  endtask

  task automatic after_reset(input int k);
    int value;
    expect_read(k, 0, RATE_MAX, "BEAM_INCREMENT kept by the core reset in traffic");
    expect_read(k, 3, 0, "SEQUENCE after the core reset in traffic");
    host_read(k, 4, value);
    check(value[15:0] == 0 && value[31:16] == consumed_words[k],
          $sformatf("beam %0d FIFO_WORDS %h after the core reset in traffic, expected %h", beam_of(k), value,
                    {consumed_words[k], 16'd0}));
    expect_read(k, 6, 0, "LINKS after the core reset in traffic");
    for (int n = 0; n < 4; n++)
      expect_read(k, queue_address(q(3 + n, traffic_class(n)), 0), 0, "QUEUE_PACKETS after the core reset in traffic");
    send(k, 5, 2, 300);
    send(k, 5, 2, 300);
    framer_mode[k] = DRAIN;
    wait_decisions(k, 2, 5000);
    repeat (100) @(negedge clock);
    check(decision_count[k] == 2 && decision_queue[k][0] == q(5, 2) + planted,
          $sformatf("beam %0d decides again after the core reset in traffic", beam_of(k)));
  endtask

  task automatic clear_after(input int k);
    check(corrected_seen[k] == 0 && uncorrected_seen[k] == 0,
          $sformatf("beam %0d blank clear finished, %0d corrected, %0d uncorrected", beam_of(k),
                    corrected_seen[k], uncorrected_seen[k]));
    expect_read(k, 0, 0, "BEAM_INCREMENT after the interrupted clear");
  endtask

  task automatic lane_case(input int id, input int k);
    case (id)
      REGISTERS:       registers(k);
      PRIORITY:        priority_turns(k);
      DRR:             drr_rounds(k, 1'b1, "drr");
      GROUPS:          group_turns(k);
      COMMITTED:       begin committed_configure(k); committed_share(k, "committed"); end
      SCRUB:           scrub_correct(k);
      AFTER_UPSETS:    after_upsets(k);
      FLUSH:           flush_case(k);
      WAITING:         waiting_turns(k);
      DOUBLE_ERROR:    double_error(k, 1'b0);
      DOUBLE_AT_REST:  double_error(k, 1'b1);
      KEEP_BEFORE:     keep_before(k);
      KEEP_AFTER:      keep_after(k);
      DRR_KEPT:        drr_rounds(k, 1'b0, "drr after core reset");
      COMMITTED_START: committed_start(k);
      COMMITTED_KEPT:  committed_share(k, "committed after core reset");
      POWER_ON:        power_on_cleared(k);
      NODE_WRITE:      begin
                         host_write(k, terminal_address(9 + k, 0), 'h1234 + k);
                         host_write(k, terminal_address(11 + k, 0), 'h5678 + k);
                         expect_read(k, terminal_address(9 + k, 0), 'h1234 + k, "QUANTUM before the damage");
                         expect_read(k, terminal_address(11 + k, 0), 'h5678 + k, "QUANTUM before the damage");
                       end
      NODE_AFTER:      node_after(k);
      FULL_BUCKET:     full_bucket(k);
      LOWER_BURST:     lower_burst(k);
      LOAD_SETUP:      load_setup(k);
      UPSET_TRAFFIC:   upset_traffic(k);
      MID_TRAFFIC:     mid_traffic(k);
      AFTER_RESET:     after_reset(k);
      CLEAR_AFTER:     clear_after(k);
      IDLE:            ;
      default:         check(1'b0, $sformatf("unknown case %0d", id));
    endcase
  endtask

  // one worker per lane runs the cases it is given
  int lane_command [LANES];
  int lane_started [LANES];
  int lane_finished [LANES];
  int started_seen [LANES];
  int finished_seen [LANES];

  always @(posedge clock)
    for (int k = 0; k < LANES; k++) begin
      started_seen[k]  <= lane_started[k];
      finished_seen[k] <= lane_finished[k];
    end

  for (genvar b = 0; b < LANES; b++) begin : worker
    initial begin
      lane_started[b]  = 0;
      lane_finished[b] = 0;
      forever begin
        while (started_seen[b] == lane_finished[b])
          @(negedge clock);
        lane_case(lane_command[b], b);
        lane_finished[b]++;
      end
    end
  end

  task automatic run_lanes(input int first, input int second, input int third, input int fourth);
    lane_command[0] = first;
    lane_command[1] = second;
    lane_command[2] = third;
    lane_command[3] = fourth;
    for (int k = 0; k < LANES; k++)
      lane_started[k]++;
    for (int k = 0; k < LANES; k++)
      while (finished_seen[k] != lane_started[k])
        @(negedge clock);
  endtask

  // the same case in every lane at once
  task automatic each_lane(input int id);
    run_lanes(id, id, id, id);
  endtask

  // group cases
  task automatic reset_and_clear();
    int released;
    int value;
    int waited;
    start_reset(1'b0);

    // offer an enqueue to every lane while the group is in reset
    fork
      send(0, 6, 1, 70);
      send(1, 7, 1, 71);
      send(2, 8, 1, 72);
      send(3, 9, 1, 73);
      begin
        repeat (20) @(negedge clock);
        check(accepted[0] + accepted[1] + accepted[2] + accepted[3] == 0, "no enqueue taken in reset");
        // read a beam register in the first cycle after reset
        reset    = 1'b0;
        clearing = 1'b1;
        released = cycle;
        host_request.valid   = 1'b1;
        host_request.write   = 1'b0;
        host_request.address = engine_address(0, 1);
        @(negedge clock);
        host_request = '0;
        waited = 1;
        while (!host_response.valid && waited < 60) begin
          @(negedge clock);
          waited++;
        end
        value = host_response.read_data;
        check(waited <= REGISTER_LATENCY && value == 4096,
              $sformatf("BEAM_BURST read in the first cycle after reset: %0d after %0d cycles", value, waited));
        wait_clear(released);
      end
    join
    $display("  RAM clear took %0d cycles", clear_cycles);
    check(clear_cycles > 1024, "RAM clear takes its 1,024 cycles");
    check(reset_violations == 0, $sformatf("%0d cycles with a port active in reset or clear", reset_violations));
    fork
      begin host_write(0, 0, RATE_MAX); framer_mode[0] = DRAIN; end
      begin host_write(1, 0, RATE_MAX); framer_mode[1] = DRAIN; end
      begin host_write(2, 0, RATE_MAX); framer_mode[2] = DRAIN; end
      begin host_write(3, 0, RATE_MAX); framer_mode[3] = DRAIN; end
    join
    for (int k = 0; k < LANES; k++) begin
      wait_decisions(k, 1, 2000);
      check(decision_count[k] == 1 && decision_queue[k][0] == q(6 + k, 1) + planted,
            $sformatf("beam %0d packet offered in reset decided once", beam_of(k)));
    end
  endtask

  task automatic load_spread();
    int  saturated_decisions;
    real saturated_enqueues;
    real saturated_rate;
    real decision_cost;
    real enqueue_cost;
    int first_accepted [LANES];
    int first_decisions [LANES];
    int start;
    int finish;
    int gained;
    restart();
    prefill = 60;
    each_lane(LOAD_SETUP);
    for (int k = 0; k < LANES; k++)
      framer_mode[k] = DRAIN;
    fork
      arrivals(-1, (WINDOW + 70) * 8);
      load_probe();
      sender(0);
      sender(1);
      sender(2);
      sender(3);
    join
    for (int k = 0; k < LANES; k++) begin
      wait_decisions(k, WINDOW + 51, 100000);
      check_rate(k, 50, 50 + WINDOW, "spread load");
      $display("  beam %0d: at most %0d offered enqueues waited", beam_of(k), most_waiting[k]);
      check(most_waiting[k] <= ENQUEUE_BACKLOG,
            $sformatf("beam %0d enqueues keep up with the whole ingress rate", beam_of(k)));
    end

    // offer enqueues back to back on every lane to see what the sequencer has to spare
    for (int k = 0; k < LANES; k++) begin
      first_accepted[k]  = accepted[k];
      first_decisions[k] = decision_count[k];
    end
    start  = cycle;
    finish = start + 2304;
    fork
      stream_until(0, finish);
      stream_until(1, finish);
      stream_until(2, finish);
      stream_until(3, finish);
    join
    gained = 0;
    for (int k = 0; k < LANES; k++)
      gained += accepted[k] - first_accepted[k];
    $display("  saturated: the group took %0.1f enqueues per 230.4 cycles, 8 are needed at the whole ingress rate",
             real'(gained) * 230.4 / real'(cycle - start));
    saturated_decisions = 0;
    for (int k = 0; k < LANES; k++) begin
      saturated_decisions += decision_count[k] - first_decisions[k];
      $display("  saturated: beam %0d made %0.2f decisions per 230.4 cycles", beam_of(k),
               real'(decision_count[k] - first_decisions[k]) * 230.4 / real'(cycle - start));
    end
    saturated_enqueues = real'(gained) * 230.4 / real'(cycle - start);
    saturated_rate     = real'(saturated_decisions) * 230.4 / real'(cycle - start);
    drain_all("spread load");

    // estimate the sequencer's load at 200 Mb/s and the whole ingress rate from the two saturated phases
    decision_cost = real'(drain_cycles) / real'(drain_decisions);
    enqueue_cost  = (230.4 - saturated_rate * decision_cost) / saturated_enqueues;
    $display("  estimate: %0.1f cycles a decision with its link return, %0.1f an enqueue with its link write",
             decision_cost, enqueue_cost);
    $display("  estimate: 4 decisions and 8 enqueues take %0.1f of 230.4 cycles (%0.0f%%), refreshes, scrub and host not counted",
             4.0 * decision_cost + 8.0 * enqueue_cost, (4.0 * decision_cost + 8.0 * enqueue_cost) / 2.304);
  endtask

  task automatic load_target(input int target);
    restart();
    prefill = WINDOW + 70;
    each_lane(LOAD_SETUP);
    for (int k = 0; k < LANES; k++)
      framer_mode[k] = DRAIN;
    fork
      arrivals(target, (WINDOW + 70) * 8);
      sender(target);
    join
    for (int k = 0; k < LANES; k++) begin
      wait_decisions(k, WINDOW + 51, 100000);
      check_rate(k, 50, 50 + WINDOW, $sformatf("ingress to beam %0d", beam_of(target)));
    end
    $display("  beam %0d: at most %0d offered enqueues waited", beam_of(target), most_waiting[target]);
    check(most_waiting[target] <= ENQUEUE_BACKLOG,
          $sformatf("beam %0d enqueues keep up with the whole ingress rate", beam_of(target)));
    drain_all($sformatf("ingress to beam %0d", beam_of(target)));
  endtask

  // the whole ingress to one beam while the other three are idle
  task automatic load_alone(input int target);
    restart();
    prefill = 60;
    run_lanes(target == 0 ? LOAD_SETUP : IDLE, target == 1 ? LOAD_SETUP : IDLE,
              target == 2 ? LOAD_SETUP : IDLE, target == 3 ? LOAD_SETUP : IDLE);
    framer_mode[target] = DRAIN;
    fork
      arrivals(target, (WINDOW + 70) * 8);
      sender(target);
    join
    wait_decisions(target, WINDOW + 51, 100000);
    check_rate(target, 50, 50 + WINDOW, "alone with the whole ingress");
    $display("  beam %0d alone: at most %0d offered enqueues waited", beam_of(target), most_waiting[target]);
    check(most_waiting[target] <= ENQUEUE_BACKLOG,
          $sformatf("beam %0d alone keeps up with the whole ingress rate", beam_of(target)));
    drain_all($sformatf("beam %0d alone", beam_of(target)));
  endtask

  // one beam's framer stops consuming while the others go on at their rates
  task automatic room_stall(input int stalled);
    int freeze_time;
    int freeze_count;
    int resume_count;
    int value;
    int outstanding;
    restart();
    prefill = 60;
    each_lane(LOAD_SETUP);
    for (int k = 0; k < LANES; k++)
      framer_mode[k] = DRAIN;
    fork
      arrivals(-1, 2500);
      sender(0);
      sender(1);
      sender(2);
      sender(3);
      begin
        while (decisions_seen[0] < 50 || decisions_seen[1] < 50 || decisions_seen[2] < 50 || decisions_seen[3] < 50)
          @(negedge clock);
        framer_mode[stalled] = FROZEN;
        freeze_time  = cycle;
        freeze_count = decision_count[stalled];
        repeat (46080) @(negedge clock);
        outstanding = int'(16'(issued_words[stalled] - int'(consumed_words[stalled])));
        $display("  beam %0d: %0d decisions and %0d FIFO words outstanding after %0d cycles without room",
                 beam_of(stalled), decision_count[stalled] - freeze_count, outstanding, 46080);
        check(outstanding == ROOM_WORDS,
              $sformatf("beam %0d filled its FIFO room exactly, %0d words", beam_of(stalled), outstanding));
        host_read(stalled, 4, value);
        check(value[15:0] == 16'(issued_words[stalled]) && value[31:16] == consumed_words[stalled],
              $sformatf("beam %0d FIFO_WORDS %h during the stall, expected %h", beam_of(stalled), value,
                        {consumed_words[stalled], 16'(issued_words[stalled])}));
        framer_mode[stalled] = DRAIN;
        resume_count = decision_count[stalled];
        repeat (6912) @(negedge clock);
        check(decision_count[stalled] - resume_count >= 20,
              $sformatf("beam %0d resumed with %0d decisions", beam_of(stalled), decision_count[stalled] - resume_count));
      end
    join
    for (int k = 0; k < LANES; k++) begin
      if (k != stalled)
        check_rate_between(k, freeze_time, freeze_time + 46080, $sformatf("beam %0d stalled", beam_of(stalled)));
      $display("  beam %0d: at most %0d offered enqueues waited", beam_of(k), most_waiting[k]);
      check(most_waiting[k] <= ENQUEUE_BACKLOG, $sformatf("beam %0d enqueues keep up during the stall", beam_of(k)));
    end
    drain_all("room stall");
  endtask

  // the same traffic without and with upsets in one copy, outputs compared cycle by cycle
  int run_hash [LANES+1];

  task automatic upset_run(input int copy);
    // start every run at the same phase of the lanes' host turns and of any free-running count
    while (cycle % 65536 != 0)
      @(negedge clock);
    restart();
    for (int k = 0; k < LANES; k++)
      content_hash[k] = 0;
    host_hash    = 0;
    trace_count  = 0;
    record_start = cycle;
    recording    = 1'b1;
    fork
      each_lane(UPSET_TRAFFIC);
      if (copy >= 0) begin
        repeat (3000) @(negedge clock);
        for (int index = 0; index < upset_bits; index++) begin
          @(negedge clock);
          upset_index = 16'(index);
          upset_copy  = 3'(1 << copy) | (plant_upset ? 3'(1 << (copy + 1) % 3) : 3'b000);
          @(negedge clock);
          upset_copy  = 3'b000;
        end
      end
    join
    repeat (20) @(negedge clock);
    recording = 1'b0;
    for (int k = 0; k < LANES; k++)
      run_hash[k] = content_hash[k];
    run_hash[LANES] = host_hash;
    check(trace_count <= TRACE_DEPTH, $sformatf("trace of %0d changes fits", trace_count));
  endtask

  // count the changes that differ from the reference, cycle by cycle
  function automatic int trace_differences(input int copy);
    int differ;
    int first_difference;
    differ = trace_count == reference_count ? 0 : 1;
    first_difference = -1;
    for (int n = 0; n < trace_count && n < reference_count && n < TRACE_DEPTH; n++)
      if (trace_cycle[n] != reference_cycle[n] || trace_vector[n] !== reference_vector[n]) begin
        differ++;
        if (first_difference < 0)
          first_difference = n;
      end
    if (first_difference >= 0) begin
      $display("  run %0d: first difference at change %0d, cycle %0d against %0d", copy, first_difference,
               trace_cycle[first_difference], reference_cycle[first_difference]);
      $display("    this run  %h", trace_vector[first_difference]);
      $display("    reference %h", reference_vector[first_difference]);
    end
    return differ;
  endfunction

  task automatic upset_campaign();
    int differ;
    int reference_hash [LANES+1];
    bit repeatable;
    bit same_content;

    // two fault-free runs, the second one the reference
    upset_run(-1);
    reference_count = trace_count;
    for (int n = 0; n < trace_count && n < TRACE_DEPTH; n++) begin
      reference_cycle[n]  = trace_cycle[n];
      reference_vector[n] = trace_vector[n];
    end
    for (int k = 0; k <= LANES; k++)
      reference_hash[k] = run_hash[k];
    upset_run(-1);
    differ = trace_differences(-1);
    same_content = 1'b1;
    for (int k = 0; k < LANES; k++)
      same_content = same_content && run_hash[k] == reference_hash[k];
    repeatable = differ == 0;
    $display("  fault-free runs: %0d of %0d output changes differ, transfers %s", differ, trace_count,
             same_content ? "the same" : "different");
    check(repeatable, "fault-free runs repeat cycle for cycle after a power-on reset");
    check(same_content, "fault-free runs make the same transfers");
    reference_count = trace_count;
    for (int n = 0; n < trace_count && n < TRACE_DEPTH; n++) begin
      reference_cycle[n]  = trace_cycle[n];
      reference_vector[n] = trace_vector[n];
    end
    for (int k = 0; k <= LANES; k++)
      reference_hash[k] = run_hash[k];
    $display("  fault-free reference: %0d output changes, %0d decisions on beam %0d", reference_count,
             decision_count[0], beam_of(0));

    // with runs that do not repeat, only the transfers can be compared
    for (int copy = 0; copy < 3; copy++) begin
      upset_run(copy);
      differ = trace_differences(copy);
      same_content = 1'b1;
      for (int k = 0; k < LANES; k++)
        same_content = same_content && run_hash[k] == reference_hash[k];
      $display("  copy %0d: %0d upsets, %0d output changes, %0d differ cycle for cycle, transfers %s",
               copy, upset_bits, trace_count, differ, same_content ? "the same" : "different");
      if (repeatable)
        check(differ == 0, $sformatf("outputs unchanged cycle for cycle by %0d upsets in copy %0d", upset_bits, copy));
      check(same_content, $sformatf("transfers unchanged by %0d upsets in copy %0d", upset_bits, copy));
    end
  endtask

  task automatic core_reset_in_traffic();
    restart();
    stop_traffic = 1'b0;
    fork
      each_lane(MID_TRAFFIC);
      begin
        while (decisions_seen[0] < 30 || decisions_seen[1] < 30 || decisions_seen[2] < 30 || decisions_seen[3] < 30)
          @(negedge clock);
        stop_traffic = 1'b1;
      end
    join
    $display("  core reset with %0d, %0d, %0d, %0d packets queued", lane_backlog(0), lane_backlog(1),
             lane_backlog(2), lane_backlog(3));
    reset_violations = 0;
    restart(1'b1);
    check(reset_violations == 0, $sformatf("%0d cycles with a port active in the core reset", reset_violations));
    each_lane(AFTER_RESET);
  endtask

  // tests
  int value;

  // Icarus runs the short set unless +full is given, because the long cases are too slow for it
  bit short_run = 1'b0;

  initial begin
`ifdef __ICARUS__
    short_run = !$test$plusargs("full");
`endif
    if ($test$plusargs("short"))
      short_run = 1'b1;
    if ($test$plusargs("plant_order"))
      planted = 1;
    if ($test$plusargs("plant_upset"))
      plant_upset = 1'b1;
    if ($test$plusargs("plant_rate"))
      rate_planted = 1.02;
    void'($value$plusargs("upset_bits=%d", upset_bits));
    $display("engine_tb: group of beams %0d to %0d", FIRST_BEAM, FIRST_BEAM + LANES - 1);
    if (short_run)
      $display("engine_tb: short run, without the committed-rate, load, stall and upset-campaign cases");

    $display("engine_tb: reset and RAM clear");
    reset_and_clear();

    $display("engine_tb: host registers");
    restart();
    each_lane(REGISTERS);

    $display("engine_tb: strict priority and class turns");
    restart();
    each_lane(PRIORITY);

    $display("engine_tb: terminal DRR rounds");
    restart();
    each_lane(DRR);

    $display("engine_tb: committed and excess groups");
    restart();
    each_lane(GROUPS);

    if (!short_run) begin
      $display("engine_tb: committed rate refresh");
      restart();
      each_lane(COMMITTED);
    end

    $display("engine_tb: different cases in the four beams at once");
    restart();
    run_lanes(PRIORITY, DRR, GROUPS, WAITING);
    restart();
    run_lanes(WAITING, FLUSH, PRIORITY, DRR);

    if (!short_run) begin
      $display("engine_tb: whole ingress rate spread over the group");
      load_spread();
      for (int k = 0; k < LANES; k++) begin
        $display("engine_tb: whole ingress rate to beam %0d, the others idle", beam_of(k));
        load_alone(k);
      end
      for (int k = 0; k < LANES; k++) begin
        $display("engine_tb: whole ingress rate to beam %0d, the others at 200 Mb/s", beam_of(k));
        load_target(k);
      end

      $display("engine_tb: FIFO room stall of one beam");
      room_stall(2);
    end

    $display("engine_tb: RAM upsets and scrub");
    restart();
    each_lane(SCRUB);

    // one copy's state upset while the queues wait
    $display("engine_tb: copy state upset");
    for (int n = 0; n < 12; n++) begin
      @(negedge clock);
      upset_index = 16'(40 + n * 83);
      upset_copy  = 3'b001 << (n % 3);
      @(negedge clock);
      upset_copy  = 3'b000;
      repeat (3) @(negedge clock);
    end
    each_lane(AFTER_UPSETS);

    if (!short_run) begin
      $display("engine_tb: upsets in each copy under traffic");
      upset_campaign();
    end

    $display("engine_tb: failed link return");
    restart();
    each_lane(FLUSH);

    $display("engine_tb: turns kept by waiting queues");
    restart();
    each_lane(WAITING);

    $display("engine_tb: double error in a queue record 100 cycles after its enqueue");
    restart();
    each_lane(DOUBLE_ERROR);

    $display("engine_tb: double error in a queue record read back by the host");
    restart();
    each_lane(DOUBLE_AT_REST);

    $display("engine_tb: core reset keeps the configuration");
    restart();
    each_lane(KEEP_BEFORE);
    for (int k = 0; k < LANES; k++) begin
      corrected_seen[k]   = 0;
      uncorrected_seen[k] = 0;
    end
    restart(1'b1);
    each_lane(KEEP_AFTER);

    $display("engine_tb: terminal DRR rounds after a core reset");
    each_lane(DRR_KEPT);

    if (!short_run) begin
      $display("engine_tb: committed rate after a core reset");
      restart();
      each_lane(COMMITTED_START);
      restart(1'b1);
      each_lane(COMMITTED_KEPT);
    end

    $display("engine_tb: core reset in mid-traffic");
    core_reset_in_traffic();

    $display("engine_tb: power-on reset clears the configuration");
    restart();
    each_lane(POWER_ON);

    // a core reset in the blank clear after power-on keeps clearing blank
    $display("engine_tb: core reset during the power-on clear");
    for (int k = 0; k < LANES; k++) begin
      flip_node_bit(k, 200, 5);
      flip_node_bit(k, 200, 6);
      corrected_seen[k]   = 0;
      uncorrected_seen[k] = 0;
    end
    start_reset(1'b0);
    reset = 1'b0;
    repeat (100) @(negedge clock);
    restart(1'b1);
    each_lane(CLEAR_AFTER);

    $display("engine_tb: node RAM errors at a core reset");
    each_lane(NODE_WRITE);
    for (int k = 0; k < LANES; k++) begin
      flip_node_bit(k, 9 + k, 20);
      flip_node_bit(k, 9 + k, 50);
      flip_node_bit(k, 11 + k, 60);
      corrected_seen[k]   = 0;
      uncorrected_seen[k] = 0;
    end
    restart(1'b1);
    each_lane(NODE_AFTER);

    $display("engine_tb: beam tokens at a decision with a full bucket");
    restart();
    each_lane(FULL_BUCKET);

    $display("engine_tb: burst lowered below the tokens");
    restart();
    each_lane(LOWER_BURST);

    $display("engine_tb: host reads answered within %0d cycles (registers) and %0d (RAM fields)",
             slowest_register, slowest_field);
    check(slowest_register <= REGISTER_LATENCY,
          $sformatf("beam registers answered within %0d cycles", REGISTER_LATENCY));
    check(slowest_field <= FIELD_LATENCY, $sformatf("RAM fields answered within %0d cycles", FIELD_LATENCY));
    check(host_spurious == 0 && host_responses == host_reads_issued,
          $sformatf("%0d host reads, %0d responses, %0d without a read", host_reads_issued, host_responses,
                    host_spurious));
`ifdef ENGINE_BASELINE
    $display("engine_tb: outputs differ from the baseline in %0d of %0d cycles", baseline_mismatches,
             baseline_cycles);
    check(baseline_mismatches == 0, "outputs equal to the baseline RTL in every cycle");
`endif
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "engine_tb failed");
    $finish;
  end

  // watchdog
  initial begin
    #100ms;
    $display("engine_tb: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "engine_tb timed out");
  end
endmodule
