// Read return path

module buffer_return
  import hqos_pkg::*;
  import buffer_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 track_valid,
  input  read_track_t          track,
  output logic                 track_take,
  input  logic                 return_valid,
  input  logic [SRAM_WORD_WIDTH-1:0] return_word,
  output logic                 return_take,
  output logic [BEAMS-1:0]     beam_word_valid,
  output beam_word_t [BEAMS-1:0] beam_word,
  output logic                 link_valid,
  output logic [REQUESTERS-1:0] link_owner,
  output link_result_t         link_result,
  output logic                 sram_corrected,
  output logic                 sram_uncorrected,
  output logic [SRAM_ADDR_WIDTH-1:0] sram_error_address
);
  localparam int W = $bits(return_state_t);

  typedef struct packed {
    logic                       track_done;
    logic                       word_ready;
    logic [3:0]                 word_offset;
    logic [BEAMS-1:0]           word_valid;
    logic                       word_start;
    logic                       word_finish;
    logic                       word_drop;
    logic [2:0]                 word_last_bytes;
    logic [7:0]                 word_unwritten;
    logic                       link_valid;
    logic [REQUESTERS-1:0]      link_owner;
    link_status_t               link_status;
    logic                       link_voted;
    logic                       link_first;
    logic [LINK_FIELDS-1:0]     link_fields;
    logic                       data_corrected;
    logic                       data_uncorrected;
    logic                       link_corrected;
  } outputs_t;

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c;
  outputs_t       out_voted;
  logic           word_available;
  logic [63:0]    corrected;
  logic           single_error, double_error;

  assign peers          = {state_c, state_b, state_a};
  assign word_available = return_valid;

  (* keep_hierarchy *) buffer_return_copy copy_a (
    .clk, .reset, .peers, .state(state_a), .track_valid, .track, .word_available, .corrected,
    .single_error, .double_error, .track_done(out_a.track_done), .word_ready(out_a.word_ready),
    .word_offset(out_a.word_offset), .word_valid(out_a.word_valid),
    .word_start(out_a.word_start), .word_finish(out_a.word_finish), .word_drop(out_a.word_drop),
    .word_last_bytes(out_a.word_last_bytes), .word_unwritten(out_a.word_unwritten),
    .link_valid(out_a.link_valid),
    .link_owner(out_a.link_owner), .link_status(out_a.link_status),
    .link_voted(out_a.link_voted), .link_first(out_a.link_first), .link_fields(out_a.link_fields),
    .data_corrected(out_a.data_corrected), .data_uncorrected(out_a.data_uncorrected),
    .link_corrected(out_a.link_corrected)
  );
  (* keep_hierarchy *) buffer_return_copy copy_b (
    .clk, .reset, .peers, .state(state_b), .track_valid, .track, .word_available, .corrected,
    .single_error, .double_error, .track_done(out_b.track_done), .word_ready(out_b.word_ready),
    .word_offset(out_b.word_offset), .word_valid(out_b.word_valid),
    .word_start(out_b.word_start), .word_finish(out_b.word_finish), .word_drop(out_b.word_drop),
    .word_last_bytes(out_b.word_last_bytes), .word_unwritten(out_b.word_unwritten),
    .link_valid(out_b.link_valid),
    .link_owner(out_b.link_owner), .link_status(out_b.link_status),
    .link_voted(out_b.link_voted), .link_first(out_b.link_first), .link_fields(out_b.link_fields),
    .data_corrected(out_b.data_corrected), .data_uncorrected(out_b.data_uncorrected),
    .link_corrected(out_b.link_corrected)
  );
  (* keep_hierarchy *) buffer_return_copy copy_c (
    .clk, .reset, .peers, .state(state_c), .track_valid, .track, .word_available, .corrected,
    .single_error, .double_error, .track_done(out_c.track_done), .word_ready(out_c.word_ready),
    .word_offset(out_c.word_offset), .word_valid(out_c.word_valid),
    .word_start(out_c.word_start), .word_finish(out_c.word_finish), .word_drop(out_c.word_drop),
    .word_last_bytes(out_c.word_last_bytes), .word_unwritten(out_c.word_unwritten),
    .link_valid(out_c.link_valid),
    .link_owner(out_c.link_owner), .link_status(out_c.link_status),
    .link_voted(out_c.link_voted), .link_first(out_c.link_first), .link_fields(out_c.link_fields),
    .data_corrected(out_c.data_corrected), .data_uncorrected(out_c.data_uncorrected),
    .link_corrected(out_c.link_corrected)
  );

  tmr_vote #(.WIDTH($bits(outputs_t))) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  // the track's valid flag joins the voted takes here
  logic word_take;

  assign word_take   = track_valid && out_voted.word_ready;
  assign track_take  = track_valid && out_voted.track_done;
  assign return_take = word_take;
  assign link_valid  = out_voted.link_valid;
  assign link_owner  = out_voted.link_owner;

  always_comb begin
    link_result        = '0;
    link_result.status = out_voted.link_status;
    link_result.voted  = out_voted.link_voted;
    link_result.value  = link_word_t'({out_voted.link_fields, 20'd0});
  end

  // stage one: returned word and its address
  logic [SRAM_WORD_WIDTH-1:0] first_word;
  logic [SRAM_ADDR_WIDTH-1:0] first_address;
  logic [TAG_WIDTH-1:0]       first_tag;

  always_ff @(posedge clk)
    if (word_take) begin
      first_word    <= return_word;
      first_address <= slot_address(track.pointer.index, out_voted.word_offset);
      first_tag     <= track.pointer.tag;
    end

  // stage two: syndrome
  logic [SRAM_CHECK_WIDTH-1:0] expected_check;
  logic [SRAM_CHECK_WIDTH-1:0] syndrome;
  logic [63:0]                 second_data;
  logic [SRAM_ADDR_WIDTH-1:0]  second_address;

  secded_encode #(.DATA_WIDTH(64), .EXTRA_WIDTH(TAG_WIDTH + SRAM_ADDR_WIDTH)) check_encoder (
    .message({first_tag, first_address, first_word[63:0]}),
    .check  (expected_check)
  );

  always_ff @(posedge clk) begin
    second_data    <= first_word[63:0];
    syndrome       <= expected_check ^ first_word[71:64];
    second_address <= first_address;
  end

  // stage three: correction from the syndrome alone, registered
  logic [63:0] error_mask;
  logic        single_found, double_found;

  secded_decode #(.DATA_WIDTH(64), .EXTRA_WIDTH(TAG_WIDTH + SRAM_ADDR_WIDTH)) syndrome_decoder (
    .message     ('0),
    .check       (syndrome),
    .corrected   (error_mask),
    .single_error(single_found),
    .double_error(double_found)
  );

  logic [SRAM_ADDR_WIDTH-1:0] third_address;

  // register the correction before the copies compare link words
  always_ff @(posedge clk) begin
    corrected     <= second_data ^ error_mask;
    single_error  <= single_found;
    double_error  <= double_found;
    third_address <= second_address;
  end

  // words towards the framers
  logic [63:0]                word_data;
  logic [SRAM_ADDR_WIDTH-1:0] fourth_address;

  always_ff @(posedge clk) begin
    word_data      <= corrected;
    fourth_address <= third_address;
  end

  // A finish word marked drop is never sent, so its low byte gives the framer
  // the packet's FIFO words that were reserved but not written. It is zero
  // unless the word is an abort marker.
  beam_word_t word_out;

  always_comb begin
    word_out            = '0;
    word_out.start      = out_voted.word_start;
    word_out.finish     = out_voted.word_finish;
    word_out.drop       = out_voted.word_drop;
    word_out.last_bytes = out_voted.word_last_bytes;
    word_out.data       = word_data;
    if (out_voted.word_drop)
      word_out.data[7:0] = out_voted.word_unwritten;
  end

  assign beam_word_valid = out_voted.word_valid;
  assign beam_word       = {BEAMS{word_out}};

  // report a link correction at the address of its first copy
  logic [SRAM_ADDR_WIDTH-1:0] link_address;

  always_ff @(posedge clk)
    if (out_voted.link_first)
      link_address <= fourth_address;

  // error reports
  always_ff @(posedge clk) begin
    sram_corrected     <= out_voted.data_corrected || out_voted.link_corrected;
    sram_uncorrected   <= out_voted.data_uncorrected;
    if (out_voted.data_uncorrected || out_voted.data_corrected)
      sram_error_address <= fourth_address;
    else if (out_voted.link_corrected)
      sram_error_address <= link_address;
    if (reset) begin
      sram_corrected   <= 1'b0;
      sram_uncorrected <= 1'b0;
    end
  end
endmodule
