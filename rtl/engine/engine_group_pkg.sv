// Engine group records and sequencer state

package engine_group_pkg;
  import hqos_pkg::*;
  import engine_pkg::*;

  localparam int GROUP_BEAMS = 4;

  // banked RAM geometry, beam in the upper address bits
  localparam int QUEUE_FULL_WIDTH     = 12;
  localparam int TERMINAL_DEPTH       = 1024;
  localparam int TERMINAL_WIDTH_ADDR  = 10;
  localparam int GROUP_DEPTH          = 64;
  localparam int GROUP_ADDRESS_WIDTH  = 6;
  localparam int MAP_DEPTH            = 1024;
  localparam int MAP_ADDRESS_WIDTH    = 10;
  localparam int TERMINAL_DATA_WIDTH  = 126;
  localparam int GROUP_DATA_WIDTH     = 119;

  // the clear writes one queue record a cycle
  localparam int INIT_LAST   = 4095;

  typedef struct packed {
    logic [36:0]           tokens;
    logic [27:0]           increment;
    logic [19:0]           burst;
    logic                  current_valid;
    logic                  waiting;
    logic [SLOT_WIDTH-1:0] current;
    logic [SLOT_WIDTH-1:0] pointer;
    logic [15:0]           summary;
  } group_record_t;

  // per-beam context, held in each copy's own LUT RAM and voted on every read
  typedef struct packed {
    logic [40:0]            tokens;
    logic [25:0]            increment;
    logic [15:0]            burst;
    logic [15:0]            sequence_number;
    logic [15:0]            issued_words;
    logic [8:0]             room_wait;
    logic [6:0]             want_count;
    logic [15:0]            flush_count;
    logic [GROUPS-1:0]      group_active;
    logic [GROUPS-1:0]      group_committed;
    logic [GROUPS-1:0]      group_failed;
    logic [GROUP_WIDTH-1:0] committed_pointer;
    logic [GROUP_WIDTH-1:0] excess_pointer;
    logic [9:0]             scrub_index;
  } beam_context_t;

  localparam int CONTEXT_WIDTH = $bits(beam_context_t);

  typedef enum logic [4:0] {
    SEQ_INIT,
    SEQ_IDLE,
    SEQ_WAIT,
    SEQ_ENQUEUE_UPDATE,
    SEQ_LINK_UPDATE,
    SEQ_REFRESH_UPDATE,
    SEQ_SCRUB_WRITE,
    SEQ_HOST_UPDATE,
    SEQ_DEQUEUE_GROUP,
    SEQ_DEQUEUE_SEARCH_FIRST,
    SEQ_DEQUEUE_SEARCH_SECOND,
    SEQ_DEQUEUE_TERMINAL,
    SEQ_DEQUEUE_QUEUE,
    SEQ_DEQUEUE_TEST,
    SEQ_DEQUEUE_COMMIT,
    SEQ_DEQUEUE_UNLINK,
    SEQ_DEQUEUE_UNLINK_WRITE,
    SEQ_FAIL
  } group_step_t;

  // feedback state, voted in every copy every cycle
  typedef struct packed {
    group_step_t                    step;
    group_step_t                    resume;
    logic [1:0]                     phase;
    logic [1:0]                     op_beam;
    logic                           init_done;
    logic                           blank_clear;
    logic [11:0]                    init_index;
    logic                           deciding;
    logic                           enqueue_busy;
    logic [GROUP_BEAMS-1:0]         enqueue_held;
    logic [GROUP_BEAMS-1:0]         enqueue_turn;
    logic [GROUP_BEAMS-1:0]         decide_wanted;
    logic                           activation_pending;
    logic [1:0]                     activation_count;
    logic [EPOCH_WIDTH-1:0]         epoch;
    logic [GROUP_BEAMS-1:0]         refresh_pending;
    logic [GROUP_WIDTH-1:0]         refresh_group;
    logic [GROUP_BEAMS-1:0]         scrub_pending;
    logic [GROUP_BEAMS-1:0]         room_retry;
    logic [GROUP_BEAMS-1:0]         post_active_set;
    logic [GROUP_BEAMS-1:0]         post_active_clear;
    logic [GROUP_BEAMS-1:0]         post_failed;
    logic [GROUP_BEAMS-1:0]         post_committed_set;
    logic [GROUP_BEAMS-1:0]         post_committed_clear;
    logic [GROUP_BEAMS-1:0]         post_flush;
    logic [GROUP_BEAMS*4-1:0]       post_group;
    logic [GROUP_BEAMS*7-1:0]       link_push;
    logic [GROUP_BEAMS*7-1:0]       link_pop;
    logic [1:0]                     link_select;
    logic [1:0]                     link_settle;
    logic [GROUP_BEAMS*8-1:0]       link_write_outstanding;
    logic [GROUP_BEAMS-1:0]         dequeue_valid;
    logic [GROUP_BEAMS-1:0]         link_write_valid;
    logic [2:0]                     queue_pipe;
    logic [2:0]                     terminal_pipe;
    logic [2:0]                     group_pipe;
    logic [2:0]                     bitmap_pipe;
    logic                           host_pending;
    logic                           host_issued;
    logic [2:0]                     host_queue_pipe;
    logic [2:0]                     host_terminal_pipe;
    logic [2:0]                     host_group_pipe;
  } group_state_t;

  localparam int GROUP_STATE_WIDTH = $bits(group_state_t);

`ifndef SYNTHESIS
  // testbench view of one beam, each flag set in the cycle of its event
  typedef struct packed {
    logic                    service;      // beam under service, the fields below are valid
    logic [15:0]             consumed;     // framer counts this service uses
    logic [15:0]             completed;
    logic [25:0]             increment;    // shaper settings written back by this service
    logic [15:0]             burst;
    logic                    enqueue;      // held enqueue taken by the sequencer
    enqueue_t                enqueue_word;
    logic                    link;         // link return taken by the sequencer
    logic [QUEUE_WIDTH-1:0]  link_queue;
    logic [LENGTH_WIDTH-1:0] link_length;
    logic                    link_failed;
    logic                    refresh;      // group record refreshed
    logic [GROUP_WIDTH-1:0]  refresh_group;
    logic                    decision;     // decision starts with these tokens
    logic [40:0]             tokens;
    logic                    commit;       // decision sends this word
    dequeue_t                dequeue_word;
    logic                    room_wait;    // decision gives up for FIFO room
    logic                    ended;        // decision left the sequencer in the previous cycle
  } engine_probe_t;
`endif

  // terminal word with only the host-written fields kept
  function automatic logic [TERMINAL_DATA_WIDTH-1:0] terminal_configuration(input logic [TERMINAL_DATA_WIDTH-1:0] word);
    terminal_word_t mask;
    mask                 = '0;
    mask.quantum         = '1;
    mask.class_quantum_1 = '1;
    mask.class_quantum_2 = '1;
    mask.class_quantum_3 = '1;
    mask.parent_group    = '1;
    mask.in_use          = '1;
    mask.terminal_id     = '1;
    return word & mask;
  endfunction

  function automatic logic [GROUP_DATA_WIDTH-1:0] group_configuration(input logic [GROUP_DATA_WIDTH-1:0] word);
    group_record_t mask;
    mask           = '0;
    mask.increment = '1;
    mask.burst     = '1;
    return word & mask;
  endfunction
endpackage
