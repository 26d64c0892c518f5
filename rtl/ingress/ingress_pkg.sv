// Ingress receiver constants and records

package ingress_pkg;

  // link words
  localparam logic [15:0] TRAINING_A     = 16'h1248;
  localparam logic [15:0] TRAINING_B     = 16'hEDB7;
  localparam logic [15:0] START_OF_FRAME = 16'hD5FB;

  // DELAYF sweep and alignment in rx_clk cycles, each step ending in the cycle after the count
  // reaches 2^BIT (the verify step at 2^VERIFY_BIT + 2^VERIFY_SETTLE_BIT)
  // The lanes are evaluated and centred one at a time, two and four cycles a lane, and the
  // evaluation ends with its last lane.
  localparam int LOAD_BIT          = 3;
  localparam int CENTRE_BIT        = 4;
  localparam int SETTLE_BIT        = 3;
  localparam int MEASURE_BIT       = 8;
  localparam int STEP_BIT          = 1;
  localparam int CENTRE_STEP_BIT   = 2;
  localparam int ALIGN_BIT         = 4;
  localparam int VERIFY_SETTLE_BIT = 2;
  localparam int VERIFY_BIT        = 6;
  localparam int QUICK_BIT         = 12;
  localparam int GARBAGE_BIT       = 5;

  // centred taps closer than this leave the order of a lane pair 4 bits apart open
  localparam int TIE_TAPS = 24;

  // training words in both orders that must come before a start of frame settling an open lane
  // order, 2^QUIET_BIT + 2^QUIET_STOP_BIT (1,040) for more than any frame holds, or 2^FRESH_BIT at
  // the first start of frame after full training
  localparam int QUIET_BIT      = 10;
  localparam int QUIET_STOP_BIT = 4;
  localparam int FRESH_BIT      = 5;

  // the other order of an open lane pair, bit 2 of every lane's offset
  localparam logic [11:0] SWAP_OFFSETS = 12'b100_100_100_100;

  // Lane pair vectors hold one bit for each ordered pair of different lanes (r, k), which
  // pair_index places at 3r + k, less one where k is above r.
  function automatic int pair_index(input int r, input int k);
    return 3 * r + (k > r ? k - 1 : k);
  endfunction

  // link phases, one hot
  localparam int PHASES        = 10;
  localparam int LINK_LOAD        = 0;
  localparam int LINK_SETTLE      = 1;
  localparam int LINK_MEASURE     = 2;
  localparam int LINK_EVALUATE    = 3;
  localparam int LINK_STEP        = 4;
  localparam int LINK_CENTRE_LOAD = 5;
  localparam int LINK_CENTRE_STEP = 6;
  localparam int LINK_ALIGN       = 7;
  localparam int LINK_VERIFY      = 8;
  localparam int LINK_LOCKED      = 9;

  // frame phases, one hot
  localparam int FRAMES        = 6;
  localparam int FRAME_HUNT    = 0;
  localparam int FRAME_HEADER1 = 1;
  localparam int FRAME_HEADER2 = 2;
  localparam int FRAME_PAYLOAD = 3;
  localparam int FRAME_CRC1    = 4;
  localparam int FRAME_CRC2    = 5;

  // alignment, deskew and framing control that each copy feeds back, voted every cycle
  typedef struct packed {
    logic [PHASES-1:0] phase;
    logic [12:0] count;
    logic [6:0]  tap;
    logic [3:0]  clean;
    logic [27:0] run_length;
    logic [27:0] best_length;
    logic [27:0] best_start;
    logic [27:0] first_unclean;
    logic [3:0]  lane_done;
    logic [11:0] arrival_order;
    logic [7:0]  last_offset;
    logic [3:0]  last_clean;
    logic [11:0] select;
    logic        ambiguous;
    logic        swap;
    logic        fresh;
    logic        proven;
    logic [10:0] quiet;
    logic [FRAMES-1:0] frame;
    logic [9:0]  words_left;
    logic        last_word;
    logic [1:0]  position;
    logic        accept;
    logic        gap_error;
    logic [3:0]  failures;
    logic        quick;
    logic        trained;
    logic [2:0]  idle_seen;
    logic [1:0]  attempts;
    logic        crc_event;
    logic        gap_event;
    logic        length_event;
    logic        retrain_event;
    logic        align_event;
  } link_feedback_t;

  // working registers of one copy, loaded every cycle from voted state and never voted
  typedef struct packed {
    logic        phase_empty;
    logic        fail_pending;
    logic        resume;
    logic        tap_last;
    logic        eye_narrow;
    logic        load;
    logic [3:0]  move;
    logic        first_word;
    logic [PHASES-1:0] ending;
    logic        verify_check;
    logic [3:0]  lane_clear;
    logic        lane_rotate;
    logic        evaluate_step;
    logic        order_capture;
    logic        centre_step;
    logic        settle_armed;
    logic        order_open;
    logic        quick_done;
    logic        gap_count;
    logic        hold_count;
    logic        wait_open;
    logic [6:0]  tap_next;
    logic [3:0]  tap_match;
    logic [6:0]  run_step;
    logic [6:0]  run_start;
    logic        lane_clean;
    logic        take_run;
    logic        mark_unclean;
    logic        first_eye;
    logic [6:0]  centre;
  } link_working_t;

  // alignment, deskew and framing control, one copy
  typedef struct packed {
    link_feedback_t feedback;
    link_working_t  working;
  } link_state_t;

  // link control fields that leave the copies, voted once by their consumers
  typedef struct packed {
    logic [PHASES-1:0] phase;
    logic [27:0]       best_start;
    logic [11:0]       arrival_order;
    logic              load;
    logic [3:0]        move;
    logic [11:0]       select;
    logic [FRAMES-1:0] frame;
    logic              last_word;
    logic [1:0]        position;
    logic              first_word;
    logic              accept;
    logic              quick;
    logic              order_open;
    logic [4:0]        events;
  } link_output_t;

  function automatic link_output_t outputs_of(input link_state_t state);
    return {state.feedback.phase, state.feedback.best_start, state.feedback.arrival_order,
            state.working.load, state.working.move, state.feedback.select, state.feedback.frame,
            state.feedback.last_word, state.feedback.position, state.working.first_word,
            state.feedback.accept, state.feedback.quick, state.working.order_open,
            state.feedback.align_event,
            state.feedback.retrain_event, state.feedback.length_event, state.feedback.gap_event,
            state.feedback.crc_event};
  endfunction

  // data path flags seen by the link control
  typedef struct packed {
    logic [3:0]  alternating;
    logic [7:0]  offset;
    logic [3:0]  steady;
    logic [11:0] order;
    logic        aligned;
    logic [11:0] candidate;
    logic        ambiguous;
    logic        stray;
    logic        quiet_word;
    logic        start_taken;
    logic        start_other;
    logic [9:0]  length_words;
    logic        length_single;
    logic        length_short;
    logic        length_zero;
    logic        start_of_frame;
    logic        training;
    logic        crc_valid;
    logic        crc_good;
  } link_input_t;

  // clock monitor phases in ref_clk
  localparam logic [2:0] MONITOR_WATCH   = 3'd0;
  localparam logic [2:0] MONITOR_STOP    = 3'd1;
  localparam logic [2:0] MONITOR_RESET   = 3'd2;
  localparam logic [2:0] MONITOR_RELEASE = 3'd3;
  localparam logic [2:0] MONITOR_START   = 3'd4;
  localparam logic [2:0] MONITOR_RUN     = 3'd5;

  localparam int HEARTBEAT_BIT    = 4;
  localparam int PRESENT_CHANGES  = 32;
  localparam int SEQUENCE_CYCLES  = 4;
  localparam int START_CYCLES     = 16;

  // clock monitor and edge-clock start sequencer, one copy
  typedef struct packed {
    logic [2:0] phase;
    logic       stop;
    logic       divider_reset;
    logic       hold;
    logic [4:0] count;
    logic [4:0] gap;
    logic [5:0] seen;
    logic       heartbeat_last;
    logic       command_last;
    logic       loss_event;
    logic       keep_taps;
  } monitor_state_t;

  // Dropped FIFO entries are counted in rx_clk and added to their core counter at each visit of
  // its word, at most about 17 core cycles apart, in which at most 24 entries can drop.
  localparam int OVERFLOW_WIDTH = 6;

  // dual-clock FIFO entry: a header entry or a data beat
  // The bytes in a packet's last beat follow from the length in its header entry.
  typedef struct packed {
    logic        header;
    logic        finish;
    logic        good;
    logic [63:0] data;
  } fifo_entry_t;

  // beat towards the buffer write side
  typedef struct packed {
    logic                                  start;
    logic                                  finish;
    logic                                  good;
    logic [63:0]                           data;
    logic [2:0]                            last_bytes;
    logic [hqos_pkg::TERMINAL_WIDTH-1:0]   terminal;
    logic [hqos_pkg::CLASS_WIDTH-1:0]      class_id;
    logic [hqos_pkg::LENGTH_WIDTH-1:0]     length;
  } ingress_beat_t;

  // register indexes, address[7:0] in the ingress region
  localparam logic [7:0] REGISTER_STATUS         = 8'h00;
  localparam logic [7:0] REGISTER_LANE_TAPS      = 8'h01;
  localparam logic [7:0] REGISTER_LANE_SELECT    = 8'h02;
  localparam logic [7:0] REGISTER_CRC_ERRORS     = 8'h03;
  localparam logic [7:0] REGISTER_TRUNCATED      = 8'h04;
  localparam logic [7:0] REGISTER_RETRAINS       = 8'h05;
  localparam logic [7:0] REGISTER_CLOCK_LOSSES   = 8'h06;
  localparam logic [7:0] REGISTER_PACKETS        = 8'h07;
  localparam logic [7:0] REGISTER_BYTES_LOW      = 8'h08;
  localparam logic [7:0] REGISTER_BYTES_HIGH     = 8'h09;
  localparam logic [7:0] REGISTER_LENGTH_ERRORS  = 8'h0A;
  localparam logic [7:0] REGISTER_GAP_ERRORS     = 8'h0B;
  localparam logic [7:0] REGISTER_OVERFLOWS      = 8'h0C;
  localparam logic [7:0] REGISTER_ALIGN_FAILURES = 8'h0D;
  localparam logic [7:0] REGISTER_ORPHANS        = 8'h0E;
  localparam logic [7:0] REGISTER_CONTROL        = 8'h10;

  // reflected CRC-32, 16 bits a cycle, bit 0 first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 16; i++)
      value = (value >> 1) ^ ((value[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // DSCP of an IPv4 or IPv6 header, from byte 0 and bits 7:2 of byte 1
  function automatic logic [5:0] dscp_of(input logic [7:0] byte0, input logic [5:0] byte1_high);
    if (byte0[7:4] == 4'd4)
      return byte1_high;
    else if (byte0[7:4] == 4'd6)
      return {byte0[3:0], byte1_high[5:4]};
    else
      return 6'd0;
  endfunction

endpackage
