// Ingress deskew, CRC and beat packing

(* keep_hierarchy *)
module ingress_datapath (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      fifo_reset,
  input  logic [15:0]               rx_nibbles,

  // voted link control
  input  logic [11:0]               control_select,
  input  logic [27:0]               control_taps,
  input  logic [11:0]               control_order,
  input  logic                      control_locked,
  input  logic                      control_quick,
  input  logic [5:0]                control_frame,
  input  logic [1:0]                control_position,
  input  logic                      control_first_word,
  input  logic                      control_accept,
  input  logic                      control_last_word,

  output ingress_pkg::link_input_t  link,

  output logic                      write_valid,
  output ingress_pkg::fifo_entry_t  write_data,
  input  logic                      write_room,
  output logic [ingress_pkg::OVERFLOW_WIDTH-1:0] overflow_gray
);
  import ingress_pkg::*;

  logic [15:0] nibbles;
  logic [27:0] history [4];
  logic [11:0] recent [4];
  logic [11:0] framed [4];
  logic [11:0] select;
  logic [15:0] word;
  logic [15:0] word_delayed;
  logic [15:0] word_ahead;
  logic [15:0] word_swapped;
  logic [1:0]  class_ahead;
  logic [1:0]  class_swapped;
  logic        training_ahead;
  logic        training_swapped;
  logic        quiet_word;
  logic        start_taken;
  logic        start_other;
  logic        locked;
  logic [FRAMES-1:0] frame;
  logic [3:0]  slot_load;
  logic        header_take;
  logic        last_word;
  logic [15:0] word_q;
  logic [10:0] length;
  logic [9:0]  length_words;
  logic        length_single;
  logic        length_short;
  logic        length_zero;
  logic [31:0] crc;
  logic        crc_start;
  logic        crc_step;
  logic [15:0] crc_low;
  logic [5:0]  header_low;
  logic [15:0] header_high;
  logic [63:0] beat;
  logic        beat_ready;
  logic        packet_live;
  logic        damaged;
  logic        stage_valid;
  fifo_entry_t stage;
  logic        hold_finish;
  logic        full;
  logic        final_pending;
  logic        dropped;
  logic [OVERFLOW_WIDTH-1:0] overflow_count;
  logic        hold_finish_last;
  logic [3:0]  alternating;
  logic [11:0] position;
  logic [11:0] position_next;
  logic [3:0]  steady;
  logic [7:0]  offset;
  logic [3:0]  fits;
  logic [27:0] taps;
  logic [11:0] order;
  logic [2:0]  spacing;
  logic [11:0] pair_spaced;
  logic [11:0] pair_after;
  logic [11:0] pair_after_last;
  logic [15:0] later;
  logic [15:0] later_next;
  logic [31:0] taps_tied;
  logic [15:0] tap_later;
  logic [16:0] nibble_a [4];
  logic [16:0] nibble_b [4];
  logic [12:0] pair_ab [4];
  logic [12:0] pair_ba [4];
  logic [3:0]  group_found [4];
  logic [11:0] group_value [4];
  logic [11:0] pair_position;
  logic [3:0]  pair_found;
  logic [3:0]  fits_delayed;
  logic [11:0] position_delayed;
  logic [3:0]  found_delayed;
  logic [2:0]  distance;
  logic [2:0]  reference;
  logic        consistent;
  logic        consistent_last;
  logic [11:0] fresh;
  logic [11:0] fresh_last;
  logic        split;
  logic        ambiguous;
  logic        aligned_now;
  logic        aligned_early;
  logic        aligned;
  logic        quick;
  logic [11:0] held;
  logic        held_match;
  logic [2:0]  run;
  logic [11:0] candidate_now;
  logic        ambiguous_now;
  logic [11:0] candidate;
  logic        start_of_frame;
  logic        stray;
  logic        training;
  logic        crc_valid;
  logic        crc_good;

  // capture four bits a lane, newest nibble on top
  // The sweep measures the three newest nibbles, the deskew the five newest, and frames are taken
  // four words later, so that a start of frame seen in the other order of an ambiguous lane pair
  // reaches the copies before its word is framed.
  always_ff @(posedge clk) begin
    nibbles <= rx_nibbles;
    for (int k = 0; k < 4; k++)
      history[k] <= {nibbles[4*k +: 4], history[k][27:4]};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      recent[k] = history[k][27:16];
      framed[k] = history[k][11:0];
    end
  end

  // measure the training pattern on each lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      position_next[3*k +: 3] = '0;
      for (int p = 7; p >= 0; p--)
        if (recent[k][p +: 4] == TRAINING_A[4*k +: 4])
          position_next[3*k +: 3] = 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    position <= position_next;
    for (int k = 0; k < 4; k++) begin
      alternating[k] <= recent[k][11:8] == ~recent[k][7:4];
      steady[k]      <= position_next[3*k +: 2] == position[3*k +: 2];
    end
  end

  // flag each lane pair whose second lane is 1 to 3 bits later
  // A flag is passed on only when it holds in two cycles running, so that a single upset in this
  // path cannot enter the order that the copies keep.
  always_comb begin
    pair_spaced = '0;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        spacing = position[3*k +: 3] - position[3*r +: 3];
        if (k > r) begin
          pair_spaced[pair_index(r, k)] = spacing != '0 && !spacing[2];
          pair_spaced[pair_index(k, r)] = spacing[2] && spacing[1:0] != '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_after      <= pair_spaced;
    pair_after_last <= pair_after;
  end

  // find an A/B pair on each lane for the deskew
  // An A nibble next to its B nibble is far rarer in frame data than an A nibble alone, and the
  // window of five nibbles holds the pair of a lane almost a word later than another in two
  // cycles running, so one pair of idle words between frames is enough. Positions repeat every
  // 8 bits, so each pair gives the position of its A nibble modulo 8.
  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int q = 0; q < 17; q++) begin
        nibble_a[k][q] = history[k][8 + q +: 4] == TRAINING_A[4*k +: 4];
        nibble_b[k][q] = history[k][8 + q +: 4] == TRAINING_B[4*k +: 4];
      end
  end

  // mark the pairs, then find the lowest in each group of four positions and the lowest group
  // Each pair gives its A nibble's position modulo 8, so group g gives g[0], flipped for a B
  // nibble first, above the two bits of its place in the group.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      for (int q = 0; q < 13; q++) begin
        pair_ab[k][q] <= nibble_a[k][q] && nibble_b[k][q + 4];
        pair_ba[k][q] <= nibble_b[k][q] && nibble_a[k][q + 4];
      end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      for (int g = 0; g < 4; g++) begin
        group_found[k][g]       <= 1'b0;
        group_value[k][3*g +: 3] <= '0;
        for (int i = 3; i >= 0; i--)
          if (4*g + i < 13) begin
            if (pair_ab[k][4*g + i]) begin
              group_found[k][g]       <= 1'b1;
              group_value[k][3*g +: 3] <= {g[0], 2'(i)};
            end
            if (pair_ba[k][4*g + i]) begin
              group_found[k][g]       <= 1'b1;
              group_value[k][3*g +: 3] <= {!g[0], 2'(i)};
            end
          end
      end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_position[3*k +: 3] <= '0;
      for (int g = 3; g >= 0; g--)
        if (group_found[k][g])
          pair_position[3*k +: 3] <= group_value[k][3*g +: 3];
      pair_found[k] <= group_found[k] != '0;
    end
  end

  // order every lane pair
  // Positions repeat every 8 bits, so a lane 4 bits after another looks the same as one 4 bits
  // before it. The copies keep the order seen in the sweep at equal taps, where such a pair stood
  // 1 to 3 bits apart at some taps. Where transition zones hid those taps, the lane with the larger
  // centred tap is taken as the later one, because every lane is centred on its bit within one bit
  // of tap 0. Taps closer than TIE_TAPS do not tell, because a lane whose sweep holds one edge is
  // centred on half of a cut eye, so such a pair may be taken either way round.
  always_ff @(posedge clk) begin
    taps  <= control_taps;
    order <= control_order;
    for (int k = 0; k < 4; k++)
      taps_tied[8*k +: 8] <= {1'b0, control_taps[7*k +: 7]} + 8'(TIE_TAPS);
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 4; k++)
        tap_later[4*r + k] <= taps_tied[8*k +: 8] >= {1'b0, taps[7*r +: 7]};
  end

  always_comb begin
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 4; k++) begin
        if (k == r)
          later_next[4*r + k] = 1'b0;
        else
          later_next[4*r + k] = order[pair_index(r, k)] ||
                                (!order[pair_index(k, r)] && tap_later[4*r + k]);
      end
  end

  always_ff @(posedge clk)
    later <= later_next;

  // deskew against the first lane
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      fits[r] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        distance = pair_position[3*k +: 3] - pair_position[3*r +: 3];
        if (distance > 3'd4 || (distance == 3'd4 && !later[4*r + k]))
          fits[r] = 1'b0;
      end
    end
  end

  always_comb begin
    reference = '0;
    for (int r = 3; r >= 0; r--) begin
      if (fits_delayed[r])
        reference = position_delayed[3*r +: 3];
    end
  end

  always_ff @(posedge clk) begin
    fits_delayed     <= fits;
    position_delayed <= pair_position;
    found_delayed    <= pair_found;
    consistent       <= fits_delayed != '0 && found_delayed == 4'b1111;
    for (int k = 0; k < 4; k++)
      fresh[3*k +: 3] <= {1'b0, reference[1:0]} + (position_delayed[3*k +: 3] - reference);
    split <= 1'b0;
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 4; k++)
        if (fits_delayed[r] && fits_delayed[k] &&
            position_delayed[3*k +: 3] != position_delayed[3*r +: 3])
          split <= 1'b1;
  end

  // require the same deskew in two cycles running
  // Training words give it in every cycle. Data gives it in single cycles by chance, and a retrain
  // under traffic would otherwise take such a cycle as the deskew.
  always_ff @(posedge clk) begin
    consistent_last <= consistent;
    fresh_last      <= fresh;
    aligned_now     <= consistent && consistent_last && fresh == fresh_last;
    candidate_now   <= fresh;
    ambiguous_now   <= split;
  end

  // After a reset that keeps the taps or a retrain, also require the same deskew in two separate
  // gaps between frames, or in one run of 8 cycles. Frame data next to a pair of idle words can
  // form a pair of its own on one lane, below the idle pair, and so give a wrong deskew in two
  // cycles running.
  always_ff @(posedge clk) begin
    quick         <= control_quick;
    aligned_early <= aligned_now;
    if (aligned_now)
      held <= candidate_now;
    if (aligned_now && !aligned_early)
      held_match <= candidate_now == held;
    run <= aligned_now ? run + 3'(run != 3'd7) : '0;
    aligned   <= aligned_now && (!quick || run == 3'd7 ||
                                 (aligned_early ? held_match : candidate_now == held));
    candidate <= candidate_now;
    ambiguous <= ambiguous_now;
  end

  // select each lane's nibble and classify the word
  assign select = control_select;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      word[4*k +: 4] <= 4'(framed[k] >> select[3*k +: 3]);
    word_delayed   <= word;
    start_of_frame <= word == START_OF_FRAME;
    stray          <= word != START_OF_FRAME && word != TRAINING_A && word != TRAINING_B;
    training       <= (word == TRAINING_A || word == TRAINING_B) && word == ~word_delayed;
  end

  // watch the words ahead of framing in both orders of an ambiguous lane pair
  // The lanes 4 bits apart swap their 4-bit offsets. Where training words give way to a start of
  // frame, the right order shows a training word and then the start of frame, and the other order
  // already shows a word that is neither, one word earlier. The copies act on this only after a run
  // of training words that no frame content can form.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      word_ahead[4*k +: 4]   <= 4'(recent[k] >> select[3*k +: 3]);
      word_swapped[4*k +: 4] <= 4'(recent[k] >> (select[3*k +: 3] ^ 3'b100));
    end
    class_ahead      <= {word_ahead == TRAINING_B, word_ahead == TRAINING_A};
    class_swapped    <= {word_swapped == TRAINING_B, word_swapped == TRAINING_A};
    training_ahead   <= (word_ahead == TRAINING_A && class_ahead[1]) ||
                        (word_ahead == TRAINING_B && class_ahead[0]);
    training_swapped <= (word_swapped == TRAINING_A && class_swapped[1]) ||
                        (word_swapped == TRAINING_B && class_swapped[0]);
    quiet_word       <= training_ahead && training_swapped;
    start_taken      <= training_ahead && !training_swapped && word_ahead == START_OF_FRAME;
    start_other      <= training_swapped && !training_ahead && word_swapped == START_OF_FRAME;
  end

  // decode a header length from every pair of words
  // The copies take it only in their second header word, with which it is aligned.
  assign length = {word[4:0], word_delayed[15:10]};

  always_ff @(posedge clk) begin
    length_words  <= 10'((length - 11'd1) >> 1);
    length_single <= length[10:2] == '0;
    length_short  <= length[10:6] == '0;
    length_zero   <= length == '0;
  end

  // fields in declaration order
  // Training words put the A nibble 4 bits further on in every other cycle, so a lane's bit offset
  // is its position modulo 4.
  for (genvar k = 0; k < 4; k++) begin : lane_offset
    assign offset[2*k +: 2] = position[3*k +: 2];
  end

  assign link = {alternating, offset, steady, pair_after & pair_after_last, aligned, candidate,
                 ambiguous, stray, quiet_word, start_taken, start_other, length_words,
                 length_single, length_short, length_zero, start_of_frame, training, crc_valid,
                 crc_good};

  // register the control and its word
  // The vote stays out of the packing path, so the packing runs one cycle behind the copies.
  always_ff @(posedge clk) begin
    locked        <= control_locked;
    frame         <= control_frame;
    for (int i = 0; i < 4; i++)
      slot_load[i] <= control_locked && control_frame[FRAME_PAYLOAD] && control_position == 2'(i);
    header_take   <= control_locked && control_frame[FRAME_PAYLOAD] && control_first_word &&
                     control_accept;
    last_word     <= control_last_word;
    word_q        <= word_delayed;
    crc_start     <= control_locked && control_frame[FRAME_HUNT];
    crc_step      <= control_locked && (control_frame[FRAME_HEADER1] ||
                                        control_frame[FRAME_HEADER2] ||
                                        control_frame[FRAME_PAYLOAD]);
  end

  ingress_crc_step crc_register (
    .clk  (clk),
    .start(crc_start),
    .step (crc_step),
    .word (word_delayed),
    .crc  (crc)
  );

  // place each word in its beat, clearing the rest of a new beat
  // The slot enables are decoded a cycle ahead to keep the decode off the wide enable nets.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (slot_load[i])
        beat[16*i +: 16] <= word_q;
      else if (slot_load[0])
        beat[16*i +: 16] <= '0;
    end
    beat_ready <= slot_load[3] && !last_word;
  end

  assign full        = !write_room;
  assign hold_finish = stage_valid && stage.finish && full && !fifo_reset;

  // check the CRC and pack 64-bit beats
  always_ff @(posedge clk) begin
    crc_valid     <= 1'b0;
    dropped       <= 1'b0;
    final_pending <= 1'b0;

    // retry a packet end
    // A finish entry that meets a full FIFO is kept and written later as a bad packet end.
    stage_valid <= hold_finish;
    if (hold_finish)
      stage.good <= 1'b0;
    else
      stage <= '0;

    // The header entry's enable is decoded a cycle ahead, which keeps the frame state off the
    // staging register's wide multiplexer.
    if (header_take && !fifo_reset) begin
      if (hold_finish) begin
        dropped <= 1'b1;
      end else begin
        stage_valid       <= 1'b1;
        stage.header      <= 1'b1;
        stage.data[10:0]  <= {header_high[4:0], header_low};
        stage.data[26:16] <= header_high[15:5];
        packet_live       <= 1'b1;
        damaged           <= 1'b0;
      end
    end

    if (locked) begin
      if (frame[FRAME_HEADER1])
        header_low <= word_q[15:10];
      if (frame[FRAME_HEADER2])
        header_high <= word_q;
      if (frame[FRAME_CRC1])
        crc_low <= word_q;
      if (frame[FRAME_CRC2]) begin
        crc_valid     <= 1'b1;
        crc_good      <= {word_q, crc_low} == ~crc;
        final_pending <= packet_live;
      end
    end

    // write a full beat in the cycle after its last word
    if (beat_ready && packet_live) begin
      stage_valid <= 1'b1;
      stage.data  <= beat;
    end

    // write the packet end once the CRC result is registered
    // The beat still holds the last payload words, because the next frame's payload starts at
    // least six words after them.
    if (final_pending) begin
      stage_valid      <= 1'b1;
      stage.finish     <= 1'b1;
      stage.good       <= crc_good && !damaged;
      stage.data       <= beat;
      packet_live      <= 1'b0;
    end

    // drop entries the FIFO cannot take and mark their packet
    if (stage_valid && full && !fifo_reset && !hold_finish_last) begin
      dropped <= 1'b1;
      if (stage.header)
        packet_live <= 1'b0;
      else
        damaged <= 1'b1;
    end
    hold_finish_last <= hold_finish;

    if (reset || fifo_reset || !locked) begin
      packet_live   <= 1'b0;
      stage_valid   <= 1'b0;
      final_pending <= 1'b0;
    end
    if (reset) begin
      crc_valid <= 1'b0;
      crc_good  <= 1'b0;
      dropped   <= 1'b0;
      damaged   <= 1'b0;
    end
  end

  assign write_valid = stage_valid && !fifo_reset && write_room;
  assign write_data  = stage;

  // count dropped entries in Gray code for the crossing
  always_ff @(posedge clk) begin
    if (dropped)
      overflow_count <= overflow_count + 1'b1;
    overflow_gray <= overflow_count ^ (overflow_count >> 1);
    if (reset) begin
      overflow_count <= '0;
      overflow_gray  <= '0;
    end
  end

endmodule

// CRC remainder register
// The register has a module of its own, so that synthesis maps its XOR trees for depth alone, and
// takes the word's share from its own register, which keeps the word's wide fan-out off this path.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module ingress_crc_step (
  input  logic        clk,
  input  logic        start,
  input  logic        step,
  input  logic [15:0] word,
  output logic [31:0] crc
);
  import ingress_pkg::*;

  logic [31:0] word_term;

  // run the CRC over header, payload and pad
  // The CRC is linear, so the word's share is taken a cycle ahead and only the remainder's share
  // stays in the loop.
  always_ff @(posedge clk) begin
    word_term <= crc32_word('0, word);
    if (start)
      crc <= '1;
    else if (step)
      crc <= crc32_word(crc, '0) ^ word_term;
  end
endmodule
/* verilator lint_on DECLFILENAME */
