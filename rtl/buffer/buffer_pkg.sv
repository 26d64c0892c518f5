// Buffer formats and sizes

package buffer_pkg;
  import hqos_pkg::*;

  // ingress beat into the write side
  typedef struct packed {
    logic                      start;
    logic                      finish;
    logic                      good;
    logic [63:0]               data;
    logic [2:0]                last_bytes;
    logic [TERMINAL_WIDTH-1:0] terminal;
    logic [CLASS_WIDTH-1:0]    class_id;
    logic [LENGTH_WIDTH-1:0]   length;
  } ingress_beat_t;

  // cells of a packet dropped after it was stored
  typedef struct packed {
    logic [BEAM_WIDTH-1:0]       charged_beam;
    logic [CELL_COUNT_WIDTH-1:0] cells;
    cell_pointer_t               head;
  } packet_free_t;

  // charge transfer between beams
  typedef struct packed {
    logic [BEAM_WIDTH-1:0] from_beam;
    logic [BEAM_WIDTH-1:0] to_beam;
    logic [15:0]           cells;
  } charge_move_t;

  // link word offsets inside a cell slot
  localparam logic [3:0] LINK_OFFSET = 4'd8;

  // cache geometry and hysteresis
  localparam int CACHE_ADDR_WIDTH = 10;
  localparam int CACHE_DEPTH      = 1 << CACHE_ADDR_WIDTH;
  localparam int SPILL_START      = 768;
  localparam int SPILL_STOP       = 512;
  localparam int REFILL_START     = 128;
  localparam int REFILL_STOP      = 384;
  localparam int FREE_LISTS       = 2;

  // read words allowed in flight, below the return FIFO depth
  localparam int RETURN_ADDR_WIDTH = 9;
  localparam int READ_CREDIT       = 480;
  localparam int TRACK_ADDR_WIDTH  = 6;

  // requesters of SRAM reads
  localparam int REQUESTER_WIDTH = 4;
  localparam logic [3:0] REQUESTER_LIST0 = 4'd9;
  localparam logic [3:0] REQUESTER_LIST1 = 4'd10;

  // read contexts: one per engine, then one for packets dropped at dispatch
  localparam int CONTEXTS      = BEAMS + 1;
  localparam int CONTEXT_WIDTH = 4;

  // every requester, contexts first, then the free lists
  localparam int REQUESTERS = CONTEXTS + FREE_LISTS;

  // cell reads waiting for the command arbiter
  // A second slot lets the next cell read be decoded while the present one
  // is granted, so the reads of different contexts follow each other at the
  // arbiter's grant rate. More slots measured no faster.
  localparam int REQUEST_SLOTS      = 2;
  localparam int REQUEST_SLOT_WIDTH = 1;

  typedef enum logic [1:0] {
    READ_DATA      = 2'd0,
    READ_LINK_PAIR = 2'd1,
    READ_LINK_ALL  = 2'd2,
    READ_ABORT     = 2'd3
  } read_kind_t;

  // request to the command arbiter
  typedef struct packed {
    logic          write;
    cell_pointer_t pointer;
    logic [3:0]    offset;
    logic [3:0]    count;
    logic [63:0]   data;
  } cell_command_t;

  // read bookkeeping, one entry per read burst
  typedef struct packed {
    logic [REQUESTER_WIDTH-1:0] requester;
    read_kind_t                 kind;
    logic                       start;
    logic                       finish;
    logic [2:0]                 last_bytes;
    cell_pointer_t              pointer;
    logic [3:0]                 offset;
    logic [3:0]                 count;
  } read_track_t;

  // command fields protected on their way to the SRAM clock domain
  typedef struct packed {
    logic                       write;
    logic [3:0]                 count;
    logic [SRAM_ADDR_WIDTH-1:0] address;
  } sram_control_t;

  localparam int CONTROL_WIDTH       = $bits(sram_control_t);
  localparam int CONTROL_CHECK_WIDTH = secded_pkg::check_width(CONTROL_WIDTH);

  // element of the ordered command stream
  typedef struct packed {
    logic [CONTROL_CHECK_WIDTH-1:0] control_check;
    sram_control_t                  control;
    logic [2:0][SRAM_CHECK_WIDTH-1:0] check;
    logic [63:0]                    data;
  } sram_command_t;

  typedef enum logic [1:0] {
    LINK_OK       = 2'd0,
    LINK_NEED_ALL = 2'd1,
    LINK_FAIL     = 2'd2
  } link_status_t;

  // resolved link word for one requester
  typedef struct packed {
    link_status_t status;
    logic         voted;
    link_word_t   value;
  } link_result_t;

  // data words of the next cell, at most eight
  function automatic logic [3:0] cell_words(input logic [LENGTH_WIDTH-1:0] remaining);
    return remaining > 11'd64 ? 4'd8 : 4'((remaining + 11'd7) >> 3);
  endfunction

  // record builders
  function automatic link_word_t make_link(input logic next_valid, input logic next_starts_packet,
                                           input logic [LENGTH_WIDTH-1:0] next_length,
                                           input cell_pointer_t next, input cell_pointer_t own);
    link_word_t link;
    link                    = '0;
    link.next_valid         = next_valid;
    link.next_starts_packet = next_starts_packet;
    link.next_length        = next_length;
    link.next               = next;
    link.own                = own;
    return link;
  endfunction

  function automatic cell_command_t make_command(input logic write, input cell_pointer_t pointer,
                                                 input logic [3:0] offset, input logic [3:0] count,
                                                 input logic [63:0] data);
    cell_command_t command;
    command.write   = write;
    command.pointer = pointer;
    command.offset  = offset;
    command.count   = count;
    command.data    = data;
    return command;
  endfunction

  function automatic read_track_t make_track(input logic [REQUESTER_WIDTH-1:0] requester,
                                             input read_kind_t kind, input logic start, input logic finish,
                                             input logic [2:0] last_bytes, input cell_pointer_t pointer,
                                             input logic [3:0] offset, input logic [3:0] count);
    read_track_t track;
    track.requester  = requester;
    track.kind       = kind;
    track.start      = start;
    track.finish     = finish;
    track.last_bytes = last_bytes;
    track.pointer    = pointer;
    track.offset     = offset;
    track.count      = count;
    return track;
  endfunction

  function automatic cell_pointer_t make_pointer(input logic [TAG_WIDTH-1:0] tag,
                                                 input logic [CELL_WIDTH-1:0] index);
    cell_pointer_t pointer;
    pointer.tag   = tag;
    pointer.index = index;
    return pointer;
  endfunction

  // charge operations
  typedef enum logic [3:0] {
    CHARGE_ADMIT    = 4'd0,
    CHARGE_RELEASE  = 4'd1,
    CHARGE_FREE     = 4'd2,
    CHARGE_SUBTRACT = 4'd3,
    CHARGE_ADD      = 4'd4,
    CHARGE_RESERVE  = 4'd5,
    CHARGE_MAXIMUM  = 4'd6,
    CHARGE_READ     = 4'd7,
    CHARGE_SCRUB    = 4'd8,
    CHARGE_INIT     = 4'd9
  } charge_kind_t;

  // one beam's word in the charge RAM
  typedef struct packed {
    logic [15:0] maximum;
    logic [15:0] reserve;
    logic [15:0] charge;
  } charge_word_t;

  // word address of a cell slot offset
  function automatic logic [SRAM_ADDR_WIDTH-1:0] slot_address(input logic [CELL_WIDTH-1:0] index,
                                                              input logic [3:0] offset);
    return ({3'b000, index} << 3) + ({3'b000, index} << 1) + {3'b000, index} + {15'd0, offset};
  endfunction

  // cells of a packet
  function automatic logic [CELL_COUNT_WIDTH-1:0] packet_cells(input logic [LENGTH_WIDTH-1:0] length);
    return CELL_COUNT_WIDTH'(({1'b0, length} + 12'd63) >> 6);
  endfunction

  // words of a packet
  function automatic logic [8:0] packet_words(input logic [LENGTH_WIDTH-1:0] length);
    return 9'(({1'b0, length} + 12'd7) >> 3);
  endfunction

  // cell allocation feedback state of one copy
  typedef struct packed {
    logic [15:0]                never_used;
    logic [CACHE_ADDR_WIDTH:0]  write_pointer;
    logic                       wrote;
    logic [CACHE_ADDR_WIDTH:0]  read_pointer;
    logic                       spare_valid;
    logic                       spill_valid;
    logic                       spilling;
    logic                       refilling;
    logic                       spill_list;
    cell_pointer_t [1:0]        head;
    logic [1:0][15:0]           count;
    logic [1:0][1:0]            chase;
    logic [1:0]                 chase_all;
    logic [1:0]                 chase_retry;
    logic [1:0]                 hold_valid;
    logic                       scrub_pending;
    logic [1:0]                 scrub_phase;
    logic [CACHE_ADDR_WIDTH-1:0] scrub_address;
    logic [3:0]                 audit_step;
  } cells_state_t;

  // charge accounting feedback state of one copy
  typedef struct packed {
    logic                   initialized;
    logic                   restore_defaults;
    logic [BEAM_WIDTH:0]    init_beam;
    logic [5:0]             stage;
    logic [15:0]            uncharged;
    logic [17:0]            shared_room;
    logic [15:0]            pending;
    logic [15:0]            freeing;
    logic                   move_pending;
    logic                   host_pending;
    logic                   read_pending;
    logic                   scrub_pending;
    logic [BEAM_WIDTH-1:0]  scrub_beam;
  } charge_state_t;

  // packet record between intake and drain
  typedef struct packed {
    logic                      good;
    logic                      admitted;
    logic [1:0]                reason;
    logic [BEAM_WIDTH-1:0]     beam;
    logic [TERMINAL_WIDTH-1:0] terminal;
    logic [CLASS_WIDTH-1:0]    class_id;
    logic [LENGTH_WIDTH-1:0]   length;
    logic [8:0]                beats;
  } packet_info_t;

  localparam logic [1:0] REASON_ADMITTED = 2'd0;
  localparam logic [1:0] REASON_UNMAPPED = 2'd1;
  localparam logic [1:0] REASON_REFUSED  = 2'd2;

  localparam int STAGING_ADDR_WIDTH = 9;

  // write side feedback state of one copy
  typedef struct packed {
    logic                        in_packet;
    logic                        refuse;
    logic                        overflow;
    logic [8:0]                  beats;
    logic [2:0]                  admission;
    logic                        closing;
    logic                        waiting;
    logic [STAGING_ADDR_WIDTH:0] stage_write;
    logic [STAGING_ADDR_WIDTH:0] stage_read;
    logic                        stage_raw;
    logic                        stage_valid;
    logic [2:0]                  drain;
    logic [CELL_COUNT_WIDTH-1:0] cells_left;
    logic [8:0]                  words_left;
    logic [3:0]                  word;
    logic                        following_valid;
    logic                        spare_taken;
  } write_state_t;

  // one packet being read, or walked to free its cells, as a context RAM row
  typedef struct packed {
    cell_pointer_t               current;
    cell_pointer_t               following;
    logic [LENGTH_WIDTH-1:0]     length;
    logic [LENGTH_WIDTH-1:0]     remaining;
    logic [QUEUE_WIDTH-1:0]      queue_id;
    logic [LENGTH_WIDTH-1:0]     next_length;
    logic [BEAM_WIDTH-1:0]       beam;
    logic [CELL_COUNT_WIDTH-1:0] freed;
    logic                        want_next;
    logic                        first;
    logic                        retry;
    logic                        failed;
    logic                        discard;
    logic                        link_all;
  } read_context_t;

  localparam int CONTEXT_BITS  = $bits(read_context_t);
  localparam int CONTEXT_CHECK = secded_pkg::check_width(CONTEXT_BITS + CONTEXT_WIDTH);

  // what a context waits for
  typedef logic [2:0] context_phase_t;

  localparam context_phase_t CONTEXT_IDLE    = 3'd0;
  localparam context_phase_t CONTEXT_CELL    = 3'd1;
  localparam context_phase_t CONTEXT_WAIT    = 3'd2;
  localparam context_phase_t CONTEXT_ABORT   = 3'd3;
  localparam context_phase_t CONTEXT_FREE    = 3'd4;
  localparam context_phase_t CONTEXT_RELEASE = 3'd5;

  // a new packet for a context, taken from the engine or dispatcher port
  typedef struct packed {
    cell_pointer_t               head;
    logic [LENGTH_WIDTH-1:0]     length;
    logic [QUEUE_WIDTH-1:0]      queue_id;
    logic                        want_next;
    logic [CELL_COUNT_WIDTH-1:0] cells;
    logic [BEAM_WIDTH-1:0]       beam;
  } context_start_t;

  // link result fields a context step needs
  typedef struct packed {
    link_status_t            status;
    logic                    next_valid;
    logic                    next_starts_packet;
    logic [LENGTH_WIDTH-1:0] next_length;
    cell_pointer_t           next;
  } context_result_t;

  // read side feedback state of one copy
  typedef struct packed {
    context_phase_t [CONTEXTS-1:0] phase;
    logic [CONTEXTS-1:0]           busy;
    logic [CONTEXTS-1:0]           mask;
    logic [REQUEST_SLOT_WIDTH:0]   request_count;
    logic [REQUEST_SLOT_WIDTH-1:0] request_head;
    logic [REQUEST_SLOTS-1:0]      request_link_part;
    logic [REQUEST_SLOTS-1:0]      request_has_link;
    logic                          free_valid;
    logic                          release_valid;
  } read_state_t;

  // read return pipeline control of one stage
  typedef struct packed {
    logic                       valid;
    read_kind_t                 kind;
    logic [REQUESTER_WIDTH-1:0] requester;
    logic                       start;
    logic                       finish;
    logic                       last;
    logic [1:0]                 position;
    logic [2:0]                 last_bytes;
    cell_pointer_t              pointer;
  } return_stage_t;

  // read return feedback state of one copy
  typedef struct packed {
    logic [3:0]                 position;
    logic [BEAMS-1:0]           damaged;
  } return_state_t;

  // link word fields that follow the own pointer
  localparam int LINK_FIELDS = $bits(link_word_t) - $bits(cell_pointer_t) - 11;

  // command arbiter state of one copy
  // words of one bus direction before the other may take over
  localparam int RUN_WORDS = 32;

  // cycles without a command before the bus gives up its direction
  // The direction is registered, so one quiet cycle holds it for two, which
  // covers the gap between grants of one source. A longer hold idles the
  // arbiter in the write side's steps between cells, and the staging RAM
  // then overflows at 65-byte line rate.
  localparam int QUIET_CYCLES = 1;

  typedef struct packed {
    logic                  writing;
    logic [2:0]            quiet;
    logic [5:0]            run;
    logic [9:0]            outstanding;
    logic [BEAMS-1:0]      link_mask;
    logic [BEAMS-1:0]      link_ack;
  } arbiter_state_t;

  // cycles from the address I/O register edge to the read data capture edge
  // The SRAM drives data between its first and second edge after the address,
  // and the forwarded clock and pad delays move that window past the second
  // sram_clk edge, so the capture is three edges after the address edge.
  localparam int READ_LATENCY = 3;
  localparam int READ_RETURN  = READ_LATENCY + 2;

  // SRAM sequencer state of one copy
  typedef struct packed {
    logic [2:0]                 held;
    logic                       ready;
    logic                       arriving;
    logic                       decoded;
    logic [2:0]                 available;
    logic [1:0]                 write_slot;
    logic [1:0]                 read_slot;
    logic                       last;
    logic [3:0]                 word;
    logic                       access_valid;
    logic                       access_write;
    logic [1:0]                 write_delay;
    logic [READ_RETURN:0]       read_delay;
    logic                       started;
    logic                       enabled;
  } sram_state_t;

  // event counters of the host sub-map, in register order
  localparam int COUNTERS = 12;

  // host register state of one copy
  typedef struct packed {
    logic [3:0]                 read_pending;
    logic                       response_valid;
  } register_state_t;
endpackage
