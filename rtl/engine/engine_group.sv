// Scheduler engine group of four beams

module engine_group
  import hqos_pkg::*;
  import engine_pkg::*;
  import engine_group_pkg::*;
#(parameter int FIRST_BEAM = 0)
(
  input  logic                      clock, reset, power_on_reset,
  input  logic [3:0]                enqueue_valid,
  input  enqueue_t [3:0]            enqueue,
  output logic [3:0]                enqueue_ready,
  output logic [3:0]                dequeue_valid,
  output dequeue_t [3:0]            dequeue,
  input  logic [3:0]                dequeue_ready,
  input  logic [3:0]                link_return_valid,
  input  link_return_t [3:0]        link_return,
  output logic [3:0]                link_write_valid,
  output link_write_t [3:0]         link_write,
  input  logic [3:0]                link_write_ready,
  input  logic [3:0]                link_write_ack,
  input  logic [63:0]               words_consumed_gray,
  input  logic [63:0]               completed_gray,
  input  host_request_t             host_request,
  output host_response_t            host_response,
  input  logic [3:0]                scrub_request,
  output logic [3:0]                scrub_done,
  output logic [3:0]                corrected_pulse,
  output logic [3:0]                uncorrected_pulse,
  output logic [47:0]               error_address,
  output logic [3:0]                refresh_event,
  output logic [15:0]               refresh_group
`ifdef HQOS_UPSET
  , input logic [2:0] upset_copy, input logic [15:0] upset_index
`endif
);
  logic [QUEUE_DATA_WIDTH-1:0]     queue_read_data;
  logic [QUEUE_FULL_WIDTH-1:0]     queue_read_word_address;
  logic                            queue_single_error, queue_double_error;
  logic [TERMINAL_DATA_WIDTH-1:0]  terminal_read_data;
  logic [TERMINAL_WIDTH_ADDR-1:0]  terminal_read_word_address;
  logic                            terminal_single_error, terminal_double_error;
  logic [GROUP_DATA_WIDTH-1:0]     group_read_data;
  logic [GROUP_ADDRESS_WIDTH-1:0]  group_read_word_address;
  logic                            group_single_error, group_double_error;
  logic [BITMAP_DATA_WIDTH-1:0]    bitmap_read_data;
  logic [MAP_ADDRESS_WIDTH-1:0]    bitmap_read_word_address;
  logic                            bitmap_single_error, bitmap_double_error;
  link_return_t                    link_read_data;
  logic [LINK_ADDRESS_WIDTH-1:0]   link_read_word_address;
  logic                            link_single_error, link_double_error;
  logic [31:0]                     host_field_data;

  logic [GROUP_STATE_WIDTH-1:0]      state_a, state_b, state_c;
  logic [31:0]                       framer_pick_a, framer_pick_b, framer_pick_c;
  logic [CONTEXT_WIDTH-1:0]          context_a, context_b, context_c;
  logic [3:0]                        enqueue_ready_a, enqueue_ready_b, enqueue_ready_c;
  dequeue_t [3:0]                    dequeue_a, dequeue_b, dequeue_c;
  link_write_t [3:0]                 link_write_a, link_write_b, link_write_c;
  host_response_t                    host_response_a, host_response_b, host_response_c;
  logic [3:0]                        corrected_pulse_a, corrected_pulse_b, corrected_pulse_c;
  logic [3:0]                        uncorrected_pulse_a, uncorrected_pulse_b, uncorrected_pulse_c;
  logic [11:0]                       error_address_a, error_address_b, error_address_c;
  logic [11:0]                       error_word;
  logic [3:0]                        refresh_event_a, refresh_event_b, refresh_event_c;
  logic [15:0]                       refresh_group_a, refresh_group_b, refresh_group_c;
  logic [3:0]                        scrub_done_a, scrub_done_b, scrub_done_c;
  logic [16:0]                       host_field_address_a, host_field_address_b, host_field_address_c;
  logic                              queue_write_enable_a, queue_write_enable_b, queue_write_enable_c;
  logic [QUEUE_FULL_WIDTH-1:0]       queue_write_address_a, queue_write_address_b, queue_write_address_c;
  logic [QUEUE_DATA_WIDTH-1:0]       queue_write_data_a, queue_write_data_b, queue_write_data_c;
  logic [QUEUE_FULL_WIDTH-1:0]       queue_read_address_a, queue_read_address_b, queue_read_address_c;
  logic                              terminal_write_enable_a, terminal_write_enable_b, terminal_write_enable_c;
  logic [TERMINAL_WIDTH_ADDR-1:0]    terminal_write_address_a, terminal_write_address_b, terminal_write_address_c;
  logic [TERMINAL_DATA_WIDTH-1:0]    terminal_write_data_a, terminal_write_data_b, terminal_write_data_c;
  logic [TERMINAL_WIDTH_ADDR-1:0]    terminal_read_address_a, terminal_read_address_b, terminal_read_address_c;
  logic                              group_write_enable_a, group_write_enable_b, group_write_enable_c;
  logic [GROUP_ADDRESS_WIDTH-1:0]    group_write_address_a, group_write_address_b, group_write_address_c;
  logic [GROUP_DATA_WIDTH-1:0]       group_write_data_a, group_write_data_b, group_write_data_c;
  logic [GROUP_ADDRESS_WIDTH-1:0]    group_read_address_a, group_read_address_b, group_read_address_c;
  logic                              bitmap_write_enable_a, bitmap_write_enable_b, bitmap_write_enable_c;
  logic [MAP_ADDRESS_WIDTH-1:0]      bitmap_write_address_a, bitmap_write_address_b, bitmap_write_address_c;
  logic [BITMAP_DATA_WIDTH-1:0]      bitmap_write_data_a, bitmap_write_data_b, bitmap_write_data_c;
  logic [MAP_ADDRESS_WIDTH-1:0]      bitmap_read_address_a, bitmap_read_address_b, bitmap_read_address_c;

  // three copies of the sequencer
  engine_group_copy #(.FIRST_BEAM(FIRST_BEAM)) copy_a (
    .clock, .reset, .power_on_reset, .enqueue_valid, .enqueue, .dequeue_ready, .link_return_valid,
    .link_write_ready, .link_write_ack, .words_consumed_gray, .completed_gray, .host_request,
    .scrub_request, .queue_read_data, .queue_read_word_address, .queue_single_error,
    .queue_double_error, .terminal_read_data, .terminal_read_word_address, .terminal_single_error,
    .terminal_double_error, .group_read_data, .group_read_word_address, .group_single_error,
    .group_double_error, .bitmap_read_data, .bitmap_read_word_address, .bitmap_single_error,
    .bitmap_double_error, .link_read_data, .link_read_word_address, .link_single_error,
    .link_double_error, .host_field_data, .state_a, .state_b, .state_c, .framer_pick_a,
    .framer_pick_b, .framer_pick_c, .context_a, .context_b, .context_c,
    .state(state_a), .framer_pick(framer_pick_a), .context_read(context_a),
    .enqueue_ready(enqueue_ready_a), .dequeue(dequeue_a), .link_write(link_write_a),
    .host_response(host_response_a), .corrected_pulse(corrected_pulse_a),
    .uncorrected_pulse(uncorrected_pulse_a), .error_address(error_address_a),
    .refresh_event(refresh_event_a), .refresh_group(refresh_group_a), .scrub_done(scrub_done_a),
    .host_field_address(host_field_address_a), .queue_write_enable(queue_write_enable_a),
    .queue_write_address(queue_write_address_a),
    .queue_write_data(queue_write_data_a), .queue_read_address(queue_read_address_a),
    .terminal_write_enable(terminal_write_enable_a),
    .terminal_write_address(terminal_write_address_a), .terminal_write_data(terminal_write_data_a),
    .terminal_read_address(terminal_read_address_a), .group_write_enable(group_write_enable_a),
    .group_write_address(group_write_address_a), .group_write_data(group_write_data_a),
    .group_read_address(group_read_address_a), .bitmap_write_enable(bitmap_write_enable_a),
    .bitmap_write_address(bitmap_write_address_a), .bitmap_write_data(bitmap_write_data_a),
    .bitmap_read_address(bitmap_read_address_a)
