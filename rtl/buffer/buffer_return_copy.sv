// Read return control, one copy

(* keep_hierarchy *)
module buffer_return_copy
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int W = $bits(return_state_t)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [3*W-1:0]             peers,
  output logic [W-1:0]               state,

  // read bookkeeping and returned words
  input  logic                       track_valid,
  input  read_track_t                track,
  output logic                       track_done,
  input  logic                       word_available,
  output logic                       word_ready,
  output logic [3:0]                 word_offset,

  // corrected word of the third stage
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                corrected,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       single_error,
  input  logic                       double_error,

  // results
  output logic [BEAMS-1:0]           word_valid,
  output logic                       word_start,
  output logic                       word_finish,
  output logic                       word_drop,
  output logic [2:0]                 word_last_bytes,
  output logic [7:0]                 word_unwritten,
  output logic                       link_valid,
  output logic [REQUESTERS-1:0]      link_owner,
  output link_status_t               link_status,
  output logic                       link_voted,
  output logic                       link_first,
  output logic [LINK_FIELDS-1:0]     link_fields,
  output logic                       data_corrected,
  output logic                       data_uncorrected,
  output logic                       link_corrected
);
  return_state_t voted, next;
  logic [W-1:0] voted_bits;

  tmr_vote #(.WIDTH(W)) voter (
    .a(peers[0 +: W]), .b(peers[W +: W]), .c(peers[2*W +: W]), .voted(voted_bits)
  );
  assign voted = return_state_t'(voted_bits);

  // per-beam flags as a plain vector, which every simulator can index
  logic [BEAMS-1:0] damaged_now, damaged_next;

  assign damaged_now = voted.damaged;

  // take one returned word, or an abort marker with none
  logic abort_now, word_take, last_word;

  assign abort_now = track_valid && track.kind == READ_ABORT && !reset;
  assign word_take = track_valid && track.kind != READ_ABORT && word_available && !reset;
  assign last_word = voted.position + 1'b1 == track.count;

  // The takes reach the FIFOs' enables, so the ports give them without the
  // track's valid flag, which joins after the vote, and count the words
  // from this copy's own register, taken from its next state.
  logic [3:0] position_local;

  always_ff @(posedge clk)
    position_local <= next.position;

  assign word_ready  = track.kind != READ_ABORT && word_available && !reset;
  assign track_done  = !reset && (track.kind == READ_ABORT
                                  || (word_available && position_local + 1'b1 == track.count));
  assign word_offset = track.offset + position_local;

  // Stage registers and link copies are rewritten from the track and the
  // decoder for every word, so they are held per copy and outvoted at the
  // unit's outputs.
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
  } stage_t;

  stage_t entering, first_stage, second_stage, third_stage;

  always_comb begin
    entering.valid      = abort_now || word_take;
    entering.kind       = track.kind;
    entering.requester  = track.requester;
    entering.start      = track.start && voted.position == '0;
    entering.finish     = track.finish && (abort_now || last_word);
    entering.last       = abort_now || last_word;
    entering.position   = voted.position[1:0];
    entering.last_bytes = track.last_bytes;
    entering.pointer    = track.pointer;
  end

  always_ff @(posedge clk) begin
    first_stage  <= entering;
    second_stage <= first_stage;
    third_stage  <= second_stage;
    if (reset) begin
      first_stage.valid  <= 1'b0;
      second_stage.valid <= 1'b0;
      third_stage.valid  <= 1'b0;
    end
  end

  // compare the copies on the fields after the own pointer, once each own pointer matched
  // The first two copies are compared as the second arrives, so only two
  // comparators meet the third copy.
  logic [LINK_FIELDS-1:0] copy_one, copy_two, copy_three;
  logic copy_one_ok, copy_two_ok, copy_three_ok, link_error;
  logic match_one, match_two, one_two_held;
  logic pair_agree, one_three, two_three, one_two;
  logic is_link;

  assign is_link       = third_stage.valid && (third_stage.kind == READ_LINK_PAIR || third_stage.kind == READ_LINK_ALL);
  assign copy_three    = corrected[20 +: LINK_FIELDS];
  assign copy_three_ok = !double_error && corrected[19:0] == third_stage.pointer;
  assign match_one     = copy_one_ok && copy_three_ok && copy_one == copy_three;
  assign match_two     = copy_two_ok && copy_three_ok && copy_two == copy_three;
  assign pair_agree    = match_one;
  assign one_three     = match_one;
  assign two_three     = match_two;
  assign one_two       = one_two_held;

  always_ff @(posedge clk)
    if (is_link) begin
      if (third_stage.position == 2'd0) begin
        copy_one    <= copy_three;
        copy_one_ok <= copy_three_ok;
      end
      if (third_stage.position == 2'd1) begin
        copy_two     <= copy_three;
        copy_two_ok  <= copy_three_ok;
        one_two_held <= match_one;
      end
      link_error <= (link_error && third_stage.position != 2'd0) || single_error || double_error;
    end

  // deliver data words and abort markers, resolve links
  logic [BEAM_WIDTH-1:0] beam;
  logic bad, is_data;
  link_status_t status_now;
  logic voted_now, error_now;

  assign beam    = third_stage.requester[BEAM_WIDTH-1:0];
  assign is_data = third_stage.valid && (third_stage.kind == READ_DATA || third_stage.kind == READ_ABORT);
  assign bad     = third_stage.kind == READ_ABORT || double_error || damaged_now[beam];
  assign error_now = (link_error && third_stage.position != 2'd0) || single_error || double_error;

  // A read of all three copies follows only a read in which copies 1 and 2
  // disagreed or failed, so when it resolves, copy 3 was needed and the link
  // counts as corrected even if every copy now reads clean.
  logic all_copies;

  assign all_copies = third_stage.kind == READ_LINK_ALL;

  always_comb begin
    voted_now = 1'b0;
    if (third_stage.kind == READ_LINK_PAIR)
      status_now = link_status_t'(pair_agree ? LINK_OK : LINK_NEED_ALL);
    else if (one_three || one_two) begin
      status_now = LINK_OK;
      voted_now  = all_copies || !(one_three && two_three);
    end else if (two_three) begin
      status_now = LINK_OK;
      voted_now  = 1'b1;
    end else
      status_now = LINK_FAIL;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAMS; b++)
      word_valid[b] <= is_data && beam == BEAM_WIDTH'(b) && !reset;
    word_start       <= third_stage.start;
    word_finish      <= third_stage.finish;
    word_last_bytes  <= third_stage.last_bytes;
    word_drop        <= third_stage.finish && bad;
    word_unwritten   <= third_stage.kind == READ_ABORT ? third_stage.pointer[7:0] : 8'd0;
    data_corrected   <= is_data && third_stage.kind == READ_DATA && single_error && !reset;
    data_uncorrected <= is_data && third_stage.kind == READ_DATA && double_error && !reset;

    // A bad copy that the others outvote counts as one correction. A read
    // that still fails is reported by its requester after the retry.
    link_valid     <= is_link && third_stage.last && !reset;
    for (int r = 0; r < REQUESTERS; r++)
      link_owner[r] <= is_link && third_stage.last && third_stage.requester == REQUESTER_WIDTH'(r) && !reset;
    link_status    <= status_now;
    link_voted     <= voted_now;
    link_first     <= is_link && third_stage.position == 2'd0 && !reset;
    link_fields    <= two_three && !one_three && !one_two ? copy_two : copy_one;
    link_corrected <= is_link && third_stage.last && status_now == LINK_OK && (error_now || voted_now) && !reset;
  end

  always_comb begin
    next = voted;
    damaged_next = damaged_now;
    if (word_take)
      next.position = last_word ? '0 : voted.position + 1'b1;
    if (is_data) begin
      if (third_stage.finish || third_stage.start)
        damaged_next[beam] = 1'b0;
      if (!third_stage.finish && bad)
        damaged_next[beam] = 1'b1;
    end
    next.damaged = damaged_next;
    if (reset)
      next = '0;
  end

  always_ff @(posedge clk)
    state <= next;
endmodule
