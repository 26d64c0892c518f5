// Read side control, one copy

(* keep_hierarchy *)
module buffer_read_copy
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int W = $bits(read_state_t)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [3*W-1:0]             peers,
  output logic [W-1:0]               state,

  // engines and dispatcher
  input  logic [BEAMS-1:0]           dequeue_valid,
  input  logic [BEAMS-1:0]           link_write_valid,
  input  logic                       discard_valid,
  output logic [BEAMS-1:0]           dequeue_ready,
  output logic                       discard_ready,
  output logic [BEAMS-1:0]           link_return_valid,
  output link_return_t               link_return,

  // context RAM, read two cycles before the step executes
  output logic [CONTEXT_WIDTH-1:0]   read_entry,
  output logic [CONTEXT_WIDTH-1:0]   start_entry,
  output logic                       row_check,
  input  read_context_t              row,
  input  context_start_t             start,
  output logic                       row_write,
  output logic [CONTEXT_WIDTH-1:0]   row_write_entry,
  output read_context_t              row_write_data,

  // command stream
  output logic                       request_valid,
  output logic                       request_abort,
  output logic                       request_link_part,
  output cell_pointer_t              request_pointer,
  output logic [3:0]                 request_words,
  output logic                       request_link_all,
  output logic                       request_start,
  output logic                       request_finish,
  output logic [2:0]                 request_last_bytes,
  output logic [CONTEXT_WIDTH-1:0]   request_requester,
  input  logic                       request_grant,
  input  logic [CONTEXTS-1:0]        link_owner,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_result_t               link_result,
  /* verilator lint_on UNUSEDSIGNAL */

  // cell and charge release
  output logic                       free_valid,
  output cell_pointer_t              free_pointer,
  input  logic                       free_ready,
  output logic                       free_packet_valid,
  output logic [BEAM_WIDTH-1:0]      free_packet_beam,
  output logic [CELL_COUNT_WIDTH-1:0] free_packet_cells,
  output logic [CELL_COUNT_WIDTH-1:0] free_packet_freed,
  input  logic                       free_packet_ready,

  // chain failures
  output logic                       link_failure,
  output logic [CELL_WIDTH-1:0]      link_failure_cell
);
  localparam logic [2:0] STEP_START   = 3'd0;
  localparam logic [2:0] STEP_REQUEST = 3'd1;
  localparam logic [2:0] STEP_RESULT  = 3'd2;
  localparam logic [2:0] STEP_FREE    = 3'd3;
  localparam logic [2:0] STEP_RELEASE = 3'd4;

  typedef struct packed {
    logic                     valid;
    logic [2:0]               kind;
    logic [CONTEXT_WIDTH-1:0] entry;
    logic                     aborting;
    context_result_t          result;
  } step_t;

  read_state_t voted, next;
  logic [W-1:0] voted_bits;

  tmr_vote #(.WIDTH(W)) voter (
    .a(peers[0 +: W]), .b(peers[W +: W]), .c(peers[2*W +: W]), .voted(voted_bits)
  );
  assign voted = read_state_t'(voted_bits);

  // per-context fields as plain vectors, which every simulator can index
  context_phase_t [CONTEXTS-1:0] phase_now, phase_next;
  logic [CONTEXTS-1:0]           busy_now, busy_next;

  assign phase_now = voted.phase;
  assign busy_now  = voted.busy;

  // Pipeline registers are rewritten every cycle from voted state, so they
  // are held per copy and outvoted at the ports.
  step_t         pick_stage, read_stage, decode_stage;
  read_context_t decode_row;
  context_start_t decode_start;
  logic          execute_valid;
  logic [CONTEXT_WIDTH-1:0] execute_entry;
  read_context_t execute_row;

  // cell reads queued for the arbiter, payloads per copy
  typedef struct packed {
    cell_pointer_t            pointer;
    logic [3:0]               words;
    logic                     link_all;
    logic                     start;
    logic                     finish;
    logic [2:0]               last_bytes;
    logic [CONTEXT_WIDTH-1:0] requester;
    logic                     aborting;
  } request_slot_t;

  request_slot_t [REQUEST_SLOTS-1:0] request_slots;
  request_slot_t                     request_head_slot, request_new;
  logic [REQUEST_SLOTS-1:0][CONTEXT_WIDTH-1:0] request_requesters;

  // queue fields as plain vectors, which every simulator can index
  logic [REQUEST_SLOT_WIDTH:0]   request_count_now, request_count_next;
  logic [REQUEST_SLOT_WIDTH-1:0] request_head_now, request_head_next, request_tail;
  logic [REQUEST_SLOTS-1:0]      link_part_now, link_part_next, has_link_now, has_link_next;
  logic [REQUEST_SLOTS-1:0]      request_queued;

  assign request_count_now = voted.request_count;
  assign request_head_now  = voted.request_head;
  assign link_part_now     = voted.request_link_part;
  assign has_link_now      = voted.request_has_link;
  assign request_head_slot = request_slots[request_head_now];
  assign request_tail      = request_head_now + request_count_now[REQUEST_SLOT_WIDTH-1:0];

  // find the queued slots and their contexts
  for (genvar k = 0; k < REQUEST_SLOTS; k++) begin : slot_fields
    assign request_requesters[k] = request_slots[k].requester;
    assign request_queued[k]     = {1'b0, REQUEST_SLOT_WIDTH'(k - int'(request_head_now))} < request_count_now;
  end

  // steps already picked that will fill an output register or a queue slot
  logic free_inflight, release_inflight;
  logic [1:0] request_inflight;

  function automatic logic holds(input logic stage_valid, input logic [2:0] stage_kind, input logic [2:0] kind);
    return stage_valid && stage_kind == kind;
  endfunction

  assign request_inflight = 2'(holds(pick_stage.valid, pick_stage.kind, STEP_REQUEST))
                            + 2'(holds(read_stage.valid, read_stage.kind, STEP_REQUEST))
                            + 2'(holds(decode_stage.valid, decode_stage.kind, STEP_REQUEST));
  assign free_inflight    = holds(pick_stage.valid, pick_stage.kind, STEP_FREE) || holds(read_stage.valid, read_stage.kind, STEP_FREE)
                            || holds(decode_stage.valid, decode_stage.kind, STEP_FREE);
  assign release_inflight = holds(pick_stage.valid, pick_stage.kind, STEP_RELEASE) || holds(read_stage.valid, read_stage.kind, STEP_RELEASE)
                            || holds(decode_stage.valid, decode_stage.kind, STEP_RELEASE);

  // contexts ready for their next step
  logic [CONTEXTS-1:0] candidates, masked, lowest;
  logic request_room, free_room, release_room;
  logic result_hit;
  logic [CONTEXT_WIDTH-1:0] result_entry, chosen_entry;
  step_t picked;

  assign request_room = request_count_now + 3'(request_inflight) < 3'(REQUEST_SLOTS);
  assign free_room    = !voted.free_valid && !free_inflight;

  // a cell is freed only after its read has entered the command stream
  logic [CONTEXTS-1:0] request_held;

  always_comb
    for (int c = 0; c < CONTEXTS; c++) begin
      request_held[c] = 1'b0;
      for (int k = 0; k < REQUEST_SLOTS; k++)
        request_held[c] = request_held[c]
                          || (request_queued[k] && request_requesters[k] == CONTEXT_WIDTH'(c));
    end
  assign release_room = !voted.release_valid && !release_inflight && free_room;

  logic [CONTEXTS-1:0] result_match;

  always_comb begin
    result_hit   = 1'b0;
    result_entry = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      result_match[c] = link_owner[c] && phase_now[c] == CONTEXT_WAIT;
      if (result_match[c]) begin
        result_hit   = 1'b1;
        result_entry = CONTEXT_WIDTH'(c);
      end
      case (phase_now[c])
        CONTEXT_IDLE:
          candidates[c] = c < BEAMS ? dequeue_valid[c % BEAMS] && !link_write_valid[c % BEAMS] : discard_valid;
        CONTEXT_CELL, CONTEXT_ABORT:
          candidates[c] = request_room;
        CONTEXT_FREE:
          candidates[c] = free_room && !request_held[c];
        CONTEXT_RELEASE:
          candidates[c] = release_room;
        default:
          candidates[c] = 1'b0;
      endcase
      candidates[c] = candidates[c] && !busy_now[c] && !reset;
    end
  end

  // Candidates are registered, then cleared of the context and the output
  // register that the step picked in the meantime has taken, so the pick
  // never repeats a step or overfills an output register. Anything else
  // that changed in that cycle only delays a candidate by a cycle.
  logic [CONTEXTS-1:0] candidates_held, request_class, free_class, release_class, abort_class, idle_class;
  logic [CONTEXTS-1:0] ready, taken;

  always_ff @(posedge clk) begin
    candidates_held <= candidates;
    for (int c = 0; c < CONTEXTS; c++) begin
      idle_class[c]    <= phase_now[c] == CONTEXT_IDLE;
      request_class[c] <= phase_now[c] == CONTEXT_CELL || phase_now[c] == CONTEXT_ABORT;
      abort_class[c]   <= phase_now[c] == CONTEXT_ABORT;
      free_class[c]    <= phase_now[c] == CONTEXT_FREE;
      release_class[c] <= phase_now[c] == CONTEXT_RELEASE;
    end
  end

  // The last pick is also held as its one-hot set and the class of its
  // step, so the clearing needs no compare. A ready context is in exactly
  // one class, so the class of the pick gives its step.
  logic [CONTEXTS-1:0] picked_set, picked_before;
  logic                picked_request, picked_free, picked_release;

  always_ff @(posedge clk) begin
    picked_before  <= picked_set;
    picked_request <= !result_hit && (lowest & request_class) != '0 && !reset;
    picked_free    <= !result_hit && (lowest & free_class) != '0 && !reset;
    picked_release <= !result_hit && (lowest & release_class) != '0 && !reset;
  end

  always_comb
    for (int c = 0; c < CONTEXTS; c++) begin
      taken[c] = picked_before[c]
                 || (picked_request && request_class[c])
                 || (picked_free && (free_class[c] || release_class[c]))
                 || (picked_release && release_class[c]);
      ready[c] = candidates_held[c] && !taken[c];
    end

  // lowest set bit and the bits above it, without a carry chain
  function automatic logic [CONTEXTS-1:0] below(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] seen;
    seen[0] = 1'b0;
    for (int c = 1; c < CONTEXTS; c++)
      seen[c] = seen[c-1] || bits[c-1];
    return seen;
  endfunction

  // round robin from above the last pick, link results first
  // Both lowest bits are found side by side, and the masked one wins if any.
  always_comb begin
    masked       = ready & voted.mask;
    lowest       = masked != '0 ? masked & ~below(masked) : ready & ~below(ready);
    chosen_entry = '0;
    for (int c = 0; c < CONTEXTS; c++)
      if (lowest[c])
        chosen_entry = chosen_entry | CONTEXT_WIDTH'(c);

    picked        = '0;
    picked.result = context_result_t'({link_result.status, link_result.value.next_valid,
                                       link_result.value.next_starts_packet, link_result.value.next_length,
                                       link_result.value.next});
    if (result_hit && !reset) begin
      picked.valid = 1'b1;
      picked.kind  = STEP_RESULT;
      picked.entry = result_entry;
    end else if (ready != '0 && !reset) begin
      picked.valid    = 1'b1;
      picked.entry    = chosen_entry;
      picked.kind     = (lowest & idle_class) != '0 ? STEP_START
                        : (lowest & free_class) != '0 ? STEP_FREE
                        : (lowest & release_class) != '0 ? STEP_RELEASE : STEP_REQUEST;
      picked.aborting = (lowest & abort_class) != '0;
    end
  end

  assign picked_set = reset ? '0 : (result_hit ? result_match : lowest);

  // The length compares of the step are taken from the row as it is
  // registered, so the step decides on flip-flops and not on adders. An
  // abort reads nothing, so its pointer carries the words of the packet's
  // FIFO room that stay unwritten: all after the cell just read, less the
  // marker word, which is (remaining - 65) div 8 because remaining > 64.
  logic                    decode_more, decode_far;
  logic [3:0]              decode_words;
  logic [LENGTH_WIDTH-1:0] decode_unwritten;

  // pick, RAM read, decode
  always_ff @(posedge clk) begin
    pick_stage       <= picked;
    read_stage       <= pick_stage;
    decode_stage     <= read_stage;
    decode_row       <= row;
    decode_start     <= start;
    decode_more      <= row.remaining > 11'd64;
    decode_far       <= row.remaining > 11'd128;
    decode_words     <= cell_words(row.remaining);
    decode_unwritten <= (row.remaining - 11'd65) >> 3;
    if (reset) begin
      pick_stage.valid   <= 1'b0;
      read_stage.valid   <= 1'b0;
      decode_stage.valid <= 1'b0;
    end
  end

  assign read_entry  = pick_stage.entry;
  assign start_entry = read_stage.entry;
  assign row_check   = read_stage.valid && read_stage.kind != STEP_START;

  // execute one step of one context
  read_context_t  updated;
  context_phase_t phase_after;
  logic           more, link_needed, has_data, chain_ok, failure_now, return_now;
  logic [LENGTH_WIDTH-1:0] remaining_after;

  assign more            = decode_more;
  assign remaining_after = decode_row.remaining - 11'd64;
  assign has_data        = !decode_row.link_all && !decode_row.discard;
  assign link_needed     = decode_row.link_all || more || (decode_row.want_next && !decode_row.discard);
  assign chain_ok        = decode_stage.result.status == LINK_OK && decode_stage.result.next_valid
                           && decode_stage.result.next_starts_packet == !more;

  always_comb begin
    updated     = decode_row;
    phase_after = phase_now[decode_stage.entry];
    failure_now = 1'b0;
    return_now  = 1'b0;
    case (decode_stage.kind)
      STEP_START: begin
        updated         = '0;
        updated.current = decode_start.head;
        if (decode_stage.entry < CONTEXT_WIDTH'(BEAMS)) begin
          updated.length    = decode_start.length;
          updated.remaining = decode_start.length;
          updated.queue_id  = decode_start.queue_id;
          updated.want_next = decode_start.want_next;
          updated.beam      = decode_stage.entry[BEAM_WIDTH-1:0];
          updated.first     = 1'b1;
          phase_after       = CONTEXT_CELL;
        end else begin
          // a walk reads only links, and its length stands for its cells
          updated.discard   = 1'b1;
          updated.beam      = decode_start.beam;
          updated.length    = {decode_start.cells[4:0], 6'd0} - 11'd1;
          updated.remaining = {decode_start.cells[4:0], 6'd0} - 11'd1;
          phase_after       = decode_start.cells > 6'd1 ? CONTEXT_CELL : CONTEXT_FREE;
        end
      end
      STEP_REQUEST:
        if (decode_stage.aborting)
          phase_after = CONTEXT_FREE;
        else begin
          if (has_data) begin
            updated.first = 1'b0;
            updated.retry = 1'b0;
          end
          phase_after = link_needed ? CONTEXT_WAIT : CONTEXT_FREE;
        end
      STEP_RESULT:
        if (decode_stage.result.status == LINK_NEED_ALL) begin
          updated.link_all = 1'b1;
          phase_after      = CONTEXT_CELL;
        end else if (decode_stage.result.status == LINK_FAIL && !decode_row.retry) begin
          updated.retry    = 1'b1;
          updated.link_all = 1'b1;
          phase_after      = CONTEXT_CELL;
        end else if (chain_ok) begin
          updated.following   = decode_stage.result.next;
          updated.next_length = decode_stage.result.next_length;
          updated.link_all    = 1'b0;
          updated.retry       = 1'b0;
          phase_after         = CONTEXT_FREE;
        end else begin
          // a broken chain ends the packet here, marked for drop
          updated.failed   = 1'b1;
          updated.link_all = 1'b0;
          failure_now      = 1'b1;
          phase_after      = more && !decode_row.discard ? CONTEXT_ABORT : CONTEXT_FREE;
        end
      STEP_FREE: begin
        updated.freed = decode_row.freed + 1'b1;
        if (more && !decode_row.failed) begin
          updated.current   = decode_row.following;
          updated.remaining = remaining_after;
          phase_after       = !decode_row.discard || decode_far ? CONTEXT_CELL : CONTEXT_FREE;
        end else begin
          return_now  = decode_row.want_next;
          phase_after = CONTEXT_RELEASE;
        end
      end
      default:
        phase_after = CONTEXT_IDLE;
    endcase
  end

  // output payloads, loaded with their step and held until taken
  cell_pointer_t               free_pointer_held;
  logic [BEAM_WIDTH-1:0]       release_beam_held;
  logic [CELL_COUNT_WIDTH-1:0] release_cells_held, release_freed_held;
  logic                        execute_request, execute_free, execute_release;

  assign execute_request = decode_stage.valid && decode_stage.kind == STEP_REQUEST;
  assign execute_free    = decode_stage.valid && decode_stage.kind == STEP_FREE;
  assign execute_release = decode_stage.valid && decode_stage.kind == STEP_RELEASE;

  // build the cell read of a request step
  always_comb begin
    request_new.pointer    = decode_stage.aborting ? cell_pointer_t'(decode_unwritten) : decode_row.current;
    request_new.words      = decode_stage.aborting ? 4'd0 : decode_words;
    request_new.link_all   = decode_row.link_all;
    request_new.start      = decode_row.first;
    request_new.finish     = !more;
    request_new.last_bytes = decode_row.length[2:0];
    request_new.requester  = decode_stage.entry;
    request_new.aborting   = decode_stage.aborting;
  end

  always_ff @(posedge clk) begin
    if (execute_request)
      request_slots[request_tail] <= request_new;
    if (execute_free)
      free_pointer_held <= decode_row.current;
    if (execute_release) begin
      release_beam_held  <= decode_row.beam;
      release_cells_held <= packet_cells(decode_row.length);
      release_freed_held <= decode_row.freed;
    end

    // row write-back a cycle later, through the port voter and encoder
    execute_valid <= decode_stage.valid && !reset;
    execute_entry <= decode_stage.entry;
    execute_row   <= updated;

    // pulses towards the engines and the error counters
    for (int b = 0; b < BEAMS; b++) begin
      dequeue_ready[b]     <= decode_stage.valid && decode_stage.kind == STEP_START
                              && decode_stage.entry == CONTEXT_WIDTH'(b) && !reset;
      link_return_valid[b] <= decode_stage.valid && return_now && decode_row.beam == BEAM_WIDTH'(b)
                              && !decode_row.discard && !reset;
    end
    discard_ready        <= decode_stage.valid && decode_stage.kind == STEP_START
                            && decode_stage.entry == CONTEXT_WIDTH'(BEAMS) && !reset;
    link_return.queue       <= decode_row.queue_id;
    link_return.next        <= decode_row.following;
    link_return.next_length <= decode_row.next_length;
    link_return.failed      <= decode_row.failed;
    link_failure            <= decode_stage.valid && decode_stage.kind == STEP_RESULT && failure_now && !reset;
    link_failure_cell       <= decode_row.current.index;
  end

  assign row_write       = execute_valid;
  assign row_write_entry = execute_entry;
  assign row_write_data  = execute_row;

  // feedback state
  always_comb begin
    next = voted;

    // mark the pick busy from its one-hot set, and move the round robin above it
    busy_next  = busy_now | picked_set;
    phase_next = phase_now;
    if (!result_hit && ready != '0 && !reset)
      next.mask = below(lowest);
    if (execute_valid)
      busy_next[execute_entry] = 1'b0;
    if (decode_stage.valid)
      phase_next[decode_stage.entry] = phase_after;
    next.busy  = busy_next;
    next.phase = phase_next;

    // a cell read leaves as its data burst, then its link copies
    request_count_next = request_count_now;
    request_head_next  = request_head_now;
    link_part_next     = link_part_now;
    has_link_next      = has_link_now;
    if (request_count_now != '0 && request_grant) begin
      if (!link_part_now[request_head_now] && has_link_now[request_head_now])
        link_part_next[request_head_now] = 1'b1;
      else begin
        request_head_next  = request_head_now + 1'b1;
        request_count_next = request_count_now - 1'b1;
      end
    end
    if (execute_request) begin
      link_part_next[request_tail] = !has_data || decode_stage.aborting;
      has_link_next[request_tail]  = link_needed && has_data && !decode_stage.aborting;
      request_count_next           = request_count_next + 1'b1;
    end
    next.request_count     = request_count_next;
    next.request_head      = request_head_next;
    next.request_link_part = link_part_next;
    next.request_has_link  = has_link_next;

    if (execute_free)
      next.free_valid = 1'b1;
    else if (voted.free_valid && free_ready)
      next.free_valid = 1'b0;

    if (execute_release)
      next.release_valid = 1'b1;
    else if (voted.release_valid && free_packet_ready)
      next.release_valid = 1'b0;

    if (reset)
      next = '0;
  end

  always_ff @(posedge clk)
    state <= next;

  // ports
  // the arbiter decides on this flag, so it leaves from this copy's own register
  logic request_valid_local;

  always_ff @(posedge clk)
    request_valid_local <= next.request_count != '0;

  assign request_valid      = request_valid_local && !reset;
  assign request_abort      = request_head_slot.aborting;
  assign request_link_part  = link_part_now[request_head_now];
  assign request_pointer    = request_head_slot.pointer;
  assign request_words      = request_head_slot.words;
  assign request_link_all   = request_head_slot.link_all;
  assign request_start      = request_head_slot.start;
  assign request_finish     = request_head_slot.finish;
  assign request_last_bytes = request_head_slot.last_bytes;
  assign request_requester  = request_head_slot.requester;

  // the cell paths decide on these flags, so they leave from this copy's own registers
  logic free_valid_local, release_valid_local;

  always_ff @(posedge clk) begin
    free_valid_local    <= next.free_valid;
    release_valid_local <= next.release_valid;
  end

  assign free_valid        = free_valid_local && !reset;
  assign free_pointer      = free_pointer_held;
  assign free_packet_valid = release_valid_local && !reset;
  assign free_packet_beam  = release_beam_held;
  assign free_packet_cells = release_cells_held;
  assign free_packet_freed = release_freed_held;
endmodule
