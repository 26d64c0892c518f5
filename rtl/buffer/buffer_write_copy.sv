// Write side control, one copy

(* keep_hierarchy *)
module buffer_write_copy
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int W = $bits(write_state_t)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [3*W-1:0]        peers,
  output logic [W-1:0]          state,

  // ingress and map lookup
  input  logic                  ingress_valid,
  // the data field goes straight to the staging RAM
  /* verilator lint_off UNUSEDSIGNAL */
  input  ingress_beat_t         ingress_beat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  lookup_valid,
  output logic [TERMINAL_WIDTH-1:0] lookup_terminal,
  input  logic                  lookup_done,
  input  logic                  lookup_mapped,
  input  logic [BEAM_WIDTH-1:0] lookup_beam,

  // charges
  output logic                  admit_valid,
  output logic [BEAM_WIDTH-1:0] admit_beam,
  output logic [CELL_COUNT_WIDTH-1:0] admit_cells,
  input  logic                  admit_ready,
  input  logic                  result_valid,
  input  logic                  result_admitted,
  output logic                  release_valid,
  output logic [BEAM_WIDTH-1:0] release_beam,
  output logic [CELL_COUNT_WIDTH-1:0] release_cells,
  input  logic                  release_ready,

  // staging RAM and packet records
  output logic                  stage_write,
  output logic [STAGING_ADDR_WIDTH-1:0] stage_write_address,
  output logic                  stage_read,
  output logic                  stage_advance,
  output logic [STAGING_ADDR_WIDTH-1:0] stage_read_address,
  output logic                  info_write,
  output packet_info_t          info_record,
  input  logic                  info_ready,
  input  logic                  info_valid,
  input  packet_info_t          info_head,
  output logic                  info_wanted,

  // cells, commands and descriptors
  input  logic                  spare_valid,
  input  cell_pointer_t         spare_pointer,
  output logic                  spare_take,
  output logic                  request_valid,
  output logic                  request_more,
  output logic                  request_link,
  output cell_pointer_t         request_pointer,
  output logic [3:0]            request_word,
  output cell_pointer_t         request_following,
  input  logic                  request_grant,
  output logic                  descriptor_write,
  output packet_descriptor_t    descriptor_record,
  input  logic                  descriptor_ready,

  // events
  output logic                  count_admitted,
  output logic                  count_stored,
  output logic                  count_unmapped,
  output logic                  count_refused,
  output logic                  count_error
);
  localparam logic [2:0] ADMISSION_NONE    = 3'd0;
  localparam logic [2:0] ADMISSION_LOOKUP  = 3'd1;
  localparam logic [2:0] ADMISSION_REQUEST = 3'd2;
  localparam logic [2:0] ADMISSION_WAIT    = 3'd3;
  localparam logic [2:0] ADMISSION_READY   = 3'd4;

  localparam logic [2:0] DRAIN_IDLE       = 3'd0;
  localparam logic [2:0] DRAIN_DISCARD    = 3'd1;
  localparam logic [2:0] DRAIN_RELEASE    = 3'd2;
  localparam logic [2:0] DRAIN_HEAD       = 3'd3;
  localparam logic [2:0] DRAIN_CELL       = 3'd4;
  localparam logic [2:0] DRAIN_DATA       = 3'd5;
  localparam logic [2:0] DRAIN_LINK       = 3'd6;
  localparam logic [2:0] DRAIN_DESCRIPTOR = 3'd7;

  write_state_t voted, next;
  logic [W-1:0] voted_bits;

  tmr_vote #(.WIDTH(W)) voter (
    .a(peers[0 +: W]), .b(peers[W +: W]), .c(peers[2*W +: W]), .voted(voted_bits)
  );
  assign voted = write_state_t'(voted_bits);

  // Packet fields and cell pointers are loaded from the ingress beat, the
  // admission answer, the packet record or the spare cell and only written
  // out, so they are held per copy and outvoted at the ports.
  logic [TERMINAL_WIDTH-1:0]   terminal;
  logic [CLASS_WIDTH-1:0]      class_id;
  logic [LENGTH_WIDTH-1:0]     length;
  logic                        admitted;
  logic [1:0]                  reason;
  logic [BEAM_WIDTH-1:0]       admission_beam;
  logic [CELL_COUNT_WIDTH-1:0] admission_cells;
  packet_info_t                closed;
  /* verilator lint_off UNUSEDSIGNAL */
  packet_info_t                packet;
  /* verilator lint_on UNUSEDSIGNAL */
  cell_pointer_t               head, current, following;

  logic beat, starting, closing_now, stage_full, stage_pop, stage_move, stage_load, take_now;
  logic [STAGING_ADDR_WIDTH:0] stage_level;
  logic closing_good;
  logic merge_direct, merge_later, admission_free;
  packet_info_t closing_record;

  // intake
  assign beat        = ingress_valid && !reset;
  assign starting    = beat && ingress_beat.start && !ingress_beat.finish;
  assign closing_now = beat && voted.in_packet && (ingress_beat.finish || ingress_beat.start);
  assign stage_level = voted.stage_write - voted.stage_read;
  assign stage_full  = stage_level == (STAGING_ADDR_WIDTH+1)'(1 << STAGING_ADDR_WIDTH);

  assign stage_write         = beat && (voted.in_packet || starting) && !stage_full
                               && !(ingress_beat.start && ingress_beat.finish);
  assign stage_write_address = voted.stage_write[STAGING_ADDR_WIDTH-1:0];

  // the admission result joins the closed packet as soon as both exist
  assign merge_direct    = closing_now && !voted.refuse && voted.admission == ADMISSION_READY;
  assign merge_later     = voted.closing && voted.waiting && voted.admission == ADMISSION_READY;
  assign admission_free  = voted.admission == ADMISSION_NONE || merge_direct || merge_later;
  assign lookup_valid    = starting && admission_free;
  assign lookup_terminal = ingress_beat.terminal;

  // a start while a packet is open truncates the open packet
  assign closing_good = ingress_beat.finish && !ingress_beat.start && ingress_beat.good && !voted.overflow
                        && !stage_full
                        && voted.beats + 1'b1 == packet_words(length)
                        && ingress_beat.last_bytes == length[2:0];

  always_comb begin
    closing_record          = '0;
    closing_record.good     = closing_good;
    closing_record.terminal = terminal;
    closing_record.class_id = class_id;
    closing_record.length   = length;
    closing_record.beats    = voted.beats + 9'(!ingress_beat.start && !stage_full);
  end

  assign admit_beam  = admission_beam;
  assign admit_cells = admission_cells;

  assign info_write  = voted.closing && !voted.waiting && info_ready;
  assign info_record = closed;

  // staging read side, one registered word
  assign stage_pop          = voted.stage_valid && ((request_grant && voted.drain == DRAIN_DATA)
                                                || voted.drain == DRAIN_DISCARD);
  // The block RAM word passes a fabric register before it is offered, so
  // the slow RAM output stays off the command path. Each stage moves on as
  // soon as the next one has room.
  assign stage_move         = voted.stage_raw && (!voted.stage_valid || stage_pop);
  assign stage_load         = (stage_level != '0) && (!voted.stage_raw || stage_move);
  assign stage_read         = stage_load && !reset;
  assign stage_advance      = stage_move && !reset;
  assign stage_read_address = voted.stage_read[STAGING_ADDR_WIDTH-1:0];

  // drain
  logic info_take;

  assign info_take = voted.drain == DRAIN_IDLE && info_valid && !reset;

  // The take reaches the record FIFO's RAM enable, so the port gives it
  // from this copy's own idle flag, taken from its next state, and the
  // record's valid flag joins after the vote.
  logic idle_local;

  always_ff @(posedge clk)
    idle_local <= next.drain == DRAIN_IDLE;

  assign info_wanted = idle_local && !reset;


  assign request_link      = voted.drain == DRAIN_LINK;


  assign request_pointer   = current;
  assign request_word      = voted.word;
  assign request_following = following;

  // The cell is taken in the cycle of this decision and announced from the
  // voted state a cycle later, so the take leaves from a register. The spare
  // is still offered in that cycle, so it is not taken twice.
  assign take_now   = spare_valid && !voted.spare_taken && !reset
                      && (voted.drain == DRAIN_HEAD
                          || (voted.drain == DRAIN_CELL && voted.cells_left != 6'd1 && !voted.following_valid));
  assign spare_take = voted.spare_taken && !reset;

  assign release_beam  = packet.beam;
  assign release_cells = packet_cells(packet.length);

  assign descriptor_write  = voted.drain == DRAIN_DESCRIPTOR && descriptor_ready;
  always_comb begin
    descriptor_record              = '0;
    descriptor_record.charged_beam = packet.beam;
    descriptor_record.terminal     = packet.terminal;
    descriptor_record.class_id     = packet.class_id;
    descriptor_record.length       = packet.length;
    descriptor_record.cells        = packet_cells(packet.length);
    descriptor_record.head         = head;
    descriptor_record.tail         = current;
  end

  always_comb begin
    next = voted;
    count_admitted = 1'b0;
    count_stored   = 1'b0;
    count_unmapped = 1'b0;
    count_refused  = 1'b0;
    count_error    = 1'b0;
    next.spare_taken = take_now;

    // packet intake
    if (stage_write)
      next.stage_write = voted.stage_write + 1'b1;
    if (beat && voted.in_packet && !ingress_beat.start) begin
      if (stage_full)
        next.overflow = 1'b1;
      else
        next.beats = voted.beats + 1'b1;
      if (ingress_beat.finish)
        next.in_packet = 1'b0;
    end
    if (closing_now) begin
      next.closing = 1'b1;
      next.waiting = !voted.refuse;
    end
    if (merge_direct || merge_later) begin
      next.waiting   = 1'b0;
      next.admission = ADMISSION_NONE;
    end
    if (starting) begin
      next.in_packet = 1'b1;
      next.refuse    = !admission_free;
      next.overflow  = stage_full;
      next.beats     = stage_full ? 9'd0 : 9'd1;
      if (admission_free)
        next.admission = ADMISSION_LOOKUP;
    end

    // admission
    case (voted.admission)
      ADMISSION_LOOKUP:
        if (lookup_done)
          next.admission = lookup_mapped ? ADMISSION_REQUEST : ADMISSION_READY;
      ADMISSION_REQUEST:
        if (admit_ready)
          next.admission = ADMISSION_WAIT;
      ADMISSION_WAIT:
        if (result_valid) begin
          next.admission = ADMISSION_READY;
          count_admitted = result_admitted;
        end
      default: ;
    endcase

    // hand the closed packet to the drain
    if (info_write)
      next.closing = 1'b0;

    // staging output register
    if (stage_load) begin
      next.stage_read = voted.stage_read + 1'b1;
      next.stage_raw  = 1'b1;
    end else if (stage_move)
      next.stage_raw = 1'b0;
    if (stage_move)
      next.stage_valid = 1'b1;
    else if (stage_pop)
      next.stage_valid = 1'b0;

    // drain sequencer
    case (voted.drain)
      DRAIN_IDLE:
        if (info_take) begin
          next.words_left = info_head.beats;
          if (!info_head.admitted) begin
            count_unmapped = info_head.reason == REASON_UNMAPPED;
            count_refused  = info_head.reason != REASON_UNMAPPED;
            next.drain     = info_head.beats != '0 ? DRAIN_DISCARD : DRAIN_IDLE;
          end else if (!info_head.good) begin
            count_error = 1'b1;
            next.drain  = info_head.beats != '0 ? DRAIN_DISCARD : DRAIN_RELEASE;
          end else
            next.drain = DRAIN_HEAD;
        end
      DRAIN_DISCARD:
        if (voted.stage_valid) begin
          next.words_left = voted.words_left - 1'b1;
          if (voted.words_left == 9'd1)
            next.drain = packet.admitted ? DRAIN_RELEASE : DRAIN_IDLE;
        end
      DRAIN_RELEASE:
        if (release_ready)
          next.drain = DRAIN_IDLE;
      DRAIN_HEAD:
        if (take_now) begin
          next.cells_left = packet_cells(packet.length);
          next.drain      = DRAIN_CELL;
        end
      DRAIN_CELL:
        if (voted.cells_left == 6'd1 || voted.following_valid || take_now) begin
          next.word  = '0;
          next.drain = DRAIN_DATA;
          if (take_now)
            next.following_valid = 1'b1;
        end
      DRAIN_DATA:
        if (request_grant) begin
          next.word       = voted.word + 1'b1;
          next.words_left = voted.words_left - 1'b1;
          if (voted.word == 4'd7 || voted.words_left == 9'd1)
            next.drain = voted.cells_left == 6'd1 ? DRAIN_DESCRIPTOR : DRAIN_LINK;
        end
      DRAIN_LINK:
        if (request_grant) begin
          next.following_valid = 1'b0;
          next.cells_left      = voted.cells_left - 1'b1;
          next.drain           = DRAIN_CELL;
        end
      default:
        if (descriptor_write) begin
          count_stored = 1'b1;
          next.drain   = DRAIN_IDLE;
        end
    endcase

    if (reset)
      next = '0;
  end

  // working registers
  always_ff @(posedge clk) begin
    if (closing_now) begin
      closed <= closing_record;
      if (voted.refuse)
        closed.reason <= REASON_REFUSED;
    end
    if (merge_direct || merge_later) begin
      closed.admitted <= admitted;
      closed.reason   <= reason;
      closed.beam     <= admission_beam;
    end
    if (starting) begin
      terminal        <= ingress_beat.terminal;
      class_id        <= ingress_beat.class_id;
      length          <= ingress_beat.length;
      admission_cells <= packet_cells(ingress_beat.length);
    end
    if (voted.admission == ADMISSION_LOOKUP && lookup_done) begin
      admission_beam <= lookup_beam;
      admitted       <= 1'b0;
      reason         <= REASON_UNMAPPED;
    end
    if (voted.admission == ADMISSION_WAIT && result_valid) begin
      admitted <= result_admitted;
      reason   <= result_admitted ? REASON_ADMITTED : REASON_REFUSED;
    end
    if (info_take)
      packet <= info_head;
    if (voted.drain == DRAIN_HEAD && take_now) begin
      head    <= spare_pointer;
      current <= spare_pointer;
    end
    if (voted.drain == DRAIN_CELL && take_now)
      following <= spare_pointer;
    if (voted.drain == DRAIN_LINK && request_grant)
      current <= following;
  end

  // The arbiter and the charges decide on these flags, so they are
  // registered from the next state and match the state they describe. Another word of the same
  // cell behind the one offered lets a grant follow a grant.
  always_ff @(posedge clk) begin
    admit_valid   <= next.admission == ADMISSION_REQUEST && !reset;
    release_valid <= next.drain == DRAIN_RELEASE && !reset;
    request_valid <= ((next.drain == DRAIN_DATA && next.stage_valid) || next.drain == DRAIN_LINK) && !reset;
    request_more  <= next.drain == DRAIN_DATA && next.stage_valid && next.stage_raw
                     && next.word != 4'd7 && next.words_left != 9'd1 && !reset;
  end

  always_ff @(posedge clk)
    state <= next;
endmodule
