// Engine group sequencer, one copy

(* keep_hierarchy *)
module engine_group_copy
  import hqos_pkg::*;
  import engine_pkg::*;
  import engine_group_pkg::*;
#(
  parameter int FIRST_BEAM = 0
) (
  input  logic                               clock,
  input  logic                               reset,
  input  logic                               power_on_reset,

  input  logic [3:0]                         enqueue_valid,
  input  enqueue_t [3:0]                     enqueue,
  output logic [3:0]                         enqueue_ready,
  input  logic [3:0]                         dequeue_ready,
  input  logic [3:0]                         link_return_valid,
  input  logic [3:0]                         link_write_ready,
  input  logic [3:0]                         link_write_ack,
  input  logic [63:0]                        words_consumed_gray,
  input  logic [63:0]                        completed_gray,
  input  host_request_t                      host_request,
  input  logic [3:0]                         scrub_request,

  input  logic [QUEUE_DATA_WIDTH-1:0]        queue_read_data,
  input  logic [QUEUE_FULL_WIDTH-1:0]        queue_read_word_address,
  input  logic                               queue_single_error,
  input  logic                               queue_double_error,
  input  logic [TERMINAL_DATA_WIDTH-1:0]     terminal_read_data,
  input  logic [TERMINAL_WIDTH_ADDR-1:0]     terminal_read_word_address,
  input  logic                               terminal_single_error,
  input  logic                               terminal_double_error,
  input  logic [GROUP_DATA_WIDTH-1:0]        group_read_data,
  input  logic [GROUP_ADDRESS_WIDTH-1:0]     group_read_word_address,
  input  logic                               group_single_error,
  input  logic                               group_double_error,
  input  logic [BITMAP_DATA_WIDTH-1:0]       bitmap_read_data,
  input  logic [MAP_ADDRESS_WIDTH-1:0]       bitmap_read_word_address,
  input  logic                               bitmap_single_error,
  input  logic                               bitmap_double_error,
  input  link_return_t                       link_read_data,
  input  logic [LINK_ADDRESS_WIDTH-1:0]      link_read_word_address,
  input  logic                               link_single_error,
  input  logic                               link_double_error,
  input  logic [31:0]                        host_field_data,

  // every copy's feedback state, framer count pick and context word
  input  logic [GROUP_STATE_WIDTH-1:0]       state_a,
  input  logic [GROUP_STATE_WIDTH-1:0]       state_b,
  input  logic [GROUP_STATE_WIDTH-1:0]       state_c,
  input  logic [31:0]                        framer_pick_a,
  input  logic [31:0]                        framer_pick_b,
  input  logic [31:0]                        framer_pick_c,
  input  logic [CONTEXT_WIDTH-1:0]           context_a,
  input  logic [CONTEXT_WIDTH-1:0]           context_b,
  input  logic [CONTEXT_WIDTH-1:0]           context_c,
  output logic [GROUP_STATE_WIDTH-1:0]       state,
  output logic [31:0]                        framer_pick,
  output logic [CONTEXT_WIDTH-1:0]           context_read,

  // port words, voted by the group
  output dequeue_t [3:0]                     dequeue,
  output link_write_t [3:0]                  link_write,
  output host_response_t                     host_response,
  output logic [3:0]                         corrected_pulse,
  output logic [3:0]                         uncorrected_pulse,
  output logic [11:0]                        error_address,
  output logic [3:0]                         refresh_event,
  output logic [15:0]                        refresh_group,
  output logic [3:0]                         scrub_done,
  output logic [16:0]                        host_field_address,

  // RAM ports, voted by the group
  output logic                               queue_write_enable,
  output logic [QUEUE_FULL_WIDTH-1:0]        queue_write_address,
  output logic [QUEUE_DATA_WIDTH-1:0]        queue_write_data,
  output logic [QUEUE_FULL_WIDTH-1:0]        queue_read_address,
  output logic                               terminal_write_enable,
  output logic [TERMINAL_WIDTH_ADDR-1:0]     terminal_write_address,
  output logic [TERMINAL_DATA_WIDTH-1:0]     terminal_write_data,
  output logic [TERMINAL_WIDTH_ADDR-1:0]     terminal_read_address,
  output logic                               group_write_enable,
  output logic [GROUP_ADDRESS_WIDTH-1:0]     group_write_address,
  output logic [GROUP_DATA_WIDTH-1:0]        group_write_data,
  output logic [GROUP_ADDRESS_WIDTH-1:0]     group_read_address,
  output logic                               bitmap_write_enable,
  output logic [MAP_ADDRESS_WIDTH-1:0]       bitmap_write_address,
  output logic [BITMAP_DATA_WIDTH-1:0]       bitmap_write_data,
  output logic [MAP_ADDRESS_WIDTH-1:0]       bitmap_read_address
`ifdef HQOS_UPSET
  ,
  input  logic                               upset_strobe,
  input  logic [15:0]                        upset_index
`endif
);
  // working registers, loaded at each operation and never voted
  typedef struct packed {
    queue_word_t                 queue_work;
    terminal_word_t              terminal_work;
    group_record_t               group_work;
    group_record_t               refresh_record;
    logic                        refresh_written;
    logic                        group_fresh;
    logic [1:0]                  group_beam;
    logic [15:0]                 bitmap_work;
    logic [GROUP_WIDTH-1:0]      op_group;
    logic                        op_committed;
    logic [SLOT_WIDTH-1:0]       op_slot;
    logic [CLASS_WIDTH-1:0]      op_class;
    logic                        op_terminal_fresh;
    logic                        op_class_fresh;
    logic [3:0]                  op_word;
    logic [LENGTH_WIDTH-1:0]     op_length;
    logic [CELL_COUNT_WIDTH-1:0] op_cells;
    cell_pointer_t               op_head;
    cell_pointer_t               op_tail;
    logic                        op_failed;
    logic [9:0]                  op_index;
    logic                        activate_release;
    logic [1:0]                  activate_beam;
    logic [GROUP_WIDTH-1:0]      activate_group;
    logic [SLOT_WIDTH-1:0]       activate_slot;
    logic                        double_queue;
    logic                        double_terminal;
    logic                        double_group;
    logic                        double_bitmap;
    logic [QUEUE_FULL_WIDTH-1:0]    queue_read_address;
    logic [TERMINAL_WIDTH_ADDR-1:0] terminal_read_address;
    logic [GROUP_ADDRESS_WIDTH-1:0] group_read_address;
    logic [TERMINAL_WIDTH_ADDR-1:0] terminal_read_row_1, terminal_read_row_2;
    logic [GROUP_ADDRESS_WIDTH-1:0] group_read_row_1, group_read_row_2;
    logic [MAP_ADDRESS_WIDTH-1:0]   bitmap_read_address;
    logic                           queue_write_enable;
    logic [QUEUE_FULL_WIDTH-1:0]    queue_write_address;
    logic                           terminal_write_enable;
    logic [TERMINAL_WIDTH_ADDR-1:0] terminal_write_address;
    logic                           group_write_enable;
    logic [GROUP_ADDRESS_WIDTH-1:0] group_write_address;
    logic                           bitmap_write_enable;
    logic [MAP_ADDRESS_WIDTH-1:0]   bitmap_write_address;
    logic                        host_write;
    logic [1:0]                  host_beam;
    logic [16:0]                 host_address;
    logic [31:0]                 host_data;
    host_response_t              host_response;
    logic [4*$bits(dequeue_t)-1:0]    dequeue;
    logic [4*$bits(link_write_t)-1:0] link_write;
    logic [3:0]                  corrected_pulse;
    logic [3:0]                  uncorrected_pulse;
    logic [11:0]                 error_word;
    logic [3:0]                  refresh_event;
    logic [15:0]                 refresh_event_group;
    logic [3:0]                  scrub_done;
    link_return_t                link_head;
    logic                        link_head_single;
    logic                        link_head_double;
    logic [LINK_ADDRESS_WIDTH-1:0] link_head_address;
    beam_context_t               context_word;
    logic                        context_first;
    logic [41:0]                 context_sum;
    logic [9:0]                  context_free;
    logic                        context_links_ok;
    logic [15:0]                 context_consumed;
    logic [15:0]                 context_completed;
    logic [31:0]                 framer_pick;
  } copy_work_t;

  group_state_t  voted, next, own;
  copy_work_t    work, work_next;
  logic [GROUP_STATE_WIDTH-1:0] voted_vector;

  // vote the three copies
  tmr_vote #(.WIDTH(GROUP_STATE_WIDTH)) state_vote (
    .a(state_a), .b(state_b), .c(state_c), .voted(voted_vector)
  );

  assign voted = group_state_t'(voted_vector);

  // plain views of the per-beam fields
  logic [3:0]  voted_room_retry;
  logic [3:0]  voted_dequeue_valid;
  logic [3:0]  voted_link_write_valid;
  logic [3:0]  voted_scrub_pending;
  logic [27:0] voted_link_push;
  logic [27:0] voted_link_pop;
  logic [31:0] voted_link_write_outstanding;
  logic [3:0]  voted_refresh_pending;
  logic [1:0]  link_select;

  assign voted_room_retry             = voted.room_retry;
  assign voted_dequeue_valid          = voted.dequeue_valid;
  assign voted_link_write_valid       = voted.link_write_valid;
  assign voted_scrub_pending          = voted.scrub_pending;
  assign voted_link_push              = voted.link_push;
  assign voted_link_pop               = voted.link_pop;
  assign voted_link_write_outstanding = voted.link_write_outstanding;
  assign voted_refresh_pending        = voted.refresh_pending;

  logic [3:0]  voted_post_active_set;
  logic [3:0]  voted_post_active_clear;
  logic [3:0]  voted_post_failed;
  logic [3:0]  voted_post_committed_set;
  logic [3:0]  voted_post_committed_clear;
  logic [3:0]  voted_post_flush;
  logic [15:0] voted_post_group;

  assign voted_post_active_set      = voted.post_active_set;
  assign voted_post_active_clear    = voted.post_active_clear;
  assign voted_post_failed          = voted.post_failed;
  assign voted_post_committed_set   = voted.post_committed_set;
  assign voted_post_committed_clear = voted.post_committed_clear;
  assign voted_post_flush           = voted.post_flush;
  assign voted_post_group           = voted.post_group;
  assign link_select                  = voted.link_select;


  logic       reset_any;
  logic [1:0] phase_next;
  logic [1:0] read_beam;

  // Every reset restarts the phase at beam 0, and the context read ahead of it with it.
  assign reset_any  = reset || power_on_reset;
  assign phase_next = reset_any ? 2'd0 : voted.phase + 2'd1;
  assign read_beam  = reset_any ? 2'd0 : voted.phase + 2'd1;

  // synchronize framer counts, pick the beam whose context is read next cycle
  logic [127:0] framer_sync;
  logic [31:0]  framer_voted;
  logic [1:0]   pick_beam;

  sync_bits #(.WIDTH(128)) count_synchronizer (
    .clk     (clock),
    .async_in({completed_gray, words_consumed_gray}),
    .sync_out(framer_sync)
  );

  assign pick_beam = reset_any ? 2'd1 : voted.phase + 2'd2;

  tmr_vote #(.WIDTH(32)) pick_vote (
    .a(framer_pick_a), .b(framer_pick_b), .c(framer_pick_c), .voted(framer_voted)
  );

  // context RAM: read the next beam from this copy's own phase, write the beam under service
  (* ram_style = "distributed" *) logic [CONTEXT_WIDTH-1:0] context_memory [GROUP_BEAMS];
  beam_context_t context_in;
  beam_context_t context_next;
  logic [CONTEXT_WIDTH-1:0] context_voted;

  assign context_read = context_memory[reset_any ? 2'd0 : own.phase + 2'd1];

  tmr_vote #(.WIDTH(CONTEXT_WIDTH)) context_vote (
    .a(context_a), .b(context_b), .c(context_c), .voted(context_voted)
  );

  assign context_in = beam_context_t'(context_voted);

  always_ff @(posedge clock)
    context_memory[voted.phase] <= context_next;

  // prepare the context of beam phase_next
  logic          first_pass;
  logic          blank_pass;
  logic [25:0]   pass_increment;
  logic [15:0]   pass_burst;
  logic [41:0]   pass_base;
  logic [15:0]   pass_consumed;
  logic [15:0]   pass_occupancy;
  logic [6:0]    pass_outstanding;
  beam_context_t context_prepared;

  assign first_pass = reset_any || (voted.step == SEQ_INIT && voted.init_index < 12'd3);
  assign blank_pass = power_on_reset || (first_pass && voted.blank_clear);

  always_comb begin
    pass_increment = blank_pass ? 26'd0 : context_in.increment;
    pass_burst     = blank_pass ? 16'd4096 : context_in.burst;

    pass_base      = {context_in.tokens[40], context_in.tokens};

    context_prepared = context_in;
    if (first_pass) begin
      context_prepared                 = '0;
      context_prepared.group_committed = '1;
    end
    context_prepared.increment = pass_increment;
    context_prepared.burst     = pass_burst;

    pass_consumed    = gray_to_binary(framer_voted[15:0]);
    pass_occupancy   = context_prepared.issued_words - pass_consumed;
    pass_outstanding = context_prepared.want_count - voted_link_pop[read_beam*7 +: 7];
  end

  // beam-level views of the context under service this cycle
  beam_context_t          served;
  logic [1:0]             phase;
  logic [GROUPS-1:0]      posted_bit;
  logic [3:0]             post_waiting;
  logic                   post_free;

  assign posted_bit   = GROUPS'(1) << voted_post_group[phase*4 +: 4];
  assign post_waiting = voted.post_active_set | voted.post_active_clear | voted.post_failed
                      | voted.post_committed_set | voted.post_committed_clear | voted.post_flush;
  assign post_free    = !post_waiting[voted.op_beam] || phase == voted.op_beam;
  logic [GROUPS-1:0]      choosable;
  logic [GROUPS-1:0]      committed_active;
  logic [4:0]             committed_choice;
  logic [4:0]             excess_choice;
  logic                   can_decide;
  logic                   context_turn;

  // apply the group updates posted for this beam
  always_comb begin
    served = work.context_word;
    if (voted_post_active_set[phase])
      served.group_active = served.group_active | posted_bit;
    if (voted_post_active_clear[phase])
      served.group_active = served.group_active & ~posted_bit;
    if (voted_post_failed[phase])
      served.group_failed = served.group_failed | posted_bit;
    if (voted_post_committed_set[phase])
      served.group_committed = served.group_committed | posted_bit;
    if (voted_post_committed_clear[phase])
      served.group_committed = served.group_committed & ~posted_bit;
    if (voted_post_flush[phase])
      served.flush_count = served.flush_count + 16'd1;
  end

  assign phase            = voted.phase;
  assign choosable        = served.group_active & ~served.group_failed;
  assign committed_active = choosable & served.group_committed;
  assign committed_choice = first_from(committed_active, served.committed_pointer);
  assign excess_choice    = first_from(choosable, served.excess_pointer);
  assign context_turn     = phase == voted.op_beam;

  assign can_decide = voted.init_done && !served.tokens[40] && work.context_links_ok && (choosable != '0)
                    && (voted_room_retry[phase] || work.context_free >= {1'b0, served.room_wait})
                    && !voted_dequeue_valid[phase] && !voted_link_write_valid[phase];

  // host address decode
  logic [16:0]            host_local;
  logic                   host_is_beam;
  logic                   host_is_group;
  logic                   host_is_terminal;
  logic                   host_is_queue;
  logic [GROUP_WIDTH-1:0] host_group;
  logic [2:0]             host_group_field;
  logic [SLOT_WIDTH-1:0]  host_slot;
  logic [3:0]             host_terminal_field;
  logic [QUEUE_WIDTH-1:0] host_queue;
  logic                   host_ram_read;
  logic                   host_ram_write;
  logic                   host_read_now;
  logic                   host_read_step;
  logic                   host_register;

  assign host_local          = work.host_address;
  assign host_is_beam        = host_local[16:8] == 9'd0;
  assign host_is_group       = host_local[16:8] == 9'd1 && !host_local[7];
  assign host_is_terminal    = host_local[16:12] == 5'd1;
  assign host_is_queue       = host_local[16:13] == 4'b1000;
  assign host_group          = host_local[6:3];
  assign host_group_field    = host_local[2:0];
  assign host_slot           = host_local[11:4];
  assign host_terminal_field = host_local[3:0];
  assign host_queue          = host_local[12:3];
  assign host_ram_read       = voted.host_pending && !work.host_write
                             && (host_is_group || host_is_terminal || host_is_queue);
  assign host_ram_write      = voted.host_pending && work.host_write
                             && ((host_is_group && host_group_field <= 3'd1)
                                 || (host_is_terminal && host_terminal_field <= 4'd6));
  assign host_register       = voted.host_pending && !host_ram_read && !host_ram_write;
  assign host_read_now       = host_ram_read && !voted.host_issued;

  // host word against the RAM clear
  logic [11:0] host_word;
  logic        host_word_ahead;
  logic        host_read_blank;
  logic        host_clear_read;
  logic        host_clear_write;
  logic        clear_reads_idle;

  always_comb
    if (host_is_queue)
      host_word = {work.host_beam, host_queue};
    else if (host_is_group)
      host_word = 12'({work.host_beam, host_group});
    else
      host_word = 12'({work.host_beam, host_slot});

  assign host_word_ahead  = !voted.init_done && host_word >= voted.init_index;
  assign host_read_blank  = host_word_ahead && (host_is_queue || voted.blank_clear);
  assign host_clear_read  = voted.step == SEQ_INIT && host_read_now && host_read_step;
  assign host_clear_write = voted.step == SEQ_INIT && host_ram_write && voted.init_index[11:2] != '0
                          && !(host_word_ahead && voted.blank_clear);
  assign clear_reads_idle = voted.terminal_pipe == '0 && voted.group_pipe == '0;

  // steps that issue no read on the RAM that the host reads
  always_comb
    case (voted.step)
      SEQ_INIT:
        host_read_step = voted.init_index[11:2] != '0;
      SEQ_DEQUEUE_TERMINAL, SEQ_DEQUEUE_TEST:
        host_read_step = !host_is_queue;
      SEQ_DEQUEUE_GROUP, SEQ_DEQUEUE_SEARCH_FIRST, SEQ_DEQUEUE_SEARCH_SECOND:
        host_read_step = !host_is_terminal;
      SEQ_REFRESH_UPDATE, SEQ_ENQUEUE_UPDATE, SEQ_LINK_UPDATE:
        host_read_step = !host_is_group;
      default:
        host_read_step = 1'b1;
    endcase

  // link FIFO counts
  logic [3:0]  link_waiting;
  logic [6:0]  select_count;
  logic        link_go;

  always_comb
    for (int beam = 0; beam < 4; beam++)
      link_waiting[beam] = voted_link_push[beam*7 +: 7] != voted_link_pop[beam*7 +: 7];

  assign select_count = voted_link_push[link_select*7 +: 7] - voted_link_pop[link_select*7 +: 7];
  assign link_go      = select_count != '0 && voted.link_settle == 2'd0;

  // enqueues wait in one holding register per beam
  logic [3:0]  voted_enqueue_held;
  logic [3:0]  voted_enqueue_turn;
  logic [3:0]  voted_decide_wanted;
  logic [1:0]  held_beam;
  logic        held_any;
  logic        decision_now;
  logic        quiet;

  assign voted_enqueue_held = voted.enqueue_held;
  assign voted_enqueue_turn = voted.enqueue_turn;
  assign voted_decide_wanted = voted.decide_wanted;
  assign quiet              = !voted.activation_pending;

  always_comb begin
    held_beam = phase;
    held_any  = 1'b0;
    for (int k = 3; k >= 0; k--)
      if (voted_enqueue_held[2'(phase + 2'(k))]) begin
        held_beam = 2'(phase + 2'(k));
        held_any  = 1'b1;
      end
  end

  assign decision_now = voted.step == SEQ_IDLE && can_decide && quiet && !held_any && !host_read_now
                      && (voted.refresh_pending == '0) && (link_waiting == '0) && !host_ram_write
                      && !voted_scrub_pending[phase];

  // A beam takes no enqueue while its own decision or enqueue runs, so every enqueue it has
  // taken is applied ahead of its next decision, and never while its link write waits.
  always_comb
    for (int k = 0; k < 4; k++)
      enqueue_ready[k] = voted.init_done && !voted_enqueue_held[k] && !voted_link_write_valid[k]
                       && !(voted_enqueue_turn[k] && voted_decide_wanted[k])
                       && !((voted.deciding || voted.enqueue_busy) && voted.op_beam == 2'(k))
                       && !(decision_now && phase == 2'(k));

  // sequencer
  queue_word_t               queue_entry;
  terminal_word_t            terminal;
  group_record_t             group;
  terminal_word_t            terminal_loaded;
  logic                      commit;
  logic [1:0]                beam;
  logic [LENGTH_WIDTH-1:0]   head_length;
  logic [8:0]                head_words;
  logic [5:0]                head_cells;
  logic [QUANTUM_WIDTH-1:0]  class_quantum;
  logic [2:0]                class_choice;
  logic [4:0]                search_choice;
  logic [15:0]               search_upper;
  logic [4:0]                search_low;
  logic [SLOT_WIDTH-1:0]     slot_after;
  logic [PACKET_COUNT_WIDTH-1:0] packets_after;
  logic                      want_next;
  logic [CLASSES-1:0]        eligible_after;
  logic [CLASSES-1:0]        backlogged_after;
  logic                      ready_after;
  logic                      class_kept;
  logic                      became_ready;
  logic                      emptied;
  logic                      launch;
  logic [GROUP_WIDTH-1:0]    launch_group;
  logic                      became_eligible;
  logic [15:0]               bitmap_after;
  logic [37:0]               group_sum;
  logic [37:0]               group_cap;
  logic                      load_double;
  logic                      record_double;
  logic [GROUPS-1:0]         group_bit;
  logic [16:0]               tokens_whole;
  logic                      tokens_over;
  logic [2:0]                refresh_first;
  logic                      refresh_write;
  logic [31:0]               beam_read_data;
  logic [15:0]               fifo_room;

  logic [3:0]  room_retry_next;
  logic [3:0]  enqueue_held_next;
  logic [3:0]  enqueue_turn_next;
  logic [3:0]  decide_wanted_next;
  logic [3:0]  post_active_set_next;
  logic [3:0]  post_active_clear_next;
  logic [3:0]  post_failed_next;
  logic [3:0]  post_committed_set_next;
  logic [3:0]  post_committed_clear_next;
  logic [3:0]  post_flush_next;
  logic [15:0] post_group_next;
  logic [3:0]  scrub_pending_next;
  logic [27:0] link_push_next;
  logic [27:0] link_pop_next;
  logic [3:0]  refresh_pending_next;
  logic [3:0]  dequeue_valid_next;
  logic [3:0]  link_write_valid_next;
  logic [31:0] link_write_outstanding_next;
  logic [3:0]  corrected_next;
  logic [3:0]  uncorrected_next;
  logic [11:0] error_address_next;
  logic        error_event;
  logic        error_single;
  logic [1:0]  error_beam;
  logic [11:0] error_word;
  logic        link_error;
  logic        link_error_single;
  logic [3:0]  refresh_event_next;
  logic [15:0] refresh_group_next;
  logic [3:0]  scrub_done_next;
  logic [4*$bits(dequeue_t)-1:0]    dequeue_next;
  logic [4*$bits(link_write_t)-1:0] link_write_next;
  dequeue_t    dequeue_word;
  link_write_t link_word;
  enqueue_t    enqueue_chosen;
  logic [4*$bits(enqueue_t)-1:0] held_enqueue;
  logic [4*$bits(enqueue_t)-1:0] held_next;

  assign enqueue_chosen = enqueue_t'(held_enqueue[held_beam*$bits(enqueue_t) +: $bits(enqueue_t)]);
  assign group_bit      = GROUPS'(1) << work.op_group;
  assign load_double   = work.double_queue || work.double_terminal || work.double_group || work.double_bitmap;
  assign record_double = work.double_queue || work.double_terminal;
  assign beam        = voted.op_beam;

  always_comb begin
    next      = voted;
    work_next = work;

    // follow each node read address to its data, two cycles behind
    work_next.terminal_read_row_1 = work.terminal_read_address;
    work_next.terminal_read_row_2 = work.terminal_read_row_1;
    work_next.group_read_row_1    = work.group_read_address;
    work_next.group_read_row_2    = work.group_read_row_1;

    context_next    = served;
    queue_entry     = work.queue_work;
    terminal        = work.terminal_work;
    terminal_loaded = work.terminal_work;
    group           = work.group_work;
    commit          = 1'b0;
    head_length     = work.queue_work.record.head_length;
    head_words      = 9'((12'(head_length) + 12'd7) >> 3);
    head_cells      = 6'((12'(head_length) + 12'd63) >> 6);
    class_quantum   = '0;
    class_choice    = '0;
    search_choice   = '0;
    search_upper    = '0;
    search_low      = '0;
    slot_after      = work.op_slot + 8'd1;
    packets_after   = '0;
    want_next       = 1'b0;
    eligible_after  = '0;
    backlogged_after = '0;
    ready_after     = 1'b0;
    class_kept      = 1'b0;
    became_ready    = 1'b0;
    emptied         = 1'b0;
    launch          = 1'b0;
    launch_group    = '0;
    became_eligible = 1'b0;
    bitmap_after    = '0;
    group_sum       = {work.group_work.tokens[36], work.group_work.tokens} + 38'(work.group_work.increment);
    group_cap       = {2'b00, work.group_work.burst, 16'd0};
    if ($signed(group_sum) > $signed(group_cap))
      group_sum = group_cap;
    refresh_first   = voted_refresh_pending[0] ? 3'd4 : voted_refresh_pending[1] ? 3'd5
                    : voted_refresh_pending[2] ? 3'd6 : 3'd7;
    refresh_write   = 1'b0;
    beam_read_data  = '0;
    fifo_room       = 16'(work.context_free);

    // phase and context pipeline
    next.phase                  = phase_next;
    work_next.context_word      = context_prepared;
    work_next.context_first     = first_pass;
    work_next.context_sum       = first_pass ? 42'd0 : pass_base + 42'({pass_increment, 2'b00});
    work_next.context_free      = (pass_occupancy > 16'(FIFO_WORDS)) ? 10'd0 : 10'(16'(FIFO_WORDS) - pass_occupancy);
    work_next.context_links_ok  = pass_outstanding < 7'(LINK_RETURN_DEPTH);
    work_next.context_consumed  = pass_consumed;
    work_next.context_completed = gray_to_binary(framer_voted[31:16]);
    work_next.framer_pick       = {framer_sync[64 + pick_beam*16 +: 16], framer_sync[pick_beam*16 +: 16]};

    // shift read pipes and clear pulses
    next.queue_pipe          = {voted.queue_pipe[1:0], 1'b0};
    next.terminal_pipe       = {voted.terminal_pipe[1:0], 1'b0};
    next.group_pipe          = {voted.group_pipe[1:0], 1'b0};
    next.bitmap_pipe         = {voted.bitmap_pipe[1:0], 1'b0};
    next.host_queue_pipe     = {voted.host_queue_pipe[1:0], 1'b0};
    next.host_terminal_pipe  = {voted.host_terminal_pipe[1:0], 1'b0};
    next.host_group_pipe     = {voted.host_group_pipe[1:0], 1'b0};
    work_next.queue_write_enable    = 1'b0;
    work_next.terminal_write_enable = 1'b0;
    work_next.group_write_enable    = 1'b0;
    work_next.bitmap_write_enable   = 1'b0;
    work_next.host_response         = '0;
    corrected_next       = '0;
    uncorrected_next     = '0;
    error_address_next   = work.error_word;
    link_error           = 1'b0;
    link_error_single    = 1'b0;
    refresh_event_next   = '0;
    refresh_group_next   = work.refresh_event_group;
    scrub_done_next      = '0;
    dequeue_next         = work.dequeue;
    link_write_next      = work.link_write;
    link_word            = '0;
    dequeue_word         = '0;
    room_retry_next      = voted.room_retry;
    enqueue_held_next    = voted.enqueue_held;
    held_next            = held_enqueue;
    enqueue_turn_next    = voted.enqueue_turn;
    decide_wanted_next   = voted.decide_wanted;

    // note which beams have a decision to make, for the enqueue turns
    decide_wanted_next[phase] = can_decide;
    post_active_set_next      = voted.post_active_set;
    post_active_clear_next    = voted.post_active_clear;
    post_failed_next          = voted.post_failed;
    post_committed_set_next   = voted.post_committed_set;
    post_committed_clear_next = voted.post_committed_clear;
    post_flush_next           = voted.post_flush;
    post_group_next           = voted.post_group;

    // the posted updates of the beam under service are taken into its context now
    post_active_set_next[phase]      = 1'b0;
    post_active_clear_next[phase]    = 1'b0;
    post_failed_next[phase]          = 1'b0;
    post_committed_set_next[phase]   = 1'b0;
    post_committed_clear_next[phase] = 1'b0;
    post_flush_next[phase]           = 1'b0;
    scrub_pending_next   = voted.scrub_pending;
    link_push_next       = voted.link_push;
    link_pop_next        = voted.link_pop;
    refresh_pending_next = voted.refresh_pending;

    // load read data into working records
    if (voted.queue_pipe[2])
      work_next.queue_work = queue_word_t'(queue_read_data);
    if (voted.terminal_pipe[2])
      work_next.terminal_work = terminal_word_t'(terminal_read_data);
    work_next.group_fresh = voted.group_pipe[2];
    if (voted.group_pipe[2]) begin
      work_next.group_work = group_record_t'(group_read_data);
      work_next.group_beam = group_read_word_address[5:4];
    end
    if (voted.bitmap_pipe[2])
      work_next.bitmap_work = bitmap_read_data;

    if (voted.queue_pipe[2] && queue_double_error)
      work_next.double_queue = 1'b1;
    if (voted.terminal_pipe[2] && terminal_double_error)
      work_next.double_terminal = 1'b1;
    if (voted.group_pipe[2] && group_double_error)
      work_next.double_group = 1'b1;
    if (voted.bitmap_pipe[2] && bitmap_double_error)
      work_next.double_bitmap = 1'b1;

    // report one error a cycle on the consumed reads, the queue RAM first
    error_event  = 1'b0;
    error_single = 1'b0;
    error_beam   = '0;
    error_word   = '0;
    if (voted.bitmap_pipe[2] && (bitmap_single_error || bitmap_double_error)) begin
      error_event  = 1'b1;
      error_single = bitmap_single_error;
      error_beam   = bitmap_read_word_address[9:8];
      error_word   = {RAM_BITMAP, 2'd0, bitmap_read_word_address[7:0]};
    end
    if ((voted.group_pipe[2] || voted.host_group_pipe[2]) && (group_single_error || group_double_error)) begin
      error_event  = 1'b1;
      error_single = group_single_error;
      error_beam   = group_read_word_address[5:4];
      error_word   = {RAM_NODE, 2'b01, 4'd0, group_read_word_address[3:0]};
    end
    if ((voted.terminal_pipe[2] || voted.host_terminal_pipe[2]) && (terminal_single_error || terminal_double_error)) begin
      error_event  = 1'b1;
      error_single = terminal_single_error;
      error_beam   = terminal_read_word_address[9:8];
      error_word   = {RAM_NODE, 2'b00, terminal_read_word_address[7:0]};
    end
    if ((voted.queue_pipe[2] || voted.host_queue_pipe[2]) && (queue_single_error || queue_double_error)) begin
      error_event  = 1'b1;
      error_single = queue_single_error;
      error_beam   = queue_read_word_address[11:10];
      error_word   = {RAM_QUEUE, queue_read_word_address[9:0]};
    end

    // output handshakes
    dequeue_valid_next    = voted.dequeue_valid & ~dequeue_ready;
    link_write_valid_next = voted.link_write_valid & ~link_write_ready;
    for (int k = 0; k < 4; k++)
      link_write_outstanding_next[k*8 +: 8] = voted_link_write_outstanding[k*8 +: 8]
                                            + 8'(voted_link_write_valid[k] && link_write_ready[k])
                                            - 8'(link_write_ack[k]);

    // beam shaper of the beam under service: min(tokens + 4 × increment, burst << 24)
    tokens_over = $signed(work.context_sum) > $signed({2'b00, served.burst, 24'd0});

    case (voted.step)
      // clear every RAM after reset
      SEQ_INIT: begin
        work_next.queue_work           = '0;
        work_next.bitmap_work          = '0;
        work_next.queue_write_address  = voted.init_index;
        work_next.bitmap_write_address = voted.init_index[9:0];

        // After power-on the node RAMs hold no valid word, so they are written blank. After a
        // core reset each node word is read and written back with only its host fields, which
        // are zero if the read had a double error. The write-back takes its row from this copy's
        // own record of the read address, so the clear counter can stop while the host takes a
        // slot, and an upset in the RAM's single address register cannot move the write.
        if (voted.blank_clear) begin
          work_next.terminal_work          = '0;
          work_next.group_work             = '0;
          work_next.terminal_write_address = voted.init_index[9:0];
          work_next.group_write_address    = voted.init_index[5:0];
        end else begin
          work_next.terminal_read_address = voted.init_index[9:0];
          work_next.group_read_address    = voted.init_index[5:0];
          if (voted.terminal_pipe[2]) begin
            work_next.terminal_work          = terminal_double_error ? '0
                                             : terminal_word_t'(terminal_configuration(terminal_read_data));
            work_next.terminal_write_enable  = 1'b1;
            work_next.terminal_write_address = work.terminal_read_row_2;
          end
          if (voted.group_pipe[2]) begin
            work_next.group_work          = group_double_error ? '0
                                          : group_record_t'(group_configuration(group_read_data));
            work_next.group_write_enable  = 1'b1;
            work_next.group_write_address = work.group_read_row_2;
          end
        end

        // A host request takes the RAM ports and the clear counter stops, so the request is
        // served before the next one can arrive. A node write first lets the clear reads in
        // flight write back, because its read must see the cleared word.
        if (host_clear_write) begin
          if (clear_reads_idle) begin
            work_next.double_queue    = 1'b0;
            work_next.double_terminal = 1'b0;
            work_next.double_group    = 1'b0;
            work_next.double_bitmap   = 1'b0;
            next.op_beam              = work.host_beam;
            if (host_is_group) begin
              work_next.group_read_address = {work.host_beam, host_group};
              next.group_pipe[0]           = 1'b1;
            end else begin
              work_next.terminal_read_address = {work.host_beam, host_slot};
              next.terminal_pipe[0]           = 1'b1;
            end
            next.resume = SEQ_HOST_UPDATE;
            next.step   = SEQ_WAIT;
          end
        end else if (!host_clear_read) begin
          work_next.queue_write_enable  = 1'b1;
          work_next.bitmap_write_enable = voted.init_index < 12'd1024;
          next.init_index               = voted.init_index + 1'b1;
          if (voted.blank_clear) begin
            work_next.terminal_write_enable = voted.init_index < 12'd1024;
            work_next.group_write_enable    = voted.init_index < 12'd64;
          end else begin
            next.terminal_pipe[0] = voted.init_index < 12'd1024;
            next.group_pipe[0]    = voted.init_index < 12'd64;
          end

          if (voted.init_index == 12'(INIT_LAST)) begin
            next.init_done   = 1'b1;
            next.blank_clear = 1'b0;
            next.step        = SEQ_IDLE;
          end
        end
      end

      // pick the next operation
      SEQ_IDLE: begin
        work_next.double_queue    = 1'b0;
        work_next.double_terminal = 1'b0;
        if (!voted.activation_pending) begin
          work_next.double_group  = 1'b0;
          work_next.double_bitmap = 1'b0;
        end
        next.deciding             = 1'b0;

        if (host_read_now) begin
          // the host read below takes this cycle's read ports
        end else if (voted.refresh_pending != '0 && !voted.activation_pending) begin
          refresh_pending_next[refresh_first[1:0]] = 1'b0;
          work_next.group_read_address           = {refresh_first[1:0], voted.refresh_group};
          next.group_pipe[0]                     = 1'b1;
          next.step                              = SEQ_REFRESH_UPDATE;
        end else if (link_waiting != '0) begin
          // wait for the selected FIFO head to settle rather than decide ahead of a link return
          if (link_go) begin
            next.op_beam            = voted.link_select;
            work_next.op_slot       = work.link_head.queue[QUEUE_WIDTH-1:CLASS_WIDTH];
            work_next.op_class      = work.link_head.queue[CLASS_WIDTH-1:0];
            work_next.op_head       = work.link_head.next;
            work_next.op_length     = work.link_head.next_length;
            work_next.op_failed     = work.link_head.failed;
            link_pop_next[link_select*7 +: 7] = voted_link_pop[link_select*7 +: 7] + 7'd1;
            next.link_settle        = 2'd3;
            if (work.link_head_double) begin
              link_error        = 1'b1;
              link_error_single = 1'b0;
            end else begin
              if (work.link_head_single) begin
                link_error        = 1'b1;
                link_error_single = 1'b1;
              end
              work_next.queue_read_address    = {voted.link_select, work.link_head.queue};
              work_next.terminal_read_address = {voted.link_select, work.link_head.queue[QUEUE_WIDTH-1:CLASS_WIDTH]};
              next.queue_pipe[0]              = 1'b1;
              next.terminal_pipe[0]           = 1'b1;
              next.resume                     = SEQ_LINK_UPDATE;
              next.step                       = SEQ_WAIT;
            end
          end
        end else if (host_ram_write && !voted.activation_pending) begin
          next.op_beam = work.host_beam;
          if (host_is_group) begin
            work_next.group_read_address = {work.host_beam, host_group};
            next.group_pipe[0]           = 1'b1;
          end else begin
            work_next.terminal_read_address = {work.host_beam, host_slot};
            next.terminal_pipe[0]           = 1'b1;
          end
          next.resume = SEQ_HOST_UPDATE;
          next.step   = SEQ_WAIT;
        end else if (voted_scrub_pending[phase] && !voted.activation_pending) begin
          // the context under service gives the scrub word
          next.op_beam                = phase;
          scrub_pending_next[phase]   = 1'b0;
          work_next.op_index          = served.scrub_index;
          context_next.scrub_index    = served.scrub_index + 10'd1;
          work_next.queue_read_address = {phase, served.scrub_index};
          next.queue_pipe[0]           = 1'b1;
          if (served.scrub_index < 10'd256) begin
            work_next.terminal_read_address = {phase, served.scrub_index[7:0]};
            work_next.bitmap_read_address   = {phase, served.scrub_index[7:0]};
            next.terminal_pipe[0]           = 1'b1;
            next.bitmap_pipe[0]             = 1'b1;
          end else if (served.scrub_index < 10'd272) begin
            work_next.group_read_address = {phase, served.scrub_index[3:0]};
            next.group_pipe[0]           = 1'b1;
          end
          next.resume = SEQ_SCRUB_WRITE;
          next.step   = SEQ_WAIT;
        end else if (held_any) begin
          next.op_beam                    = held_beam;
          enqueue_held_next[held_beam]    = 1'b0;
          enqueue_turn_next[held_beam]    = 1'b1;
          next.enqueue_busy               = 1'b1;
          work_next.op_slot               = enqueue_chosen.slot;
          work_next.op_class              = enqueue_chosen.class_id;
          work_next.op_length             = enqueue_chosen.length;
          work_next.op_cells              = enqueue_chosen.cells;
          work_next.op_head               = enqueue_chosen.head;
          work_next.op_tail               = enqueue_chosen.tail;
          work_next.queue_read_address    = {held_beam, enqueue_chosen.slot, enqueue_chosen.class_id};
          work_next.terminal_read_address = {held_beam, enqueue_chosen.slot};
          next.queue_pipe[0]              = 1'b1;
          next.terminal_pipe[0]           = 1'b1;
          next.resume                     = SEQ_ENQUEUE_UPDATE;
          next.step                       = SEQ_WAIT;
        end else if (can_decide && quiet) begin
          // committed groups first, then excess, each round robin
          next.op_beam                 = phase;
          next.deciding                = 1'b1;
          enqueue_turn_next[phase]     = 1'b0;
          work_next.op_committed       = committed_active != '0;
          work_next.op_group           = (committed_active != '0) ? committed_choice[3:0] : excess_choice[3:0];
          work_next.group_read_address = {phase, work_next.op_group};
          next.group_pipe[0]           = 1'b1;
          next.resume                  = SEQ_DEQUEUE_GROUP;
          next.step                    = SEQ_WAIT;
        end
      end

      // wait for the issued reads to load
      SEQ_WAIT: begin
        if ((voted.queue_pipe[1:0] | voted.terminal_pipe[1:0] | voted.group_pipe[1:0]
             | voted.bitmap_pipe[1:0]) == 2'b00)
          next.step = voted.resume;
      end

      // append the packet to its queue
      // the activation of the previous operation must be written first
      SEQ_ENQUEUE_UPDATE: if (!voted.activation_pending) begin
        next.step         = SEQ_IDLE;
        next.enqueue_busy = 1'b0;
        if (!record_double) begin
          if (queue_entry.record.packets == '0) begin
            queue_entry.record.head        = work.op_head;
            queue_entry.record.head_length = work.op_length;
            queue_entry.record.bytes       = BYTE_COUNT_WIDTH'(work.op_length);
            queue_entry.waiting            = 1'b0;
            became_eligible                = 1'b1;
          end else begin
            link_write_valid_next[beam] = 1'b1;
            link_word.tail              = queue_entry.record.tail;
            link_word.next              = work.op_head;
            link_word.next_length       = work.op_length;
            link_write_next[beam*$bits(link_write_t) +: $bits(link_write_t)] = link_word;
            queue_entry.record.bytes = queue_entry.record.bytes + BYTE_COUNT_WIDTH'(work.op_length);
          end
          queue_entry.record.tail    = work.op_tail;
          queue_entry.record.packets = queue_entry.record.packets + 1'b1;
          terminal.cells             = terminal.cells + 16'(work.op_cells);
          terminal.backlogged        = terminal.backlogged | (4'd1 << work.op_class);
          if (became_eligible)
            terminal.eligible = terminal.eligible | (4'd1 << work.op_class);
          work_next.queue_work.record.head = queue_entry.record.head;
          work_next.queue_work.record.head_length = queue_entry.record.head_length;
          work_next.queue_work.record.bytes = queue_entry.record.bytes;
          work_next.queue_work.waiting = queue_entry.waiting;
          work_next.queue_work.record.tail = queue_entry.record.tail;
          work_next.queue_work.record.packets = queue_entry.record.packets;
          work_next.terminal_work.cells = terminal.cells;
          work_next.terminal_work.backlogged = terminal.backlogged;
          work_next.terminal_work.eligible = terminal.eligible;
          work_next.queue_write_enable     = 1'b1;
          work_next.queue_write_address    = {beam, work.op_slot, work.op_class};
          work_next.terminal_write_enable  = 1'b1;
          work_next.terminal_write_address = {beam, work.op_slot};
          room_retry_next[beam]            = 1'b1;
          became_ready = terminal_ready(terminal.eligible, terminal.class_current_valid, terminal.class_current)
                       && !terminal_ready(terminal_loaded.eligible, terminal_loaded.class_current_valid,
                                          terminal_loaded.class_current);
          launch       = became_ready;
          launch_group = terminal.parent_group;
        end
      end

      // take the returned next head; a flush is posted to the context
      SEQ_LINK_UPDATE: begin
        if ((!(queue_entry.waiting && !record_double && work.op_failed) || post_free)
            && !voted.activation_pending) begin
          next.step = SEQ_IDLE;
          if (queue_entry.waiting && !record_double) begin
            room_retry_next[beam]            = 1'b1;
            work_next.queue_write_enable     = 1'b1;
            work_next.queue_write_address    = {beam, work.op_slot, work.op_class};
            work_next.terminal_write_enable  = 1'b1;
            work_next.terminal_write_address = {beam, work.op_slot};
            queue_entry.waiting              = 1'b0;
            if (work.op_failed) begin
              // broken chain, so the whole queue is dropped and its class turn ends
              queue_entry.record.packets = '0;
              queue_entry.record.bytes   = '0;
              queue_entry.record.deficit = '0;
              terminal.backlogged        = terminal.backlogged & ~(4'd1 << work.op_class);
              if (terminal.class_current_valid && terminal.class_current == work.op_class) begin
                terminal.class_current_valid = 1'b0;
                terminal.class_pointer       = next_class(work.op_class);
              end
              post_flush_next[beam]        = 1'b1;
              post_group_next[beam*4 +: 4] = work.op_group;

              // An emptied terminal gets deficit 0 here and its turn ends in the activation step,
              // because a waiting current terminal holds its group back.
              emptied = terminal.backlogged == '0;
              if (emptied)
                terminal.deficit = '0;
            end else begin
              queue_entry.record.head        = work.op_head;
              queue_entry.record.head_length = work.op_length;
              terminal.eligible              = terminal.eligible | (4'd1 << work.op_class);
            end

            // set the active bits once the terminal can send again
            became_ready = terminal_ready(terminal.eligible, terminal.class_current_valid, terminal.class_current)
                         && !terminal_ready(terminal_loaded.eligible, terminal_loaded.class_current_valid,
                                            terminal_loaded.class_current);
            launch       = became_ready || emptied;
            launch_group = terminal.parent_group;
            work_next.queue_work.waiting = queue_entry.waiting;
            work_next.queue_work.record.packets = queue_entry.record.packets;
            work_next.queue_work.record.bytes = queue_entry.record.bytes;
            work_next.queue_work.record.deficit = queue_entry.record.deficit;
            work_next.queue_work.record.head = queue_entry.record.head;
            work_next.queue_work.record.head_length = queue_entry.record.head_length;
            work_next.terminal_work.backlogged = terminal.backlogged;
            work_next.terminal_work.class_current_valid = terminal.class_current_valid;
            work_next.terminal_work.class_pointer = terminal.class_pointer;
            work_next.terminal_work.eligible = terminal.eligible;
            work_next.terminal_work.deficit = terminal.deficit;
          end
        end
      end

      // refresh every pending beam: one group read issued and one record updated each cycle
      SEQ_REFRESH_UPDATE: begin
        if (voted_refresh_pending != '0) begin
          refresh_pending_next[refresh_first[1:0]] = 1'b0;
          work_next.group_read_address = {refresh_first[1:0], voted.refresh_group};
          next.group_pipe[0]           = 1'b1;
        end else if (voted.group_pipe == '0 && !work.group_fresh)
          next.step = SEQ_IDLE;
        if (work.group_fresh) begin
          refresh_event_next[work.group_beam]            = 1'b1;
          refresh_group_next[work.group_beam*4 +: 4]     = voted.refresh_group;
          post_group_next[work.group_beam*4 +: 4]        = voted.refresh_group;
          if (work.double_group) begin
            post_failed_next[work.group_beam] = 1'b1;
            work_next.double_group            = 1'b0;
          end else begin
            refresh_write                 = 1'b1;
            work_next.group_write_enable  = 1'b1;
            work_next.group_write_address = {work.group_beam, voted.refresh_group};
            if (group_sum[36])
              post_committed_clear_next[work.group_beam] = 1'b1;
            else
              post_committed_set_next[work.group_beam] = 1'b1;
          end
        end
      end

      // write back every word read by the scrub slot, except an uncorrectable one
      SEQ_SCRUB_WRITE: begin
        work_next.queue_write_enable     = !work.double_queue;
        work_next.queue_write_address    = {beam, work.op_index};
        work_next.terminal_write_enable  = work.op_index < 10'd256 && !work.double_terminal;
        work_next.terminal_write_address = {beam, work.op_index[7:0]};
        work_next.bitmap_write_enable    = work.op_index < 10'd256 && !work.double_bitmap;
        work_next.bitmap_write_address   = {beam, work.op_index[7:0]};
        work_next.group_write_enable     = work.op_index >= 10'd256 && work.op_index < 10'd272
                                         && !work.double_group;
        work_next.group_write_address    = {beam, work.op_index[3:0]};
        scrub_done_next[beam]       = 1'b1;
        next.step                        = SEQ_IDLE;
      end

      // apply a host write to a node field
      SEQ_HOST_UPDATE: begin
        if (host_is_group) begin
          work_next.group_write_enable = !load_double;
          case (host_group_field)
            3'd0:    work_next.group_work.increment = work.host_data[27:0];
            default: work_next.group_work.burst     = work.host_data[19:0];
          endcase
          work_next.group_write_address = {beam, host_group};
        end else begin
          work_next.terminal_write_enable = !load_double;
          case (host_terminal_field)
            4'd0: work_next.terminal_work.quantum = work.host_data[15:0];
            // a terminal with packets keeps its group, so the bitmaps stay consistent
            4'd1: if (terminal.backlogged == '0)
                    work_next.terminal_work.parent_group = work.host_data[3:0];
            4'd2: work_next.terminal_work.in_use = work.host_data[0];
            4'd3: work_next.terminal_work.terminal_id = work.host_data[10:0];
            4'd4: work_next.terminal_work.class_quantum_1 = work.host_data[15:0];
            4'd5: work_next.terminal_work.class_quantum_2 = work.host_data[15:0];
            default: work_next.terminal_work.class_quantum_3 = work.host_data[15:0];
          endcase
          work_next.terminal_write_address = {beam, host_slot};
        end
        next.host_pending     = 1'b0;
        room_retry_next[beam] = 1'b1;
        if (voted.init_done)
          next.step = SEQ_IDLE;
        else
          next.step = SEQ_INIT;
      end

      // group record loaded: current terminal or search
      SEQ_DEQUEUE_GROUP: begin
        next.step                       = SEQ_WAIT;
        work_next.terminal_read_address = {beam, group.current};
        work_next.bitmap_read_address   = {beam, work.op_group, group.pointer[7:4]};
        if (load_double)
          next.step = SEQ_FAIL;
        else if (group.current_valid) begin
          work_next.op_slot           = group.current;
          work_next.op_terminal_fresh = 1'b0;
          next.terminal_pipe[0]       = 1'b1;
          next.resume                 = SEQ_DEQUEUE_TERMINAL;
        end else begin
          next.bitmap_pipe[0] = 1'b1;
          next.resume         = SEQ_DEQUEUE_SEARCH_FIRST;
        end
      end

      // search the pointer's word, then the summary
      SEQ_DEQUEUE_SEARCH_FIRST: begin
        search_upper  = work.bitmap_work & (16'hFFFF << group.pointer[3:0]);
        search_low    = lowest_bit((search_upper != '0) ? search_upper : work.bitmap_work);
        search_choice = first_from(group.summary & ~(16'd1 << group.pointer[7:4]), group.pointer[7:4] + 4'd1);
        work_next.op_slot               = {group.pointer[7:4], search_low[3:0]};
        work_next.op_word               = search_choice[3:0];
        work_next.op_terminal_fresh     = 1'b1;
        work_next.terminal_read_address = {beam, group.pointer[7:4], search_low[3:0]};
        work_next.bitmap_read_address   = {beam, work.op_group, search_choice[3:0]};
        next.step                       = SEQ_WAIT;
        if (load_double)
          next.step = SEQ_FAIL;
        else if (search_upper == '0 && search_choice[4]) begin
          next.bitmap_pipe[0] = 1'b1;
          next.resume         = SEQ_DEQUEUE_SEARCH_SECOND;
        end else if (search_low[4]) begin
          next.terminal_pipe[0] = 1'b1;
          next.resume           = SEQ_DEQUEUE_TERMINAL;
        end else
          next.step = SEQ_IDLE;
      end

      // second word of the search
      SEQ_DEQUEUE_SEARCH_SECOND: begin
        search_low                      = lowest_bit(work.bitmap_work);
        work_next.op_slot               = {work.op_word, search_low[3:0]};
        work_next.op_terminal_fresh     = 1'b1;
        work_next.terminal_read_address = {beam, work.op_word, search_low[3:0]};
        next.terminal_pipe[0]           = !load_double;
        next.resume                     = SEQ_DEQUEUE_TERMINAL;
        next.step                       = SEQ_WAIT;
        if (load_double)
          next.step = SEQ_FAIL;
      end

      // terminal loaded: add the quantum for a new turn and choose the class
      SEQ_DEQUEUE_TERMINAL: begin
        next.step = SEQ_WAIT;
        if (load_double)
          next.step = SEQ_FAIL;
        else begin
          if (work.op_terminal_fresh)
            terminal.deficit = add_quantum(terminal.deficit, terminal.quantum);
          if (terminal.eligible[0]) begin
            work_next.op_class       = 2'd0;
            work_next.op_class_fresh = 1'b0;
          end else if (terminal.class_current_valid) begin
            work_next.op_class       = terminal.class_current;
            work_next.op_class_fresh = 1'b0;
          end else begin
            class_choice             = class_from(terminal.eligible, terminal.class_pointer);
            work_next.op_class       = class_choice[1:0];
            work_next.op_class_fresh = 1'b1;
          end
          work_next.terminal_work.deficit = terminal.deficit;
          work_next.queue_read_address = {beam, work.op_slot, work_next.op_class};
          next.queue_pipe[0]           = 1'b1;
          next.resume                  = SEQ_DEQUEUE_QUEUE;
        end
      end

      // queue loaded: add the class quantum for a new class turn
      SEQ_DEQUEUE_QUEUE: begin
        case (work.op_class)
          2'd1:    class_quantum = terminal.class_quantum_1;
          2'd2:    class_quantum = terminal.class_quantum_2;
          default: class_quantum = terminal.class_quantum_3;
        endcase
        if (work.op_class != 2'd0 && work.op_class_fresh)
          queue_entry.record.deficit = add_quantum(queue_entry.record.deficit, class_quantum);
        work_next.queue_work.record.deficit = queue_entry.record.deficit;
        next.step            = SEQ_DEQUEUE_TEST;
        if (load_double)
          next.step = SEQ_FAIL;
      end

      // class deficit test, then terminal deficit test
      SEQ_DEQUEUE_TEST: begin
        class_choice                  = class_from(terminal.eligible, next_class(work.op_class));
        work_next.queue_read_address  = {beam, work.op_slot, class_choice[1:0]};
        work_next.bitmap_read_address = {beam, work.op_group, slot_after[7:4]};
        if (work.op_class != 2'd0 && queue_entry.record.deficit < DEFICIT_WIDTH'(head_length)) begin
          // current class out of deficit: move on inside this terminal
          terminal.class_pointer       = next_class(work.op_class);
          terminal.class_current_valid = 1'b0;
          work_next.terminal_work.class_pointer = terminal.class_pointer;
          work_next.terminal_work.class_current_valid = terminal.class_current_valid;
          work_next.op_class           = class_choice[1:0];
          work_next.op_class_fresh     = 1'b1;
          next.queue_pipe[0]           = 1'b1;
          next.resume                  = SEQ_DEQUEUE_QUEUE;
          next.step                    = SEQ_WAIT;
        end else begin
          if (work.op_class != 2'd0) begin
            terminal.class_current_valid = 1'b1;
            terminal.class_current       = work.op_class;
          end
          work_next.terminal_work.class_current_valid = terminal.class_current_valid;
          work_next.terminal_work.class_current = terminal.class_current;
          if (terminal.deficit >= DEFICIT_WIDTH'(head_length)) begin
            next.step  = SEQ_DEQUEUE_COMMIT;
            class_kept = (work.op_class != 2'd0) ? queue_entry.record.packets != PACKET_COUNT_WIDTH'(1)
                                                 : terminal.class_current_valid;
            if (!terminal_ready(terminal.eligible & ~(4'd1 << work.op_class), class_kept, terminal.class_current)) begin
              work_next.bitmap_read_address = {beam, work.op_group, work.op_slot[7:4]};
              next.bitmap_pipe[0]           = 1'b1;
            end
          end else begin
            // current terminal out of deficit: drop its class choice, search on
            group.pointer            = slot_after;
            group.current_valid      = 1'b0;
            work_next.group_work.pointer = group.pointer;
            work_next.group_work.current_valid = group.current_valid;
            next.bitmap_pipe[0]      = 1'b1;
            next.resume              = SEQ_DEQUEUE_SEARCH_FIRST;
            next.step                = SEQ_WAIT;
          end
        end
      end

      // check the FIFO room, then send: commit every level
      SEQ_DEQUEUE_COMMIT: begin
        if (context_turn) begin
          if (fifo_room < 16'(head_words)) begin
            // give up without any change, once the word read ahead has landed
            context_next.room_wait = head_words;
            room_retry_next[beam]  = 1'b0;
            next.resume            = SEQ_IDLE;
            next.step              = SEQ_WAIT;
          end else begin
            commit        = 1'b1;
            packets_after = queue_entry.record.packets - 1'b1;
            want_next     = packets_after != '0;

            dequeue_valid_next[beam]     = 1'b1;
            dequeue_word.beam            = BEAM_WIDTH'(FIRST_BEAM) + BEAM_WIDTH'(beam);
            dequeue_word.queue           = {work.op_slot, work.op_class};
            dequeue_word.head            = queue_entry.record.head;
            dequeue_word.length          = head_length;
            dequeue_word.want_next       = want_next;
            dequeue_word.sequence_number = served.sequence_number + 1'b1;
            dequeue_next[beam*$bits(dequeue_t) +: $bits(dequeue_t)] = dequeue_word;
            context_next.sequence_number = served.sequence_number + 1'b1;
            context_next.issued_words    = served.issued_words + 16'(head_words);
            context_next.want_count      = served.want_count + 7'(want_next);
            context_next.room_wait       = '0;

            queue_entry.record.packets = packets_after;
            queue_entry.record.bytes   = queue_entry.record.bytes - BYTE_COUNT_WIDTH'(head_length);
            queue_entry.waiting        = want_next;

            // the sent queue is empty or waits for its next head, so it is not eligible now
            eligible_after      = terminal.eligible & ~(4'd1 << work.op_class);
            backlogged_after    = want_next ? terminal.backlogged : terminal.backlogged & ~(4'd1 << work.op_class);
            terminal.eligible   = eligible_after;
            terminal.backlogged = backlogged_after;
            if (work.op_class != 2'd0) begin
              queue_entry.record.deficit = queue_entry.record.deficit - DEFICIT_WIDTH'(head_length);
              if (!want_next) begin
                queue_entry.record.deficit   = '0;
                terminal.class_current_valid = 1'b0;
                terminal.class_pointer       = next_class(work.op_class);
              end
            end
            terminal.cells = terminal.cells - 16'(head_cells);
            ready_after    = terminal_ready(terminal.eligible, terminal.class_current_valid, terminal.class_current);

            // a terminal that only waits for its link keeps its turn, and its group waits with it
            if (backlogged_after != '0) begin
              terminal.deficit    = terminal.deficit - DEFICIT_WIDTH'(head_length);
              group.current_valid = 1'b1;
              group.current       = work.op_slot;
              group.waiting       = !ready_after;
            end else begin
              terminal.deficit    = '0;
              group.current_valid = 1'b0;
              group.waiting       = 1'b0;
              group.pointer       = slot_after;
            end

            if (work.op_committed) begin
              group.tokens = group.tokens - 37'({head_length, 16'd0});
              context_next.group_committed   = group.tokens[36] ? served.group_committed & ~group_bit
                                                                : served.group_committed | group_bit;
              context_next.committed_pointer = work.op_group + 1'b1;
            end else
              context_next.excess_pointer = work.op_group + 1'b1;

            work_next.queue_work.record.packets = queue_entry.record.packets;
            work_next.queue_work.record.bytes = queue_entry.record.bytes;
            work_next.queue_work.waiting = queue_entry.waiting;
            work_next.queue_work.record.deficit = queue_entry.record.deficit;
            work_next.terminal_work.eligible = terminal.eligible;
            work_next.terminal_work.backlogged = terminal.backlogged;
            work_next.terminal_work.class_current_valid = terminal.class_current_valid;
            work_next.terminal_work.class_pointer = terminal.class_pointer;
            work_next.terminal_work.cells = terminal.cells;
            work_next.terminal_work.deficit = terminal.deficit;
            work_next.group_work.tokens = group.tokens;
            work_next.group_work.current_valid = group.current_valid;
            work_next.group_work.waiting = group.waiting;
            work_next.group_work.current = group.current;
            work_next.group_work.pointer = group.pointer;
            work_next.queue_write_enable     = 1'b1;
            work_next.queue_write_address    = {beam, work.op_slot, work.op_class};
            work_next.terminal_write_enable  = 1'b1;
            work_next.terminal_write_address = {beam, work.op_slot};
            work_next.group_write_enable     = 1'b1;
            work_next.group_write_address    = {beam, work.op_group};

            next.step = SEQ_IDLE;
            if (!ready_after) begin
              next.resume = SEQ_DEQUEUE_UNLINK;
              next.step   = SEQ_WAIT;
              if (voted.bitmap_pipe[1:0] == 2'b00)
                next.step = SEQ_DEQUEUE_UNLINK;
            end
          end
        end
      end

      // terminal went inactive: clear its bits bottom up
      SEQ_DEQUEUE_UNLINK: begin
        bitmap_after = work.bitmap_work & ~(16'd1 << work.op_slot[3:0]);
        if (bitmap_after == '0)
          group.summary = group.summary & ~(16'd1 << work.op_slot[7:4]);
        work_next.bitmap_work = bitmap_after;
        work_next.group_work.summary = group.summary;
        next.step             = SEQ_DEQUEUE_UNLINK_WRITE;
      end

      SEQ_DEQUEUE_UNLINK_WRITE: begin
        if (post_free) begin
          post_group_next[beam*4 +: 4] = work.op_group;
          if (load_double)
            post_failed_next[beam] = 1'b1;
          if (group.summary == '0 || group.waiting)
            post_active_clear_next[beam] = 1'b1;
          work_next.bitmap_write_enable  = !work.double_bitmap;
          work_next.bitmap_write_address = {beam, work.op_group, work.op_slot[7:4]};
          work_next.group_write_enable   = 1'b1;
          work_next.group_write_address  = {beam, work.op_group};
          next.step                      = SEQ_IDLE;
        end
      end

      // a double error stops the group until a core reset
      SEQ_FAIL: begin
        if (post_free) begin
          post_failed_next[beam]       = 1'b1;
          post_group_next[beam*4 +: 4] = work.op_group;
          next.step                    = SEQ_IDLE;
        end
      end

      default: next.step = SEQ_IDLE;
    endcase

    // start the activation of a terminal that an enqueue or link return made ready or emptied
    if (launch) begin
      work_next.activate_release    = emptied;
      work_next.activate_beam       = beam;
      work_next.activate_group      = launch_group;
      work_next.activate_slot       = work.op_slot;
      work_next.bitmap_read_address = {beam, launch_group, work.op_slot[7:4]};
      work_next.group_read_address  = {beam, launch_group};
      next.bitmap_pipe[0]           = 1'b1;
      next.group_pipe[0]            = 1'b1;
      next.activation_pending       = 1'b1;
      next.activation_count         = 2'd3;
    end

    // set child, summary and group active bits, beside the next enqueue or link return
    if (voted.activation_pending) begin
      if (voted.activation_count != 2'd0)
        next.activation_count = voted.activation_count - 2'd1;
      else if (!post_waiting[work.activate_beam] || phase == work.activate_beam) begin
        next.activation_pending = 1'b0;
        work_next.double_bitmap = 1'b0;
        work_next.double_group  = 1'b0;
        post_group_next[work.activate_beam*4 +: 4] = work.activate_group;
        if (work.double_bitmap || work.double_group)
          post_failed_next[work.activate_beam] = 1'b1;
        else begin
          group = work.group_work;
          if (work.activate_release) begin
            // The flushed terminal holds nothing, so its turn ends and its group can be chosen again.
            if (group.current_valid && group.current == work.activate_slot) begin
              group.current_valid = 1'b0;
              group.waiting       = 1'b0;
              group.pointer       = work.activate_slot + 8'd1;
              if (group.summary != '0)
                post_active_set_next[work.activate_beam] = 1'b1;
            end
          end else begin
            // A group whose current terminal waits stays out of the choice until that terminal is ready.
            work_next.bitmap_work = work.bitmap_work | (16'd1 << work.activate_slot[3:0]);
            group.summary         = group.summary | (16'd1 << work.activate_slot[7:4]);
            if (!group.waiting || group.current == work.activate_slot) begin
              group.waiting = 1'b0;
              post_active_set_next[work.activate_beam] = 1'b1;
            end
          end
          work_next.group_work.summary       = group.summary;
          work_next.group_work.current_valid = group.current_valid;
          work_next.group_work.waiting       = group.waiting;
          work_next.group_work.pointer       = group.pointer;
          work_next.bitmap_write_enable  = 1'b1;
          work_next.bitmap_write_address = {work.activate_beam, work.activate_group, work.activate_slot[7:4]};
          work_next.group_write_enable   = 1'b1;
          work_next.group_write_address  = {work.activate_beam, work.activate_group};
        end
      end
    end

    // shaper result, with the decision's length taken off the whole bytes
    tokens_whole = (tokens_over ? {1'b0, served.burst} : work.context_sum[40:24])
                 - (commit ? 17'(head_length) : 17'd0);
    context_next.tokens = {tokens_whole, tokens_over ? 24'd0 : work.context_sum[23:0]};

    // beam registers, answered when their context is under service
    case (host_local[3:0])
      4'd0:    beam_read_data = 32'(served.increment);
      4'd1:    beam_read_data = 32'(served.burst);
      4'd2:    beam_read_data = {context_next.group_committed, context_next.group_active};
      4'd3:    beam_read_data = {work.context_completed, context_next.sequence_number};
      4'd4:    beam_read_data = {work.context_consumed, context_next.issued_words};
      4'd5:    beam_read_data = context_next.tokens[40:9];
      4'd6:    beam_read_data = {context_next.flush_count, voted_link_write_outstanding[phase*8 +: 8], 1'b0,
                                 7'(context_next.want_count - voted_link_pop[phase*7 +: 7])};
      4'd7:    beam_read_data = 32'(context_next.scrub_index);
      4'd8:    beam_read_data = 32'(context_next.group_failed);
      default: beam_read_data = 32'd0;
    endcase
    if (!host_is_beam)
      beam_read_data = 32'd0;

    if (host_register && work.host_beam == phase) begin
      if (!work.host_write) begin
        work_next.host_response.valid     = 1'b1;
        work_next.host_response.read_data = beam_read_data;
      end else if (host_is_beam && host_local[3:0] == 4'd0)
        context_next.increment = work.host_data[25:0];
      else if (host_is_beam && host_local[3:0] == 4'd1)
        context_next.burst = work.host_data[15:0];
      next.host_pending = 1'b0;
    end

    // host reads of RAM fields, in a cycle when the sequencer issues no read itself
    if (host_ram_read) begin
      // a word that the clear has still to write reads as it will be written
      if (host_read_now && host_read_step && host_read_blank) begin
        work_next.host_response.valid = 1'b1;
        next.host_pending             = 1'b0;
      end else if (!voted.host_issued && host_read_step) begin
        if (host_is_queue) begin
          work_next.queue_read_address = {work.host_beam, host_queue};
          next.host_queue_pipe[0]      = 1'b1;
        end else if (host_is_group) begin
          work_next.group_read_address = {work.host_beam, host_group};
          next.host_group_pipe[0]      = 1'b1;
        end else begin
          work_next.terminal_read_address = {work.host_beam, host_slot};
          next.host_terminal_pipe[0]      = 1'b1;
        end
        next.host_issued = 1'b1;
      end
      if (voted.host_queue_pipe[2] || voted.host_terminal_pipe[2] || voted.host_group_pipe[2]) begin
        work_next.host_response.valid     = 1'b1;
        work_next.host_response.read_data = host_field_data;
        next.host_pending                 = 1'b0;
      end
    end

    // refresh walker: group g is due at epoch g * 128, counted from the end of the RAM clear
    if (voted.init_done)
      next.epoch = voted.epoch + 1'b1;
    if (voted.init_done && voted.epoch[6:0] == 7'd0) begin
      refresh_pending_next = '1;
      next.refresh_group   = voted.epoch[10:7];
    end

    scrub_pending_next = scrub_pending_next | scrub_request;

    // link return FIFO pushes; the selected head settles again after a push to an empty FIFO
    if (voted.link_settle != 2'd0 && next.link_settle == voted.link_settle)
      next.link_settle = voted.link_settle - 2'd1;
    for (int k = 0; k < 4; k++)
      if (link_return_valid[k]) begin
        link_push_next[k*7 +: 7] = voted_link_push[k*7 +: 7] + 7'd1;
        if (k == int'(voted.link_select) && link_pop_next[k*7 +: 7] == voted_link_push[k*7 +: 7])
          next.link_settle = 2'd3;
      end
    if (!link_waiting[link_select] && link_waiting != '0) begin
      next.link_select = link_waiting[0] ? 2'd0 : link_waiting[1] ? 2'd1 : link_waiting[2] ? 2'd2 : 2'd3;
      next.link_settle = 2'd3;
    end

    // capture a host request for this group
    if (host_request.valid && host_request.address[23:20] == REGION_ENGINE
        && host_request.address[19:19] == 1'(FIRST_BEAM / 4)) begin
      next.host_pending      = 1'b1;
      next.host_issued       = 1'b0;
      work_next.host_write   = host_request.write;
      work_next.host_beam    = host_request.address[18:17];
      work_next.host_address = host_request.address[16:0];
      work_next.host_data    = host_request.write_data;
    end

    // A refresh writes its own copy of the record, because the next group's read lands
    // in the working record in the same cycle.
    work_next.refresh_record        = work.group_work;
    work_next.refresh_record.tokens = group_sum[36:0];
    work_next.refresh_written       = refresh_write;

    // a link FIFO error at the pop takes the place of any other report
    if (link_error) begin
      error_event  = 1'b1;
      error_single = link_error_single;
      error_beam   = link_select;
      error_word   = {RAM_LINK, 4'd0, work.link_head_address};
    end
    if (error_event) begin
      corrected_next[error_beam]   = error_single;
      uncorrected_next[error_beam] = !error_single;
      error_address_next = error_word;
    end

    // gather the per-beam fields
    // take enqueues into the holding registers
    for (int k = 0; k < 4; k++)
      if (enqueue_valid[k] && enqueue_ready[k]) begin
        enqueue_held_next[k] = 1'b1;
        held_next[k*$bits(enqueue_t) +: $bits(enqueue_t)] = enqueue[k];
      end

    next.room_retry             = room_retry_next;
    next.enqueue_held           = enqueue_held_next;
    next.enqueue_turn           = enqueue_turn_next;
    next.decide_wanted          = decide_wanted_next;
    next.post_active_set        = post_active_set_next;
    next.post_active_clear      = post_active_clear_next;
    next.post_failed            = post_failed_next;
    next.post_committed_set     = post_committed_set_next;
    next.post_committed_clear   = post_committed_clear_next;
    next.post_flush             = post_flush_next;
    next.post_group             = post_group_next;
    next.scrub_pending          = scrub_pending_next;
    next.link_push              = link_push_next;
    next.link_pop               = link_pop_next;
    next.refresh_pending        = refresh_pending_next;
    next.dequeue_valid          = dequeue_valid_next;
    next.link_write_valid       = link_write_valid_next;
    next.link_write_outstanding = link_write_outstanding_next;
    work_next.corrected_pulse     = corrected_next;
    work_next.uncorrected_pulse   = uncorrected_next;
    work_next.error_word          = error_address_next;
    work_next.refresh_event       = refresh_event_next;
    work_next.refresh_event_group = refresh_group_next;
    work_next.scrub_done          = scrub_done_next;
    work_next.dequeue             = dequeue_next;
    work_next.link_write          = link_write_next;

    // link FIFO head, decoded for the selected beam
    work_next.link_head         = link_read_data;
    work_next.link_head_single  = link_single_error;
    work_next.link_head_double  = link_double_error;
    work_next.link_head_address = link_read_word_address;
  end

`ifndef SYNTHESIS
  // Testbench view of the sequencer, one per beam (probe[k].view), from this copy's voted
  // state. Nothing in the design reads it. Each flag marks the cycle of its event, and the
  // decision tokens are those the start tests, from the beam's last service.
  logic probe_start;

  assign probe_start = !reset_any && voted.step == SEQ_IDLE && next.step == SEQ_WAIT;

  for (genvar k = 0; k < GROUP_BEAMS; k++) begin : probe
    /* verilator lint_off UNUSEDSIGNAL */
    engine_probe_t view;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      view           = '0;
      view.service   = !reset_any && phase == 2'(k);
      view.consumed  = work.context_consumed;
      view.completed = work.context_completed;
      view.increment = context_next.increment;
      view.burst     = context_next.burst;

      view.enqueue      = probe_start && next.resume == SEQ_ENQUEUE_UPDATE && held_beam == 2'(k);
      view.enqueue_word = enqueue_chosen;

      view.link        = probe_start && next.resume == SEQ_LINK_UPDATE && voted.link_select == 2'(k);
      view.link_queue  = work.link_head.queue;
      view.link_length = work.link_head.next_length;
      view.link_failed = work.link_head.failed;

      view.refresh       = !reset_any && work.refresh_event[k];
      view.refresh_group = work.refresh_event_group[k*4 +: 4];

      view.decision = probe_start && next.resume == SEQ_DEQUEUE_GROUP && phase == 2'(k);
      view.tokens   = served.tokens;

      view.commit       = !reset_any && commit && voted.op_beam == 2'(k);
      view.dequeue_word = dequeue_word;
      view.room_wait    = !reset_any && voted.step == SEQ_DEQUEUE_COMMIT && context_turn
                        && fifo_room < 16'(head_words) && voted.op_beam == 2'(k);
      view.ended        = !reset_any && voted.step == SEQ_IDLE && voted.deciding
                        && voted.op_beam == 2'(k);
    end
  end
`endif

  // state register
  function automatic group_state_t reset_state();
    group_state_t value;
    value             = '0;
    value.step        = SEQ_INIT;
    value.resume      = SEQ_IDLE;
    value.blank_clear = 1'b1;
    return value;
  endfunction

  // core reset: keep a blank clear not yet finished
  function automatic group_state_t core_reset_state(input logic blank_clear);
    group_state_t value;
    value             = reset_state();
    value.blank_clear = blank_clear;
    return value;
  endfunction

`ifdef HQOS_UPSET
  // Cycle-by-cycle views of each beam's shaper for the testbench. A context word holds the
  // tokens of its beam's last service cycle, so the cycles since then are added here.
  logic signed [40:0] beam_tokens [GROUP_BEAMS];
  logic [15:0]        beam_burst [GROUP_BEAMS];

  always_comb
    for (int k = 0; k < GROUP_BEAMS; k++) begin
      beam_context_t word;
      logic [1:0]    since;
      logic [41:0]   sum;
      word          = beam_context_t'(context_memory[k]);
      since         = 2'(voted.phase - 2'(k)) - 2'd1;
      sum           = {word.tokens[40], word.tokens} + 42'(word.increment) * 42'(since);
      beam_tokens[k] = ($signed(sum) > $signed({2'b00, word.burst, 24'd0})) ? {1'b0, word.burst, 24'd0} : sum[40:0];
      beam_burst[k]  = word.burst;
    end

  logic [GROUP_STATE_WIDTH-1:0] upset_mask;
  assign upset_mask = upset_strobe ? (GROUP_STATE_WIDTH'(1) << upset_index) : '0;
`endif

  always_ff @(posedge clock)
    if (power_on_reset)
      own <= reset_state();
    else if (reset)
      own <= core_reset_state(voted.blank_clear);
    else
`ifdef HQOS_UPSET
      own <= group_state_t'(next ^ upset_mask);
`else
      own <= next;
`endif

  // Working registers are loaded before use, so only the pulses and enables seen outside and
  // the flags that steer the steps take a value at reset.
  always_ff @(posedge clock)
    if (reset_any) begin
      work                       <= work_next;
      work.double_queue          <= 1'b0;
      work.double_terminal       <= 1'b0;
      work.double_group          <= 1'b0;
      work.double_bitmap         <= 1'b0;
      work.op_terminal_fresh     <= 1'b0;
      work.op_class_fresh        <= 1'b0;
      work.op_committed          <= 1'b0;
      work.op_failed             <= 1'b0;
      work.group_fresh           <= 1'b0;
      work.refresh_written       <= 1'b0;
      work.link_head_single      <= 1'b0;
      work.link_head_double      <= 1'b0;
      work.queue_write_enable    <= 1'b0;
      work.terminal_write_enable <= 1'b0;
      work.group_write_enable    <= 1'b0;
      work.bitmap_write_enable   <= 1'b0;
      work.host_response         <= '0;
      work.corrected_pulse       <= '0;
      work.uncorrected_pulse     <= '0;
      work.error_word            <= '0;
      work.refresh_event         <= '0;
      work.refresh_event_group   <= '0;
      work.scrub_done            <= '0;
      work.dequeue               <= '0;
      work.link_write            <= '0;
    end else
      work <= work_next;

  // held enqueues are arguments, loaded from the port and never voted
  always_ff @(posedge clock)
    held_enqueue <= held_next;

  assign state       = own;
  assign framer_pick = work.framer_pick;

  // each lane's beam number is fixed
  for (genvar k = 0; k < GROUP_BEAMS; k++) begin : lane
    dequeue_t word;

    assign word       = dequeue_t'(work.dequeue[k*$bits(dequeue_t) +: $bits(dequeue_t)]);
    assign dequeue[k] = {BEAM_WIDTH'(FIRST_BEAM + k), word[$bits(dequeue_t)-BEAM_WIDTH-1:0]};
  end
  assign link_write         = work.link_write;
  assign host_response      = work.host_response;
  assign corrected_pulse    = work.corrected_pulse;
  assign uncorrected_pulse  = work.uncorrected_pulse;
  assign error_address      = work.error_word;
  assign refresh_event      = work.refresh_event;
  assign refresh_group      = work.refresh_event_group;
  assign scrub_done         = work.scrub_done;
  assign host_field_address = work.host_address;

  assign queue_write_enable    = work.queue_write_enable;
  assign queue_write_address   = work.queue_write_address;
  assign queue_write_data      = work.queue_work;
  assign queue_read_address    = work.queue_read_address;
  assign terminal_write_enable  = work.terminal_write_enable;
  assign terminal_write_address = work.terminal_write_address;
  assign terminal_write_data    = work.terminal_work;
  assign terminal_read_address  = work.terminal_read_address;
  assign group_write_enable    = work.group_write_enable;
  assign group_write_address   = work.group_write_address;
  assign group_write_data      = work.refresh_written ? work.refresh_record : work.group_work;
  assign group_read_address    = work.group_read_address;
  assign bitmap_write_enable   = work.bitmap_write_enable;
  assign bitmap_write_address  = work.bitmap_write_address;
  assign bitmap_write_data     = work.bitmap_work;
  assign bitmap_read_address   = work.bitmap_read_address;
endmodule