`ifdef HQOS_UPSET
    , .upset_strobe(upset_copy[0]), .upset_index
`endif
  );

  engine_group_copy #(.FIRST_BEAM(FIRST_BEAM)) copy_b (
    .clock, .reset, .power_on_reset, .enqueue_valid, .enqueue, .dequeue_ready, .link_return_valid,
    .link_write_ready, .link_write_ack, .words_consumed_gray, .completed_gray, .host_request,
    .scrub_request, .queue_read_data, .queue_read_word_address, .queue_single_error,
    .queue_double_error, .terminal_read_data, .terminal_read_word_address, .terminal_single_error,
    .terminal_double_error, .group_read_data, .group_read_word_address, .group_single_error,
    .group_double_error, .bitmap_read_data, .bitmap_read_word_address, .bitmap_single_error,
    .bitmap_double_error, .link_read_data, .link_read_word_address, .link_single_error,
    .link_double_error, .host_field_data, .state_a, .state_b, .state_c, .framer_pick_a,
    .framer_pick_b, .framer_pick_c, .context_a, .context_b, .context_c,
    .state(state_b), .framer_pick(framer_pick_b), .context_read(context_b),
    .enqueue_ready(enqueue_ready_b), .dequeue(dequeue_b), .link_write(link_write_b),
    .host_response(host_response_b), .corrected_pulse(corrected_pulse_b),
    .uncorrected_pulse(uncorrected_pulse_b), .error_address(error_address_b),
    .refresh_event(refresh_event_b), .refresh_group(refresh_group_b), .scrub_done(scrub_done_b),
    .host_field_address(host_field_address_b), .queue_write_enable(queue_write_enable_b),
    .queue_write_address(queue_write_address_b),
    .queue_write_data(queue_write_data_b), .queue_read_address(queue_read_address_b),
    .terminal_write_enable(terminal_write_enable_b),
    .terminal_write_address(terminal_write_address_b), .terminal_write_data(terminal_write_data_b),
    .terminal_read_address(terminal_read_address_b), .group_write_enable(group_write_enable_b),
    .group_write_address(group_write_address_b), .group_write_data(group_write_data_b),
    .group_read_address(group_read_address_b), .bitmap_write_enable(bitmap_write_enable_b),
    .bitmap_write_address(bitmap_write_address_b), .bitmap_write_data(bitmap_write_data_b),
    .bitmap_read_address(bitmap_read_address_b)
