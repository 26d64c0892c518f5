// Framer formats and register map

package framer_pkg;
  import hqos_pkg::*;

  // data FIFO, one word per 8 packet bytes with its start and finish flags
  localparam int FIFO_ADDR_WIDTH = 9;
  localparam int FIFO_WORDS      = 1 << FIFO_ADDR_WIDTH;
  localparam int FIFO_WIDTH      = 66;

  // packet descriptors, one per packet in the data FIFO
  localparam int DESCRIPTOR_ADDR_WIDTH = 6;

  // A packet of L bytes holds L div 8 whole words and L mod 8 bytes in its
  // last word, so the two fields side by side are its length.
  typedef struct packed {
    logic       drop;
    logic [7:0] whole_words;
    logic [2:0] last_bytes;
  } descriptor_t;

  localparam int DESCRIPTOR_WIDTH = $bits(descriptor_t);

  localparam int COUNT_WIDTH   = 16;
  localparam int CREDIT_WIDTH  = 16;
  localparam int TIMEOUT_WIDTH = 24;

  // The balance is signed in 23 bits, which holds 64 x 65,535 bytes either
  // way, so every INITIAL_CREDITS value can be used. BYTES_SENT reads 22 bits.
  localparam int BALANCE_WIDTH = 23;
  localparam int BYTES_WIDTH   = 22;

  localparam logic [CREDIT_WIDTH-1:0]  DEFAULT_INITIAL_CREDITS = 16'd64;
  localparam logic [TIMEOUT_WIDTH-1:0] DEFAULT_TIMEOUT         = 24'd75000;

  // framer registers, address[7:0] inside the framer's window
  localparam logic [7:0] REGISTER_INITIAL_CREDITS  = 8'h00;
  localparam logic [7:0] REGISTER_CREDIT_BALANCE   = 8'h01;
  localparam logic [7:0] REGISTER_CREDITS_RECEIVED = 8'h02;
  localparam logic [7:0] REGISTER_PACKETS_SENT     = 8'h03;
  localparam logic [7:0] REGISTER_BYTES_SENT       = 8'h04;
  localparam logic [7:0] REGISTER_PACKETS_DROPPED  = 8'h05;
  localparam logic [7:0] REGISTER_PACKETS_ABORTED  = 8'h06;
  localparam logic [7:0] REGISTER_CREDIT_TIMEOUT   = 8'h07;
  localparam logic [7:0] REGISTER_STATUS           = 8'h08;
  localparam logic [7:0] REGISTER_FRAME_ERRORS     = 8'h09;
  localparam logic [7:0] REGISTER_WORDS_CONSUMED   = 8'h0A;
  localparam logic [7:0] REGISTER_NONE             = 8'h0F;

  // status bits
  localparam int STATUS_TIMEOUT_ACTIVE = 0;
  localparam int STATUS_TIMEOUT_SEEN   = 1;
  localparam int STATUS_OVERFLOW       = 2;
  localparam int STATUS_FRAME_ERROR    = 3;

  // link framing
  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD      = 8'hD5;

  // link phases
  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_HEADER  = 3'd1;
  localparam logic [2:0] PHASE_PAYLOAD = 3'd2;
  localparam logic [2:0] PHASE_CHECK   = 3'd3;
  localparam logic [2:0] PHASE_BLANK   = 3'd4;
  localparam logic [2:0] PHASE_SKIP    = 3'd5;
  localparam logic [2:0] PHASE_GAP     = 3'd6;

  // counter store of 24-bit words, a flush clears entries 0 to 6
  localparam int COUNTER_WIDTH      = 24;
  localparam int COUNTER_ADDR_WIDTH = 4;

  localparam logic [3:0] ENTRY_CONSUMED  = 4'd0;
  localparam logic [3:0] ENTRY_COMPLETED = 4'd1;
  localparam logic [3:0] ENTRY_SENT      = 4'd2;
  localparam logic [3:0] ENTRY_SENT_HIGH = 4'd3;
  localparam logic [3:0] ENTRY_DROPPED   = 4'd4;
  localparam logic [3:0] ENTRY_ABORTED   = 4'd5;
  localparam logic [3:0] ENTRY_ERRORS    = 4'd6;
  localparam logic [3:0] ENTRY_BALANCE   = 4'd7;
  localparam logic [3:0] ENTRY_APPLIED   = 4'd8;
  localparam logic [3:0] ENTRY_BYTES     = 4'd9;
  localparam logic [3:0] ENTRY_INITIAL   = 4'd10;
  localparam logic [3:0] ENTRY_TIMEOUT   = 4'd11;
  localparam logic [3:0] ENTRY_LAST_FLUSH = ENTRY_ERRORS;
  localparam logic [3:0] ENTRY_LAST       = ENTRY_TIMEOUT;

  // counter store jobs, each a run of stages of a read, an add and a write step
  localparam logic [1:0] STEP_READ  = 2'd0;
  localparam logic [1:0] STEP_ADD   = 2'd1;
  localparam logic [1:0] STEP_WRITE = 2'd2;

  localparam logic [3:0] JOB_NONE          = 4'd0;
  localparam logic [3:0] JOB_WORD          = 4'd6;
  localparam logic [3:0] JOB_RETIRE        = 4'd2;
  localparam logic [3:0] JOB_TIMEOUT_WRITE = 4'd3;
  localparam logic [3:0] JOB_START         = 4'd5;
  localparam logic [3:0] JOB_SCRUB         = 4'd1;
  localparam logic [3:0] JOB_READ          = 4'd7;
  localparam logic [3:0] JOB_ERROR         = 4'd8;
  localparam logic [3:0] JOB_REFUND        = 4'd9;
  localparam logic [3:0] JOB_CLEAR         = 4'd10;
  localparam logic [3:0] JOB_TIMEOUT_LOAD  = 4'd11;
  localparam logic [3:0] JOB_TOGGLE        = 4'd12;
  localparam logic [3:0] JOB_INITIAL       = 4'd15;

  // retire kinds
  localparam logic [1:0] RETIRE_NONE    = 2'd0;
  localparam logic [1:0] RETIRE_SENT    = 2'd1;
  localparam logic [1:0] RETIRE_DROPPED = 2'd2;
  localparam logic [1:0] RETIRE_ABORTED = 2'd3;

  // core side control, one per copy
  typedef struct packed {
    logic [FIFO_ADDR_WIDTH:0]       write_count;
    logic [DESCRIPTOR_ADDR_WIDTH:0] descriptor_count;
    logic                           request_toggle;
    logic                           request_pending;
    logic                           acknowledge_level;
  } core_state_t;

  // tx side control, one per copy
  typedef struct packed {
    logic [2:0] phase;
    logic [7:0] words_left;
    logic [3:0] nibble;
    logic       aborting;
    logic       refundable;
    logic       refund;
    logic       refund_upper;
    logic       waiting;
    logic       timing;
    logic       word_request;
    logic [1:0] retire;
    logic       error_request;
    logic       host_request;
    logic       request_level;
    logic       acknowledge_toggle;
    logic [3:0] job;
    logic [1:0] stage;
    logic [1:0] step;
    logic [3:0] walk;
    logic       clearing;
    logic       clearing_all;
    logic [1:0] background;
  } tx_state_t;

  // the part of the tx state that the single data path uses
  typedef struct packed {
    logic [2:0] phase;
    logic [7:0] words_left;
    logic [3:0] nibble;
    logic       aborting;
    logic       timing;
    logic [3:0] job;
    logic [1:0] stage;
    logic [1:0] step;
    logic [3:0] walk;
  } tx_view_t;

  // adder controls, decoded from the voted tx state
  typedef struct packed {
    logic carry;
    logic invert;
    logic credit;
    logic length;
    logic upper;
    logic host;
    logic wide;
    logic difference;
    logic clear;
  } adder_control_t;

  // credit toggle count on ref_clk, one per copy
  typedef struct packed {
    logic                    credit_level;
    logic [CREDIT_WIDTH-1:0] toggles;
  } credit_state_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic tx_view_t tx_view(input tx_state_t state);
    tx_view_t view;
    view.phase      = state.phase;
    view.words_left = state.words_left;
    view.nibble     = state.nibble;
    view.aborting   = state.aborting;
    view.timing     = state.timing;
    view.job        = state.job;
    view.stage      = state.stage;
    view.step       = state.step;
    view.walk       = state.walk;
    return view;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // counter store entry behind a register
  function automatic logic [3:0] register_entry(input logic [3:0] register);
    case (register)
      REGISTER_INITIAL_CREDITS[3:0]:  return ENTRY_INITIAL;
      REGISTER_CREDIT_BALANCE[3:0]:   return ENTRY_BALANCE;
      REGISTER_CREDITS_RECEIVED[3:0]: return ENTRY_APPLIED;
      REGISTER_PACKETS_SENT[3:0]:     return ENTRY_SENT;
      REGISTER_BYTES_SENT[3:0]:       return ENTRY_BYTES;
      REGISTER_PACKETS_DROPPED[3:0]:  return ENTRY_DROPPED;
      REGISTER_PACKETS_ABORTED[3:0]:  return ENTRY_ABORTED;
      REGISTER_CREDIT_TIMEOUT[3:0]:   return ENTRY_TIMEOUT;
      REGISTER_FRAME_ERRORS[3:0]:     return ENTRY_ERRORS;
      REGISTER_WORDS_CONSUMED[3:0]:   return ENTRY_CONSUMED;
      default:                        return ENTRY_CONSUMED;
    endcase
  endfunction

  // counter store entry of a job stage
  function automatic logic [3:0] stage_entry(input logic [3:0] job, input logic [1:0] stage,
                                             input logic [1:0] retire, input logic [3:0] request_entry,
                                             input logic [3:0] walk);
    case (job)
      JOB_WORD:          return ENTRY_CONSUMED;
      JOB_RETIRE:        return (stage == 2'd0) ? ENTRY_COMPLETED :
                                (stage == 2'd2) ? ENTRY_SENT_HIGH :
                                (retire == RETIRE_SENT) ? ENTRY_SENT :
                                (retire == RETIRE_DROPPED) ? ENTRY_DROPPED : ENTRY_ABORTED;
      JOB_ERROR:         return ENTRY_ERRORS;
      JOB_TOGGLE:        return (stage == 2'd0) ? ENTRY_APPLIED : ENTRY_BALANCE;
      JOB_START:         return (stage == 2'd0) ? ENTRY_COMPLETED :
                                (stage == 2'd1) ? ENTRY_BALANCE : ENTRY_BYTES;
      JOB_READ:          return (stage == 2'd0) ? request_entry : ENTRY_SENT_HIGH;
      JOB_INITIAL:       return (stage == 2'd1) ? ENTRY_BALANCE : ENTRY_INITIAL;
      JOB_TIMEOUT_WRITE: return ENTRY_TIMEOUT;
      JOB_TIMEOUT_LOAD:  return ENTRY_TIMEOUT;
      JOB_REFUND:        return (stage == 2'd0) ? ENTRY_BALANCE : ENTRY_BYTES;
      default:           return walk;
    endcase
  endfunction

  // value of an entry after configuration
  function automatic logic [COUNTER_WIDTH-1:0] entry_default(input logic [3:0] entry);
    case (entry)
      ENTRY_BALANCE: return COUNTER_WIDTH'({DEFAULT_INITIAL_CREDITS, 6'd0});
      ENTRY_INITIAL: return COUNTER_WIDTH'(DEFAULT_INITIAL_CREDITS);
      ENTRY_TIMEOUT: return DEFAULT_TIMEOUT;
      default:       return '0;
    endcase
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic framer_selected(input host_request_t request, input logic [BEAM_WIDTH-1:0] beam);
    return request.valid && request.address[23:20] == REGION_FRAMER &&
           request.address[19:11] == '0 && request.address[10:8] == beam;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [COUNT_WIDTH-1:0] to_gray(input logic [COUNT_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] from_gray(input logic [COUNT_WIDTH-1:0] value);
    logic [COUNT_WIDTH-1:0] binary;
    binary[COUNT_WIDTH-1] = value[COUNT_WIDTH-1];
    for (int i = COUNT_WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ value[i];
    return binary;
  endfunction

  // reflected CRC-32 over one nibble, bit 0 first
  function automatic logic [31:0] crc_nibble(input logic [31:0] crc, input logic [3:0] nibble);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 4; i++)
      value = (value >> 1) ^ (((value[0] ^ nibble[i]) != 1'b0) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction
endpackage
