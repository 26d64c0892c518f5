// Free-cell cache control, one copy

(* keep_hierarchy *)
module buffer_cells_copy
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int CELL_COUNT = CELLS,
  parameter int W = $bits(cells_state_t)
) (
  input  logic          clk,
  input  logic          reset,
  input  logic [3*W-1:0] peers,
  output logic [W-1:0]  state,

  // allocation and free
  input  logic          spare_take,
  output logic          spare_valid,
  output cell_pointer_t spare_pointer,
  input  logic          free_valid,
  input  cell_pointer_t free_pointer,
  output logic          free_ready,

  // cache RAM
  output logic          cache_write,
  output logic [CACHE_ADDR_WIDTH-1:0] cache_write_address,
  output cell_pointer_t cache_write_pointer,
  output logic          cache_read,
  output logic [CACHE_ADDR_WIDTH-1:0] cache_read_address,
  input  cell_pointer_t cache_word,
  input  logic          cache_single,
  input  logic          cache_double,

  // SRAM free lists
  output logic          request_valid,
  output logic          request_spill,
  output logic          request_list,
  output logic          request_all,
  output cell_pointer_t request_pointer,
  output logic          request_next_valid,
  output cell_pointer_t request_next,
  output logic          request_urgent,
  input  logic          request_grant,
  input  logic [FREE_LISTS-1:0] link_owner,
  /* verilator lint_off UNUSEDSIGNAL */
  input  link_result_t  link_result,
  /* verilator lint_on UNUSEDSIGNAL */

  // scrub and audit
  input  logic          scrub_request,
  input  logic [15:0]   total_charge,
  input  logic [15:0]   pending_cells,
  input  logic [15:0]   freeing_cells,

  // status
  output logic [CACHE_ADDR_WIDTH:0] cache_level,
  output logic [15:0]   list_count0,
  output logic [15:0]   list_count1,
  output logic [15:0]   never_used_left,
  output logic          audit_done,
  output logic [17:0]   audit_difference,
  output logic          cache_corrected,
  output logic          cache_uncorrected,
  output logic          list_broken,
  output logic [CELL_WIDTH-1:0] list_broken_cell
);
  localparam logic [1:0] FETCH_NONE  = 2'd0;
  localparam logic [1:0] FETCH_SPARE = 2'd1;
  localparam logic [1:0] FETCH_SPILL = 2'd2;
  localparam logic [1:0] FETCH_SCRUB = 2'd3;

  localparam logic [1:0] CHASE_IDLE    = 2'd0;
  localparam logic [1:0] CHASE_REQUEST = 2'd1;
  localparam logic [1:0] CHASE_WAIT    = 2'd2;

  localparam int AUDIT_TERMS = 8;

  cells_state_t voted, next;
  logic [W-1:0] voted_bits;

  tmr_vote #(.WIDTH(W)) voter (
    .a(peers[0 +: W]), .b(peers[W +: W]), .c(peers[2*W +: W]), .voted(voted_bits)
  );
  assign voted = cells_state_t'(voted_bits);

  // per-list fields as plain vectors, which every simulator can index
  cell_pointer_t [1:0]   head_now, head_next;
  logic [1:0][15:0]      count_now, count_next;
  logic [1:0][1:0]       chase_now, chase_next;
  logic [1:0]            chase_all_now, chase_all_next;
  logic [1:0]            chase_retry_now, chase_retry_next;
  logic [1:0]            hold_valid_now, hold_valid_next;

  assign head_now        = voted.head;
  assign count_now       = voted.count;
  assign chase_now       = voted.chase;
  assign chase_all_now   = voted.chase_all;
  assign chase_retry_now = voted.chase_retry;
  assign hold_valid_now  = voted.hold_valid;

  // Cell words, the read pipeline and the audit terms are loaded from the
  // cache RAM or from voted state and only written out, so they are held
  // per copy and outvoted at the ports.
  cell_pointer_t       spare, spill_cell, scrub_word, decoded_word;
  logic                decoded_single, decoded_double;
  cell_pointer_t [1:0] hold_cell;
  logic [1:0]          fetch, fetch_late, fetch_done;
  logic                scrub_occupied, urgent;

  logic [CACHE_ADDR_WIDTH:0] level;
  logic written;
  logic scrub_start, scrub_blocks_write, read_port_free;
  logic spare_from_never, spare_fetch, spill_fetch;
  logic hold_write0, hold_write1, free_write;
  logic [1:0] chase_wants, chase_grant, result_for, count_down, count_clear;
  logic spill_wants, spill_grant, chase_list;

  // The cache level feeds most decisions, so each copy keeps it in its own
  // register, taken from its next pointers.
  always_ff @(posedge clk)
    level <= next.write_pointer - next.read_pointer;

  // An entry is readable once its write has landed, a cycle after the
  // write pointer moved past it.
  assign written = level != (CACHE_ADDR_WIDTH+1)'(voted.wrote);

  // scrub slot owns both ports from its read to its write-back
  // A spare or spill word is used from this copy's register three cycles
  // after its read, one read at a time. The scrub takes its word straight
  // from the decoder two cycles after the read, because it only stores it,
  // and so keeps its slot at four cycles.
  // cache writes land a cycle after they are decided, so a scrub waits for them
  assign scrub_start        = voted.scrub_pending && fetch == FETCH_NONE && fetch_late == FETCH_NONE
                              && voted.scrub_phase == 2'd0 && !voted.wrote;
  assign scrub_blocks_write = scrub_start || voted.scrub_phase != 2'd0;
  assign read_port_free     = fetch == FETCH_NONE && fetch_late == FETCH_NONE && fetch_done == FETCH_NONE
                              && !scrub_start
                              && voted.scrub_phase == 2'd0;

  // spare cell source: the cache first, never-used cells when it is empty
  assign spare_fetch      = !voted.spare_valid && read_port_free && !reset && written;
  assign spare_from_never = !voted.spare_valid && fetch != FETCH_SPARE && fetch_late != FETCH_SPARE
                            && fetch_done != FETCH_SPARE
                            && !reset && level == '0
                            && voted.never_used != 16'(CELL_COUNT);
  assign spill_fetch      = voted.spilling && !voted.spill_valid && read_port_free && !spare_fetch
                            && chase_now[0] == CHASE_IDLE && chase_now[1] == CHASE_IDLE
                            && !reset && written;

  // cache write port
  assign hold_write0 = hold_valid_now[0] && !scrub_blocks_write;
  assign hold_write1 = hold_valid_now[1] && !scrub_blocks_write && !hold_write0;
  assign free_ready  = !reset && !scrub_blocks_write && !hold_valid_now[0] && !hold_valid_now[1]
                       && level < (CACHE_ADDR_WIDTH+1)'(CACHE_DEPTH - 4);
  assign free_write  = free_valid && free_ready;

  always_comb begin
    cache_write         = 1'b0;
    cache_write_address = voted.write_pointer[CACHE_ADDR_WIDTH-1:0];
    cache_write_pointer = free_pointer;
    if (voted.scrub_phase == 2'd3) begin
      cache_write         = 1'b1;
      cache_write_address = voted.scrub_address;
      cache_write_pointer = scrub_word;
    end else if (hold_write0) begin
      cache_write         = 1'b1;
      cache_write_pointer = hold_cell[0];
    end else if (hold_write1) begin
      cache_write         = 1'b1;
      cache_write_pointer = hold_cell[1];
    end else if (free_write) begin
      cache_write         = 1'b1;
    end
  end

  assign cache_read         = scrub_start || spare_fetch || spill_fetch;
  assign cache_read_address = scrub_start ? voted.scrub_address : voted.read_pointer[CACHE_ADDR_WIDTH-1:0];

  // The write side decides on the spare flag, so it leaves from this copy's
  // own register, taken from its next state.
  logic spare_valid_local;

  always_ff @(posedge clk)
    spare_valid_local <= next.spare_valid;

  assign spare_valid   = spare_valid_local && !reset;
  assign spare_pointer = spare;

  // free-list traffic: spill writes, then chase reads
  assign spill_wants    = voted.spill_valid;
  assign chase_wants[0] = chase_now[0] == CHASE_REQUEST;
  assign chase_wants[1] = chase_now[1] == CHASE_REQUEST;
  assign chase_list     = !chase_wants[0];

  assign request_list       = spill_wants ? voted.spill_list : chase_list;
  assign request_pointer    = spill_wants ? spill_cell : head_now[chase_list];
  assign request_next_valid = count_now[voted.spill_list] != '0;
  assign request_next       = head_now[voted.spill_list];
  assign request_urgent     = urgent;

  assign spill_grant    = spill_wants && request_grant;
  assign chase_grant[0] = !spill_wants && chase_wants[0] && request_grant;
  assign chase_grant[1] = !spill_wants && !chase_wants[0] && chase_wants[1] && request_grant;

  assign result_for[0] = link_owner[0] && chase_now[0] == CHASE_WAIT;
  assign result_for[1] = link_owner[1] && chase_now[1] == CHASE_WAIT;

  // The single decoder's answer is registered in each copy before it steers
  // anything, so the decode and the copy's next state are not in series.
  always_ff @(posedge clk) begin
    decoded_word   <= cache_word;
    decoded_single <= cache_single;
    decoded_double <= cache_double;
  end

  // working registers
  always_ff @(posedge clk) begin
    if (scrub_start)
      fetch <= FETCH_SCRUB;
    else if (spare_fetch)
      fetch <= FETCH_SPARE;
    else if (spill_fetch)
      fetch <= FETCH_SPILL;
    else
      fetch <= FETCH_NONE;
    fetch_late <= fetch;
    fetch_done <= fetch_late;

    if (spare_from_never)
      spare <= make_pointer('0, voted.never_used);
    else if (fetch_done == FETCH_SPARE)
      spare <= make_pointer(decoded_word.tag + 1'b1, decoded_word.index);
    if (fetch_done == FETCH_SPILL)
      spill_cell <= decoded_word;
    if (fetch_late == FETCH_SCRUB)
      scrub_word <= cache_word;
    if (scrub_start)
      scrub_occupied <= {1'b0, voted.scrub_address - voted.read_pointer[CACHE_ADDR_WIDTH-1:0]} < level;
    for (int k = 0; k < FREE_LISTS; k++)
      if (result_for[k])
        hold_cell[k] <= head_now[k];

    // hysteresis, and free-list work ahead of reads near either end
    urgent <= (voted.refilling && level < (CACHE_ADDR_WIDTH+1)'(32))
              || (voted.spilling && level > (CACHE_ADDR_WIDTH+1)'(1000));

    if (reset) begin
      fetch      <= FETCH_NONE;
      fetch_late <= FETCH_NONE;
      fetch_done <= FETCH_NONE;
      urgent     <= 1'b0;
    end
  end

  // error reports
  always_comb begin
    cache_corrected   = 1'b0;
    cache_uncorrected = 1'b0;
    case (fetch_done)
      FETCH_SPARE, FETCH_SPILL: begin
        cache_corrected   = decoded_single;
        cache_uncorrected = decoded_double;
      end
      FETCH_SCRUB: begin
        cache_corrected   = decoded_single && scrub_occupied;
        cache_uncorrected = decoded_double && scrub_occupied;
      end
      default: ;
    endcase
  end

  // next state
  always_comb begin
    next = voted;
    head_next        = head_now;
    count_next       = count_now;
    chase_next       = chase_now;
    chase_all_next   = chase_all_now;
    chase_retry_next = chase_retry_now;
    hold_valid_next  = hold_valid_now;
    list_broken         = 1'b0;
    list_broken_cell    = head_now[result_for[1]].index;

    // allocation, a double error loses the cell
    if (spare_take && voted.spare_valid)
      next.spare_valid = 1'b0;
    if (spare_from_never) begin
      next.spare_valid = 1'b1;
      next.never_used  = voted.never_used + 1'b1;
    end
    if (fetch_done == FETCH_SPARE && !decoded_double)
      next.spare_valid = 1'b1;
    if (fetch_done == FETCH_SPILL && !decoded_double)
      next.spill_valid = 1'b1;

    // cache reads and the scrub slot
    if (cache_read && !scrub_start)
      next.read_pointer = voted.read_pointer + 1'b1;
    if (scrub_start) begin
      next.scrub_pending = 1'b0;
      next.scrub_phase   = 2'd1;
    end
    if (voted.scrub_phase == 2'd1)
      next.scrub_phase = 2'd2;
    if (fetch_late == FETCH_SCRUB)
      next.scrub_phase = 2'd3;
    if (voted.scrub_phase == 2'd3) begin
      next.scrub_phase   = 2'd0;
      next.scrub_address = voted.scrub_address + 1'b1;
      if (voted.scrub_address == '1)
        next.audit_step = 4'd1;
    end
    if (scrub_request)
      next.scrub_pending = 1'b1;

    // cache writes
    next.wrote = cache_write && voted.scrub_phase != 2'd3;
    if (next.wrote)
      next.write_pointer = voted.write_pointer + 1'b1;
    if (hold_write0)
      hold_valid_next[0] = 1'b0;
    if (hold_write1)
      hold_valid_next[1] = 1'b0;

    if (level >= (CACHE_ADDR_WIDTH+1)'(SPILL_START))
      next.spilling = 1'b1;
    else if (level <= (CACHE_ADDR_WIDTH+1)'(SPILL_STOP))
      next.spilling = 1'b0;
    if (level < (CACHE_ADDR_WIDTH+1)'(REFILL_START) && (count_now[0] != '0 || count_now[1] != '0))
      next.refilling = 1'b1;
    else if (level >= (CACHE_ADDR_WIDTH+1)'(REFILL_STOP) || (count_now[0] == '0 && count_now[1] == '0))
      next.refilling = 1'b0;

    // spill onto alternating lists
    if (spill_grant) begin
      next.spill_valid            = 1'b0;
      head_next[voted.spill_list] = spill_cell;
      next.spill_list             = !voted.spill_list;
    end

    // chase each list
    count_down  = '0;
    count_clear = '0;
    for (int k = 0; k < FREE_LISTS; k++) begin
      case (chase_now[k])
        CHASE_IDLE:
          if (voted.refilling && count_now[k] != '0 && !hold_valid_now[k] && !spill_wants) begin
            chase_next[k]       = CHASE_REQUEST;
            chase_all_next[k]   = 1'b0;
            chase_retry_next[k] = 1'b0;
          end
        CHASE_REQUEST:
          if (chase_grant[k])
            chase_next[k] = CHASE_WAIT;
        default:
          if (result_for[k]) begin
            chase_next[k] = CHASE_IDLE;
            if (link_result.status == LINK_NEED_ALL) begin
              chase_next[k]     = CHASE_REQUEST;
              chase_all_next[k] = 1'b1;
            end else if (link_result.status == LINK_FAIL && !chase_retry_now[k]) begin
              chase_next[k]       = CHASE_REQUEST;
              chase_all_next[k]   = 1'b1;
              chase_retry_next[k] = 1'b1;
            end else if (link_result.status == LINK_OK
                         && link_result.value.next_valid == (count_now[k] != 16'd1)
                         && !link_result.value.next_starts_packet) begin
              hold_valid_next[k] = 1'b1;
              head_next[k]       = link_result.value.next;
              count_down[k]      = 1'b1;
            end else begin
              count_clear[k] = 1'b1;
              list_broken    = 1'b1;
            end
          end
      endcase

      // one adder per list counts a spill up and a refilled cell down
      if (count_clear[k])
        count_next[k] = '0;
      else if (count_down[k] || (spill_grant && voted.spill_list == 1'(k)))
        count_next[k] = count_now[k] + (count_down[k] ? 16'hFFFF : 16'd1);
    end

    next.head        = head_next;
    next.count       = count_next;
    next.chase       = chase_next;
    next.chase_all   = chase_all_next;
    next.chase_retry = chase_retry_next;
    next.hold_valid  = hold_valid_next;

    // audit: terms taken in one cycle, then summed one a cycle
    if (voted.audit_step != '0)
      next.audit_step = voted.audit_step == 4'(AUDIT_TERMS + 2) ? '0 : voted.audit_step + 1'b1;

    if (reset)
      next = '0;
  end

  // audit terms, signed so that a healthy store sums to zero
  logic [AUDIT_TERMS-1:0][17:0] terms;
  logic [17:0]                  sum, term;
  logic [2:0]                   term_index;
  logic [3:0]                   held;
  logic                         free_late;
  logic                         subtract_term;

  // never-used, pending and freeing cells count against the others
  assign term_index    = 3'(voted.audit_step - 4'd2);
  assign term          = terms[term_index];
  assign subtract_term = term_index == 3'd1 || term_index == 3'd6 || term_index == 3'd7;

  // a cell freed last cycle is in the cache but not yet counted as freeing
  assign held = 4'(voted.spare_valid) + 4'(fetch == FETCH_SPARE || fetch == FETCH_SPILL)
                + 4'(fetch_late == FETCH_SPARE || fetch_late == FETCH_SPILL)
                + 4'(fetch_done == FETCH_SPARE || fetch_done == FETCH_SPILL)
                + 4'(voted.spill_valid) + 4'(hold_valid_now[0]) + 4'(hold_valid_now[1]) - 4'(free_late);

  always_ff @(posedge clk) begin
    free_late <= free_write && !reset;
    if (voted.audit_step == 4'd1) begin
      terms[0] <= 18'(level);
      terms[1] <= 18'(voted.never_used);
      terms[2] <= 18'(count_now[0]);
      terms[3] <= 18'(count_now[1]);
      terms[4] <= {{14{held[3]}}, held};
      terms[5] <= 18'(total_charge);
      terms[6] <= 18'(pending_cells);
      terms[7] <= 18'(freeing_cells);
      sum      <= '0;
    end else if (voted.audit_step >= 4'd2 && voted.audit_step < 4'(AUDIT_TERMS + 2))
      sum <= sum + (subtract_term ? ~term : term) + 18'(subtract_term);
    audit_done <= voted.audit_step == 4'(AUDIT_TERMS + 2) && !reset;
  end

  assign audit_difference = sum;
  assign cache_level      = level;
  assign list_count0      = count_now[0];
  assign list_count1      = count_now[1];
  always_ff @(posedge clk)
    never_used_left <= 16'(CELL_COUNT) - next.never_used;

  // The arbiter decides on these flags, so they are registered from the
  // next state and match the state they describe.
  always_ff @(posedge clk) begin
    request_valid <= next.spill_valid || chase_next[0] == CHASE_REQUEST || chase_next[1] == CHASE_REQUEST;
    request_spill <= next.spill_valid;
    request_all   <= chase_next[0] == CHASE_REQUEST ? chase_all_next[0] : chase_all_next[1];
    if (reset) begin
      request_valid <= 1'b0;
      request_spill <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    state <= next;
endmodule