`ifdef HQOS_UPSET
    , .upset_strobe(upset_copy[1]), .upset_index
`endif
  );

  engine_group_copy #(.FIRST_BEAM(FIRST_BEAM)) copy_c (
    .clock, .reset, .power_on_reset, .enqueue_valid, .enqueue, .dequeue_ready, .link_return_valid,
    .link_write_ready, .link_write_ack, .words_consumed_gray, .completed_gray, .host_request,
    .scrub_request, .queue_read_data, .queue_read_word_address, .queue_single_error,
    .queue_double_error, .terminal_read_data, .terminal_read_word_address, .terminal_single_error,
    .terminal_double_error, .group_read_data, .group_read_word_address, .group_single_error,
    .group_double_error, .bitmap_read_data, .bitmap_read_word_address, .bitmap_single_error,
    .bitmap_double_error, .link_read_data, .link_read_word_address, .link_single_error,
    .link_double_error, .host_field_data, .state_a, .state_b, .state_c, .framer_pick_a,
    .framer_pick_b, .framer_pick_c, .context_a, .context_b, .context_c,
    .state(state_c), .framer_pick(framer_pick_c), .context_read(context_c),
    .enqueue_ready(enqueue_ready_c), .dequeue(dequeue_c), .link_write(link_write_c),
    .host_response(host_response_c), .corrected_pulse(corrected_pulse_c),
    .uncorrected_pulse(uncorrected_pulse_c), .error_address(error_address_c),
    .refresh_event(refresh_event_c), .refresh_group(refresh_group_c), .scrub_done(scrub_done_c),
    .host_field_address(host_field_address_c), .queue_write_enable(queue_write_enable_c),
    .queue_write_address(queue_write_address_c),
    .queue_write_data(queue_write_data_c), .queue_read_address(queue_read_address_c),
    .terminal_write_enable(terminal_write_enable_c),
    .terminal_write_address(terminal_write_address_c), .terminal_write_data(terminal_write_data_c),
    .terminal_read_address(terminal_read_address_c), .group_write_enable(group_write_enable_c),
    .group_write_address(group_write_address_c), .group_write_data(group_write_data_c),
    .group_read_address(group_read_address_c), .bitmap_write_enable(bitmap_write_enable_c),
    .bitmap_write_address(bitmap_write_address_c), .bitmap_write_data(bitmap_write_data_c),
    .bitmap_read_address(bitmap_read_address_c)
