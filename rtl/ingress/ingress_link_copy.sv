// Ingress link control copy

(* keep_hierarchy *)
module ingress_link_copy (
  input  logic                         clk,
  input  logic [2:0]                   reset_inputs,
  input  logic [2:0]                   keep_inputs,
  input  ingress_pkg::link_feedback_t  state_a,
  input  ingress_pkg::link_feedback_t  state_b,
  input  ingress_pkg::link_feedback_t  state_c,
  output ingress_pkg::link_state_t     state,

  input  ingress_pkg::link_input_t     link
);
  import ingress_pkg::*;

`ifdef HQOS_UPSET
  // upset hook, written by the testbench
  logic        upset = 1'b0;
  link_state_t upset_mask = '0;
`endif

  link_feedback_t voted;
  link_feedback_t next;
  link_working_t  work_next;
  logic           reset;
  logic           keep_taps;

  logic [6:0]  run_first;
  logic [6:0]  best_first;
  logic [6:0]  start_first;
  logic [6:0]  unclean_first;
  logic [6:0]  run_new;
  logic [6:0]  best_new;
  logic [6:0]  start_new;
  logic [6:0]  unclean_new;
  logic [6:0]  half;
  logic [6:0]  offset;
  logic [7:0]  centre;
  logic [27:0] best_lengths;
  logic [27:0] best_starts;
  logic [3:0]  tap_matches;
  logic [3:0]  lanes_clean;
  logic [11:0] pairs_clean;
  logic [3:0]  lanes_done;
  logic [3:0]  lanes_moving;
  logic [3:0]  moved;
  logic [7:0]  offsets;
  logic [7:0]  last_offsets;
  logic [PHASES-1:0] ended;
  logic        garbage;
  logic        failed;
  logic        fail;
  logic        recover;
  logic        restart;
  logic        lock;
  logic        retrain;
  logic        step_tap;
  logic        attempt_over;
  logic        good_frame;
  logic        quiet_full;
  logic        quiet_fresh;
  logic        settle;

  tmr_vote #(.WIDTH($bits(link_feedback_t))) state_vote (
    .a    (state_a),
    .b    (state_b),
    .c    (state_c),
    .voted(voted)
  );

  tmr_vote #(.WIDTH(2)) input_vote (
    .a    ({reset_inputs[0], keep_inputs[0]}),
    .b    ({reset_inputs[1], keep_inputs[1]}),
    .c    ({reset_inputs[2], keep_inputs[2]}),
    .voted({reset, keep_taps})
  );

  // Each counted step ends in the cycle after its count reaches 2^BIT, and the count restarts
  // then, so the count never passes 2^BIT + 1 and two bits tell the end.
  function automatic logic at_bit(input logic [12:0] count, input logic [3:0] position);
    return count[position] && !count[0];
  endfunction

  always_comb begin
    // prepare the first lane's sums a cycle ahead
    // The lane fields rotate by one lane after each lane is done, so lane bits 6:0 always hold the
    // lane in work. Each sum is used only after its inputs have been still for a cycle, which keeps
    // the carry chains off the state paths.
    run_first     = voted.run_length[6:0];
    best_first    = voted.best_length[6:0];
    start_first   = voted.best_start[6:0];
    unclean_first = voted.first_unclean[6:0];

    work_next.run_step     = &run_first ? run_first : run_first + 7'd1;
    work_next.run_start    = voted.tap - run_first;
    work_next.lane_clean   = voted.clean[0];
    work_next.take_run     = voted.phase[LINK_EVALUATE] && voted.clean[0] &&
                             run_first >= best_first;
    work_next.mark_unclean = voted.phase[LINK_EVALUATE] && !voted.clean[0] && &unclean_first;
    work_next.first_eye    = {unclean_first, 1'b0} >= {1'b0, best_first};

    // Step back half an eye from a first unclean tap or forward half a run from its start, in one
    // adder with its carry in at bit 0. An eye of b taps before unclean tap u is centred at
    // u - ceil(b/2).
    half             = {1'b0, best_first[6:1]};
    offset           = state.working.first_eye ? ~half : half;
    centre           = {state.working.first_eye ? unclean_first : start_first, 1'b1} +
                       {offset, state.working.first_eye && !best_first[0]};
    work_next.centre = centre[7:1];

    // register the wide decodes
    work_next.phase_empty = voted.phase == '0;
    work_next.resume      = keep_taps && voted.trained;
    work_next.tap_last    = &voted.tap;
    work_next.tap_next    = voted.tap + 7'd1;
    work_next.load        = voted.phase[LINK_LOAD] || voted.phase[LINK_CENTRE_LOAD];

    // compare each lane with the tap count
    // Icarus cannot index a struct member by a loop variable, so the lanes use plain vectors.
    best_lengths         = voted.best_length;
    best_starts          = voted.best_start;
    work_next.eye_narrow = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (best_lengths[7*k + 3 +: 4] == '0)
        work_next.eye_narrow = 1'b1;
      tap_matches[k] = voted.tap == best_starts[7*k +: 7];
    end
    work_next.tap_match = tap_matches;

    // flag the lane steps and the ends of the counted steps a cycle ahead
    // Each flag acts in the cycle after the one it was taken in, and only while its phase is still
    // set, so the carry chain of the count stays off the phase and count logic. The lane fields are
    // cleared one group a cycle in turn through the load phase, which keeps each clear net small.
    work_next.lane_clear    = {4{voted.phase[LINK_LOAD]}} & (4'b0001 << voted.count[1:0]);
    work_next.evaluate_step = voted.phase[LINK_EVALUATE] && !voted.count[0];
    work_next.centre_step   = voted.phase[LINK_CENTRE_LOAD] && voted.count[1:0] == 2'd2 &&
                              !voted.count[CENTRE_BIT];
    work_next.lane_rotate   = work_next.evaluate_step || work_next.centre_step;

    work_next.ending                   = '0;
    work_next.ending[LINK_LOAD]        = at_bit(voted.count, 4'(LOAD_BIT));
    work_next.ending[LINK_SETTLE]      = at_bit(voted.count, 4'(SETTLE_BIT));
    work_next.ending[LINK_MEASURE]     = at_bit(voted.count, 4'(MEASURE_BIT));
    work_next.ending[LINK_EVALUATE]    = voted.count[2:0] == 3'd6;
    work_next.ending[LINK_STEP]        = at_bit(voted.count, 4'(STEP_BIT));
    work_next.ending[LINK_CENTRE_LOAD] = at_bit(voted.count, 4'(CENTRE_BIT));
    work_next.ending[LINK_CENTRE_STEP] = at_bit(voted.count, 4'(CENTRE_STEP_BIT));
    work_next.ending[LINK_ALIGN]       = at_bit(voted.count, voted.quick ? 4'(QUICK_BIT) :
                                                                           4'(ALIGN_BIT));
    work_next.ending[LINK_VERIFY]      = voted.quick ? at_bit(voted.count, 4'(QUICK_BIT)) :
                                         at_bit(voted.count, 4'(VERIFY_BIT)) &&
                                         voted.count[VERIFY_SETTLE_BIT];
    work_next.ending[LINK_LOCKED]      = at_bit(voted.count, voted.quick ? 4'(QUICK_BIT) :
                                                                           4'(GARBAGE_BIT));
    work_next.ending                   = work_next.ending & voted.phase;
    work_next.verify_check             = voted.phase[LINK_VERIFY] &&
                                         voted.count[VERIFY_BIT:VERIFY_SETTLE_BIT] != '0;
    ended = state.working.ending & voted.phase;
    work_next.order_capture = ended[LINK_MEASURE];

    next       = voted;
    next.count = voted.count + 13'd1;

    // The quiet count stops where it first has both bits set, so those bits tell that it is full.
    quiet_full           = voted.quiet[QUIET_BIT] && voted.quiet[QUIET_STOP_BIT];
    quiet_fresh          = voted.quiet[QUIET_BIT:FRESH_BIT] != '0;
    work_next.order_open = voted.ambiguous && !voted.fresh && !quiet_full;

    work_next.move       = '0;
    work_next.first_word = 1'b0;

    fail     = 1'b0;
    restart  = 1'b0;
    lock     = 1'b0;
    retrain  = 1'b0;
    step_tap = 1'b0;

    // hold every DELAYF at tap 0
    if (voted.phase[LINK_LOAD]) begin
      next.tap     = '0;
      next.quick   = 1'b0;
      next.trained = 1'b0;
      next.swap    = 1'b0;
    end

    // let the new delay settle
    if (voted.phase[LINK_SETTLE])
      next.clean = '1;

    // check the A/B alternation on every lane
    // A lane whose bit offset has moved since the last tap, while clean at both taps, is marked
    // unclean at this one. A lane without jitter shows its bit edges no other way, and its eye is
    // then centred on its bit like any other, so the centred taps give the arrival order. Only a
    // move that holds in two cycles running counts, so that a single upset in the data path
    // cannot cut an eye.
    offsets      = link.offset;
    last_offsets = voted.last_offset;
    for (int k = 0; k < 4; k++)
      moved[k] = offsets[2*k +: 2] != last_offsets[2*k +: 2];
    moved = moved & voted.last_clean & link.steady;
    if (voted.phase[LINK_MEASURE])
      next.clean = voted.clean & link.alternating & ~moved;

    // extend or end the lane's clean run
    // The run saturates at 127 for taps well below the nominal 25 ps, where a bit spans more than
    // the 128 taps. The clean flags are still in the cycle before each evaluate step, so the lane's
    // flag is taken from there.
    run_new     = state.working.lane_clean ? state.working.run_step : '0;
    best_new    = best_first;
    start_new   = start_first;
    unclean_new = unclean_first;
    if (state.working.take_run) begin
      best_new  = state.working.run_step;
      start_new = state.working.run_start;
    end
    if (state.working.mark_unclean)
      unclean_new = voted.tap;
    if (state.working.centre_step)
      start_new = state.working.centre;

    // rotate the lanes, the lane in work taking its new fields
    // A centre step keeps the best length and the first unclean tap, because their updates are
    // flagged only in the evaluate phase.
    if (state.working.lane_rotate) begin
      next.best_length   = {best_new, voted.best_length[27:7]};
      next.best_start    = {start_new, voted.best_start[27:7]};
      next.first_unclean = {unclean_new, voted.first_unclean[27:7]};
    end
    if (state.working.evaluate_step) begin
      next.clean      = {voted.clean[0], voted.clean[3:1]};
      next.run_length = {run_new, voted.run_length[27:7]};
    end

    // keep the order of each lane pair that was clean at this tap
    // The clean flags are final in the first evaluate cycle and not yet rotated.
    lanes_clean = voted.clean;
    pairs_clean = '0;
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 4; k++)
        if (k != r)
          pairs_clean[pair_index(r, k)] = lanes_clean[r] && lanes_clean[k];
    if (state.working.order_capture) begin
      next.arrival_order = voted.arrival_order | (link.order & pairs_clean);
      next.last_offset   = link.offset;
      next.last_clean    = lanes_clean;
    end

    // clear the lane fields for a new sweep
    if (state.working.lane_clear[0])
      next.run_length = '0;
    if (state.working.lane_clear[1])
      next.best_length = '0;
    if (state.working.lane_clear[2])
      next.best_start = '0;
    if (state.working.lane_clear[3]) begin
      next.first_unclean = '1;
      next.arrival_order = '0;
      next.last_clean    = '0;
    end

    // step the taps
    if (voted.phase[LINK_STEP]) begin
      if (!state.working.tap_last && !voted.count[1])
        work_next.move = 4'b1111;
      if (ended[LINK_STEP] && state.working.tap_last && state.working.eye_narrow)
        fail = 1'b1;
    end
    if (ended[LINK_STEP] && !state.working.tap_last)
      step_tap = 1'b1;

    // return to tap 0 and aim each lane at its centre
    // Take the eye that ends at the first unclean tap if its centre is at tap 0 or above, and
    // otherwise the longest run. The centre lies within one bit of tap 0, or up to about one and a
    // half bits where a narrow eye is cut at tap 0 and the next eye is taken.
    if (voted.phase[LINK_CENTRE_LOAD]) begin
      next.tap       = '0;
      next.lane_done = '0;
    end

    // The tap matches lag the tap count by a cycle and the done flags by two, so each MOVE pulse
    // is placed in counts 3 and 4.
    lanes_done   = voted.lane_done | state.working.tap_match;
    lanes_moving = {4{voted.count[1]}} & ~voted.lane_done;
    if (voted.phase[LINK_CENTRE_STEP]) begin
      next.lane_done = lanes_done;
      work_next.move = lanes_moving;
    end
    if (ended[LINK_CENTRE_STEP]) begin
      restart  = 1'b1;
      step_tap = 1'b1;
      if (state.working.tap_last)
        next.trained = 1'b1;
    end
    if (step_tap)
      next.tap = state.working.tap_next;

    // take the deskew found on the training words
    // A retrain keeps the taps and takes the first deskew seen in a gap between frames, because
    // the link may carry traffic. Full training follows if none is seen. With the taps the
    // retrain keeps the order last taken for an open lane pair, which stays open.
    if (voted.phase[LINK_ALIGN]) begin
      next.idle_seen = '0;
      if (link.aligned) begin
        next.select    = link.candidate ^ ({12{link.ambiguous && voted.swap}} & SWAP_OFFSETS);
        next.ambiguous = link.ambiguous;
      end
    end
    if (ended[LINK_ALIGN] && !link.aligned)
      fail = 1'b1;

    // require unbroken A/B words before framing, once the new select has reached the word
    if (voted.phase[LINK_VERIFY] && !voted.quick && state.working.verify_check && !link.training)
      fail = 1'b1;
    if (ended[LINK_VERIFY] && !voted.quick && link.training)
      lock = 1'b1;

    // After a retrain, require a few exact A/B pairs among the frames. Single training words are
    // not enough, because a lane taken a word late from a false A nibble in the data shows a
    // training word wherever its nibble of the word before happens to match. The count only rises,
    // so the link locks as soon as it is reached.
    if (voted.phase[LINK_VERIFY] && voted.quick && link.training && !voted.idle_seen[2])
      next.idle_seen = voted.idle_seen + 3'd1;
    if (voted.phase[LINK_VERIFY] && voted.idle_seen[2])
      lock = 1'b1;
    // A quick lock with an open lane order reads as locked only once a frame passes its CRC or
    // 1,040 training words have passed, and the attempt keeps its window until then. An attempt
    // that runs out tries the other order of an open pair next.
    // The end of the wait is registered, to keep the quiet count off the count restart.
    work_next.quick_done = voted.phase[LINK_LOCKED] && voted.quick &&
                           (!voted.ambiguous || quiet_full);
    attempt_over = (ended[LINK_VERIFY] && voted.quick && !voted.idle_seen[2]) ||
                   (ended[LINK_LOCKED] && state.working.wait_open);
    if (attempt_over) begin
      if (&voted.attempts)
        fail = 1'b1;
      else
        next.attempts = voted.attempts + 2'd1;
      if (voted.ambiguous)
        next.swap = !voted.swap;
    end
    if (lock) begin
      next.failures = '0;
      next.quick    = voted.quick && voted.ambiguous;
      next.proven   = 1'b0;
    end
    if (state.working.quick_done)
      next.quick = 1'b0;

    // follow the frames
    // The frame state is held at FRAME_HUNT outside LINK_LOCKED. The header length comes decoded
    // from the data path, aligned with its second header word.
    next.frame = '0;
    next.frame[FRAME_HUNT]    = !voted.phase[LINK_LOCKED] || voted.frame[FRAME_CRC2] ||
                                (voted.frame[FRAME_HUNT] && !link.start_of_frame);
    next.frame[FRAME_HEADER1] = voted.phase[LINK_LOCKED] && voted.frame[FRAME_HUNT] &&
                                link.start_of_frame;
    next.frame[FRAME_HEADER2] = voted.phase[LINK_LOCKED] && voted.frame[FRAME_HEADER1];
    next.frame[FRAME_PAYLOAD] = voted.phase[LINK_LOCKED] &&
                                ((voted.frame[FRAME_HEADER2] && !link.length_zero) ||
                                 (voted.frame[FRAME_PAYLOAD] && !voted.last_word));
    next.frame[FRAME_CRC1]    = voted.phase[LINK_LOCKED] &&
                                ((voted.frame[FRAME_HEADER2] && link.length_zero) ||
                                 (voted.frame[FRAME_PAYLOAD] && voted.last_word));
    next.frame[FRAME_CRC2]    = voted.phase[LINK_LOCKED] && voted.frame[FRAME_CRC1];
    if (voted.frame[FRAME_HEADER2]) begin
      next.words_left      = link.length_words;
      next.last_word       = link.length_single;
      next.position        = '0;
      next.accept          = !link.length_short;
      work_next.first_word = !link.length_zero;
    end
    if (voted.frame[FRAME_PAYLOAD]) begin
      next.position   = voted.position + 2'd1;
      next.words_left = voted.words_left - 10'd1;
      next.last_word  = voted.words_left == 10'd1;
    end

    // settle an open lane order where training words give way to a start of frame
    // Frame content can look like training words and a start of frame, so only the first run after
    // full training, which the router sends before any frame, or a run longer than any frame
    // counts. The run is judged a cycle ahead, on the count before the word now seen, and so are
    // the lock and the open order, which only a retrain or a frame that passes its CRC can end in
    // that cycle.
    good_frame             = link.crc_valid && link.crc_good;
    work_next.settle_armed = voted.phase[LINK_LOCKED] && voted.ambiguous && link.quiet_word &&
                             (quiet_full || voted.fresh) && !voted.failures[3] && !good_frame;
    settle                 = state.working.settle_armed && voted.frame[FRAME_HUNT] &&
                             !link.quiet_word;
    if (settle && (link.start_taken || link.start_other))
      next.ambiguous = 1'b0;
    if (settle && link.start_other) begin
      next.select = voted.select ^ SWAP_OFFSETS;
      next.swap   = !voted.swap;
    end

    // A full training lock counts as the start of a run only with training words well ahead of
    // framing in both orders, so a frame already seen there leaves the order open.
    next.fresh = (lock && !voted.quick && quiet_fresh && link.quiet_word) ||
                 (voted.fresh && voted.phase[LINK_LOCKED] && link.quiet_word);
    if (!(voted.phase[LINK_VERIFY] || voted.phase[LINK_LOCKED]) || !link.quiet_word)
      next.quiet = '0;
    else if (!quiet_full)
      next.quiet = voted.quiet + 11'd1;

    // Whether a quick lock still waits for its order in the next cycle is flagged a cycle ahead,
    // to keep the quiet count off the phase logic. The count fills from 1,039, the one value below
    // 1,040 with bit 10 and bits 3:0 set.
    work_next.wait_open = voted.phase[LINK_LOCKED] && voted.quick && voted.ambiguous &&
                          !good_frame &&
                          !(link.quiet_word && (quiet_full ||
                                                (voted.quiet[QUIET_BIT] &&
                                                 &voted.quiet[QUIET_STOP_BIT-1:0])));
    // A frame that passes its CRC proves the order taken.
    if (good_frame)
      next.proven = 1'b1;
    if (good_frame && voted.phase[LINK_LOCKED])
      next.ambiguous = 1'b0;

    // count bad frames and gap words
    garbage = voted.frame[FRAME_HUNT] && link.stray;
    failed  = 1'b0;
    if (voted.phase[LINK_LOCKED]) begin
      if (link.crc_valid && !link.crc_good) begin
        failed         = 1'b1;
        next.crc_event = ~voted.crc_event;
      end
      if (garbage && !voted.gap_error) begin
        failed         = 1'b1;
        next.gap_event = ~voted.gap_event;
      end
      if (voted.frame[FRAME_HEADER2] && link.length_short)
        next.length_event = ~voted.length_event;

      // Count one more failure at every 34th word of a gap that is neither a training word nor a
      // start of frame, because a misaligned lane hides every start of frame and so ends no gap.
      // While a quick lock waits for its order the count times the attempt instead. Whether the
      // count follows the gap is flagged a cycle ahead, which keeps the vote of the phase off the
      // count restart.
      if (!voted.quick && garbage && ended[LINK_LOCKED])
        failed = 1'b1;
    end
    work_next.gap_count = voted.phase[LINK_LOCKED] && !voted.quick;
    if (state.working.gap_count)
      restart = !garbage || ended[LINK_LOCKED];
    if (state.working.quick_done)
      restart = 1'b1;

    // Each gap error is counted once a gap.
    if (!voted.phase[LINK_LOCKED] || (voted.frame[FRAME_HUNT] && link.start_of_frame))
      next.gap_error = 1'b0;
    else if (garbage)
      next.gap_error = 1'b1;

    // count the cycles with a failure since the last good frame, and retrain after the eighth
    retrain = voted.phase[LINK_LOCKED] && voted.failures[3];
    if (!voted.phase[LINK_LOCKED] || retrain)
      next.failures = '0;
    else if (link.crc_valid && link.crc_good)
      next.failures = {3'b0, failed};
    else if (failed)
      next.failures = voted.failures + 4'd1;
    // An order that has carried no good frame since the lock is swapped for the realignment, so a
    // wrong order of an open lane pair is undone by the retrain it causes.
    if (retrain) begin
      next.quick         = 1'b1;
      next.attempts      = '0;
      next.retrain_event = ~voted.retrain_event;
      if (!voted.proven)
        next.swap = !voted.swap;
    end

    // change phase
    next.phase = voted.phase & ~ended;
    next.phase[LINK_ALIGN]  = (voted.phase[LINK_ALIGN] && !ended[LINK_ALIGN] &&
                               !(voted.quick && link.aligned)) ||
                              (ended[LINK_CENTRE_STEP] && state.working.tap_last) ||
                              (attempt_over && !(&voted.attempts)) ||
                              retrain;
    next.phase[LINK_SETTLE]      = next.phase[LINK_SETTLE] || ended[LINK_LOAD] ||
                                   (ended[LINK_STEP] && !state.working.tap_last);
    next.phase[LINK_MEASURE]     = next.phase[LINK_MEASURE] || ended[LINK_SETTLE];
    next.phase[LINK_EVALUATE]    = next.phase[LINK_EVALUATE] || ended[LINK_MEASURE];
    next.phase[LINK_STEP]        = next.phase[LINK_STEP] || ended[LINK_EVALUATE];
    next.phase[LINK_CENTRE_LOAD] = next.phase[LINK_CENTRE_LOAD] ||
                                   (ended[LINK_STEP] && state.working.tap_last &&
                                    !state.working.eye_narrow);
    next.phase[LINK_CENTRE_STEP] = (voted.phase[LINK_CENTRE_STEP] &&
                                    !(ended[LINK_CENTRE_STEP] && state.working.tap_last)) ||
                                   ended[LINK_CENTRE_LOAD];
    next.phase[LINK_VERIFY]      = (voted.phase[LINK_VERIFY] && !ended[LINK_VERIFY] && !lock) ||
                                   (voted.phase[LINK_ALIGN] && link.aligned &&
                                    (voted.quick || ended[LINK_ALIGN]));
    next.phase[LINK_LOCKED]      = (voted.phase[LINK_LOCKED] && !retrain && !attempt_over) || lock;

    // forget the centring after a clock loss or a restart command
    if (!keep_taps)
      next.trained = 1'b0;

    // Go back to full training one cycle after a failure, to keep the failure checks off the
    // phase logic. An empty phase, which a reset leaves, recovers the same way unless the centred
    // delays may be kept. It then goes to the retrain alignment, because the router sends frames
    // through a reset and only the gaps between them carry training words.
    work_next.fail_pending = fail;
    if (state.working.fail_pending && !voted.phase[LINK_LOAD])
      next.align_event = ~voted.align_event;
    recover = state.working.fail_pending || state.working.phase_empty;
    if (recover) begin
      next.phase            = '0;
      work_next.phase_empty = 1'b0;
      next.quick            = 1'b0;
      if (state.working.resume && !state.working.fail_pending) begin
        next.phase[LINK_ALIGN] = 1'b1;
        next.quick             = 1'b1;
        next.attempts          = '0;
      end else begin
        next.phase[LINK_LOAD] = 1'b1;
      end
    end

    // restart the count with every step
    // A step flagged as ending in a phase that has just been left restarts the count once more,
    // which only lengthens the new phase by a cycle, so the phase mask stays off this path.
    // The order flags are still through the check, so the count's hold at a quick lock with an open
    // order is flagged a cycle ahead.
    work_next.hold_count = voted.quick && voted.ambiguous;
    if (recover || state.working.ending != '0 || restart || retrain ||
        (lock && !state.working.hold_count) ||
        (voted.phase[LINK_ALIGN] && voted.quick && link.aligned))
      next.count = '0;
  end

  // A reset empties the phase and clears the event toggles and the DELAYF controls only. Every
  // other field then holds or is loaded before it is used, which keeps the reset net small, and
  // the delays and the flag that tells whether they are centred pass through the reset.
  always_ff @(posedge clk) begin
    state <= {next, work_next};
    if (reset) begin
      state.feedback.phase         <= '0;
      state.feedback.crc_event     <= 1'b0;
      state.feedback.gap_event     <= 1'b0;
      state.feedback.length_event  <= 1'b0;
      state.feedback.retrain_event <= 1'b0;
      state.feedback.align_event   <= 1'b0;
      state.working.phase_empty    <= 1'b1;
      state.working.fail_pending   <= 1'b0;
      state.working.load           <= 1'b0;
      state.working.move           <= '0;
      state.working.settle_armed   <= 1'b0;
    end
`ifdef HQOS_UPSET
    if (upset)
      state <= {next, work_next} ^ upset_mask;
`endif
  end
endmodule