`ifdef HQOS_UPSET
    , .upset_strobe(upset_copy[2]), .upset_index
`endif
  );

  // port fields of the feedback state
  group_state_t copy_state_a, copy_state_b, copy_state_c;

  assign copy_state_a = group_state_t'(state_a);
  assign copy_state_b = group_state_t'(state_b);
  assign copy_state_c = group_state_t'(state_c);

  logic [27:0] link_push, link_pop;
  logic [1:0]  link_select;
  logic [3:0]  dequeue_voted, link_write_voted, enqueue_ready_voted;
  logic        in_reset;

  // Hold every port idle from the first cycle of a reset, before the state has cleared.
  assign in_reset         = reset || power_on_reset;
  assign dequeue_valid    = dequeue_voted & ~{4{in_reset}};
  assign link_write_valid = link_write_voted & ~{4{in_reset}};
  assign enqueue_ready    = enqueue_ready_voted & ~{4{in_reset}};

  tmr_vote #(.WIDTH(8 + 56 + 2)) port_state_vote (
    .a    ({copy_state_a.dequeue_valid, copy_state_a.link_write_valid, copy_state_a.link_push,
            copy_state_a.link_pop, copy_state_a.link_select}),
    .b    ({copy_state_b.dequeue_valid, copy_state_b.link_write_valid, copy_state_b.link_push,
            copy_state_b.link_pop, copy_state_b.link_select}),
    .c    ({copy_state_c.dequeue_valid, copy_state_c.link_write_valid, copy_state_c.link_push,
            copy_state_c.link_pop, copy_state_c.link_select}),
    .voted({dequeue_voted, link_write_voted, link_push, link_pop, link_select})
  );

  // queue record RAM
  logic                           queue_write_enable;
  logic [QUEUE_FULL_WIDTH-1:0]    queue_write_address, queue_read_address;
  logic [QUEUE_DATA_WIDTH-1:0]    queue_write_data;

  tmr_vote #(.WIDTH(1 + QUEUE_FULL_WIDTH + QUEUE_DATA_WIDTH)) queue_write_vote (
    .a    ({queue_write_enable_a, queue_write_address_a, queue_write_data_a}),
    .b    ({queue_write_enable_b, queue_write_address_b, queue_write_data_b}),
    .c    ({queue_write_enable_c, queue_write_address_c, queue_write_data_c}),
    .voted({queue_write_enable, queue_write_address, queue_write_data})
  );

  tmr_vote #(.WIDTH(QUEUE_FULL_WIDTH)) queue_read_vote (
    .a(queue_read_address_a), .b(queue_read_address_b), .c(queue_read_address_c), .voted(queue_read_address)
  );

  engine_ram #(
    .DATA_WIDTH   (QUEUE_DATA_WIDTH),
    .DEPTH        (QUEUE_DEPTH * GROUP_BEAMS),
    .ADDRESS_WIDTH(QUEUE_FULL_WIDTH)
  ) queue_ram (
    .clock,
    .write_enable     (queue_write_enable),
    .write_address    (queue_write_address),
    .write_data       (queue_write_data),
    .read_address     (queue_read_address),
    .read_data        (queue_read_data),
    .read_word_address(queue_read_word_address),
    .single_error     (queue_single_error),
    .double_error     (queue_double_error)
  );

  // terminal node RAM
  logic                           terminal_write_enable;
  logic [TERMINAL_WIDTH_ADDR-1:0] terminal_write_address, terminal_read_address;
  logic [TERMINAL_DATA_WIDTH-1:0] terminal_write_data;

  tmr_vote #(.WIDTH(1 + TERMINAL_WIDTH_ADDR + TERMINAL_DATA_WIDTH)) terminal_write_vote (
    .a    ({terminal_write_enable_a, terminal_write_address_a, terminal_write_data_a}),
    .b    ({terminal_write_enable_b, terminal_write_address_b, terminal_write_data_b}),
    .c    ({terminal_write_enable_c, terminal_write_address_c, terminal_write_data_c}),
    .voted({terminal_write_enable, terminal_write_address, terminal_write_data})
  );

  tmr_vote #(.WIDTH(TERMINAL_WIDTH_ADDR)) terminal_read_vote (
    .a(terminal_read_address_a), .b(terminal_read_address_b), .c(terminal_read_address_c),
    .voted(terminal_read_address)
  );

  engine_ram #(
    .DATA_WIDTH   (TERMINAL_DATA_WIDTH),
    .DEPTH        (TERMINAL_DEPTH),
    .ADDRESS_WIDTH(TERMINAL_WIDTH_ADDR)
  ) terminal_ram (
    .clock,
    .write_enable     (terminal_write_enable),
    .write_address    (terminal_write_address),
    .write_data       (terminal_write_data),
    .read_address     (terminal_read_address),
    .read_data        (terminal_read_data),
    .read_word_address(terminal_read_word_address),
    .single_error     (terminal_single_error),
    .double_error     (terminal_double_error)
  );

  // group node RAM
  logic                           group_write_enable;
  logic [GROUP_ADDRESS_WIDTH-1:0] group_write_address, group_read_address;
  logic [GROUP_DATA_WIDTH-1:0]    group_write_data;

  tmr_vote #(.WIDTH(1 + GROUP_ADDRESS_WIDTH + GROUP_DATA_WIDTH)) group_write_vote (
    .a    ({group_write_enable_a, group_write_address_a, group_write_data_a}),
    .b    ({group_write_enable_b, group_write_address_b, group_write_data_b}),
    .c    ({group_write_enable_c, group_write_address_c, group_write_data_c}),
    .voted({group_write_enable, group_write_address, group_write_data})
  );

  tmr_vote #(.WIDTH(GROUP_ADDRESS_WIDTH)) group_read_vote (
    .a(group_read_address_a), .b(group_read_address_b), .c(group_read_address_c), .voted(group_read_address)
  );

  engine_ram #(
    .DATA_WIDTH   (GROUP_DATA_WIDTH),
    .DEPTH        (GROUP_DEPTH),
    .ADDRESS_WIDTH(GROUP_ADDRESS_WIDTH)
  ) group_ram (
    .clock,
    .write_enable     (group_write_enable),
    .write_address    (group_write_address),
    .write_data       (group_write_data),
    .read_address     (group_read_address),
    .read_data        (group_read_data),
    .read_word_address(group_read_word_address),
    .single_error     (group_single_error),
    .double_error     (group_double_error)
  );

  // child bitmap RAM
  logic                          bitmap_write_enable;
  logic [MAP_ADDRESS_WIDTH-1:0]  bitmap_write_address, bitmap_read_address;
  logic [BITMAP_DATA_WIDTH-1:0]  bitmap_write_data;

  tmr_vote #(.WIDTH(1 + MAP_ADDRESS_WIDTH + BITMAP_DATA_WIDTH)) bitmap_write_vote (
    .a    ({bitmap_write_enable_a, bitmap_write_address_a, bitmap_write_data_a}),
    .b    ({bitmap_write_enable_b, bitmap_write_address_b, bitmap_write_data_b}),
    .c    ({bitmap_write_enable_c, bitmap_write_address_c, bitmap_write_data_c}),
    .voted({bitmap_write_enable, bitmap_write_address, bitmap_write_data})
  );

  tmr_vote #(.WIDTH(MAP_ADDRESS_WIDTH)) bitmap_read_vote (
    .a(bitmap_read_address_a), .b(bitmap_read_address_b), .c(bitmap_read_address_c), .voted(bitmap_read_address)
  );

  engine_ram #(
    .DATA_WIDTH   (BITMAP_DATA_WIDTH),
    .DEPTH        (MAP_DEPTH),
    .ADDRESS_WIDTH(MAP_ADDRESS_WIDTH)
  ) bitmap_ram (
    .clock,
    .write_enable     (bitmap_write_enable),
    .write_address    (bitmap_write_address),
    .write_data       (bitmap_write_data),
    .read_address     (bitmap_read_address),
    .read_data        (bitmap_read_data),
    .read_word_address(bitmap_read_word_address),
    .single_error     (bitmap_single_error),
    .double_error     (bitmap_double_error)
  );

  // link return FIFOs, written straight from the ports
  logic [4*LINK_ADDRESS_WIDTH-1:0] link_write_pointer, link_read_pointer;

  always_comb
    for (int beam = 0; beam < 4; beam++) begin
      link_write_pointer[beam*LINK_ADDRESS_WIDTH +: LINK_ADDRESS_WIDTH] = link_push[beam*7 +: LINK_ADDRESS_WIDTH];
      link_read_pointer[beam*LINK_ADDRESS_WIDTH +: LINK_ADDRESS_WIDTH]  = link_pop[beam*7 +: LINK_ADDRESS_WIDTH];
    end

  engine_group_link_fifo #(
    .BEAM_COUNT   (GROUP_BEAMS),
    .ADDRESS_WIDTH(LINK_ADDRESS_WIDTH)
  ) link_fifo (
    .clock,
    .write_enable     (link_return_valid),
    .write_data       (link_return),
    .write_address    (link_write_pointer),
    .read_address     (link_read_pointer),
    .select           (link_select),
    .read_data        (link_read_data),
    .read_word_address(link_read_word_address),
    .single_error     (link_single_error),
    .double_error     (link_double_error)
  );

  // host read fields, formed once from the RAM read data
  (* keep *) logic [16:0] host_field_address;

  tmr_vote #(.WIDTH(17)) host_address_vote (
    .a(host_field_address_a), .b(host_field_address_b), .c(host_field_address_c), .voted(host_field_address)
  );

  engine_group_host_fields host_fields (
    .host_address      (host_field_address),
    .terminal_read_data,
    .group_read_data,
    .queue_read_data,
    .field_data        (host_field_data)
  );

  // voted outputs
  tmr_vote #(.WIDTH(4)) enqueue_ready_vote (
    .a(enqueue_ready_a), .b(enqueue_ready_b), .c(enqueue_ready_c), .voted(enqueue_ready_voted)
  );

  tmr_vote #(.WIDTH($bits(dequeue_t) * 4)) dequeue_vote (
    .a(dequeue_a), .b(dequeue_b), .c(dequeue_c), .voted(dequeue)
  );

  tmr_vote #(.WIDTH($bits(link_write_t) * 4)) link_write_vote (
    .a(link_write_a), .b(link_write_b), .c(link_write_c), .voted(link_write)
  );

  tmr_vote #(.WIDTH($bits(host_response_t))) host_response_vote (
    .a(host_response_a), .b(host_response_b), .c(host_response_c), .voted(host_response)
  );

  // one report a cycle, so the four beams share one address word
  tmr_vote #(.WIDTH(4 + 4 + 12)) error_vote (
    .a    ({corrected_pulse_a, uncorrected_pulse_a, error_address_a}),
    .b    ({corrected_pulse_b, uncorrected_pulse_b, error_address_b}),
    .c    ({corrected_pulse_c, uncorrected_pulse_c, error_address_c}),
    .voted({corrected_pulse, uncorrected_pulse, error_word})
  );

  assign error_address = {4{error_word}};

  tmr_vote #(.WIDTH(4 + 4 + 16)) event_vote (
    .a    ({scrub_done_a, refresh_event_a, refresh_group_a}),
    .b    ({scrub_done_b, refresh_event_b, refresh_group_b}),
    .c    ({scrub_done_c, refresh_event_c, refresh_group_c}),
    .voted({scrub_done, refresh_event, refresh_group})
  );
endmodule
