// Buffer read side

// The read side keeps its own hierarchy, so synthesis maps its context
// decode by the unit's own depth and not stretched to the deepest logic of
// the buffer around it.
(* keep_hierarchy *)
module buffer_read
  import hqos_pkg::*;
  import buffer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [BEAMS-1:0]       dequeue_valid,
  input  dequeue_t [BEAMS-1:0]   dequeue,
  output logic [BEAMS-1:0]       dequeue_ready,
  input  logic [BEAMS-1:0]       link_write_valid,
  output logic [BEAMS-1:0]       link_return_valid,
  output link_return_t [BEAMS-1:0] link_return,
  input  logic                   discard_valid,
  input  packet_free_t           discard,
  output logic                   discard_ready,
  output logic                   request_valid,
  output cell_command_t          request_command,
  output read_track_t            request_track,
  output logic                   request_abort,
  input  logic                   request_grant,
  input  logic [CONTEXTS-1:0]    link_owner,
  input  link_result_t           link_result,
  output logic                   free_valid,
  output cell_pointer_t          free_pointer,
  input  logic                   free_ready,
  output logic                   free_packet_valid,
  output logic [BEAM_WIDTH-1:0]  free_packet_beam,
  output logic [CELL_COUNT_WIDTH-1:0] free_packet_cells,
  output logic [CELL_COUNT_WIDTH-1:0] free_packet_freed,
  input  logic                   free_packet_ready,
  output logic                   link_failure,
  output logic [SRAM_ADDR_WIDTH-1:0] link_failure_address,
  output logic                   context_corrected,
  output logic                   context_uncorrected
);
  localparam int W = $bits(read_state_t);

  typedef struct packed {
    logic [CONTEXT_WIDTH-1:0]    read_entry;
    logic [CONTEXT_WIDTH-1:0]    start_entry;
    logic                        row_check;
    logic                        row_write;
    logic [CONTEXT_WIDTH-1:0]    row_write_entry;
    read_context_t               row_write_data;
    logic [BEAMS-1:0]            dequeue_ready;
    logic                        discard_ready;
    logic [BEAMS-1:0]            link_return_valid;
    link_return_t                link_return;
    logic                        request_valid;
    logic                        request_abort;
    logic                        request_link_part;
    cell_pointer_t               request_pointer;
    logic [3:0]                  request_words;
    logic                        request_link_all;
    logic                        request_start;
    logic                        request_finish;
    logic [2:0]                  request_last_bytes;
    logic [CONTEXT_WIDTH-1:0]    request_requester;
    logic                        free_valid;
    cell_pointer_t               free_pointer;
    logic                        free_packet_valid;
    logic [BEAM_WIDTH-1:0]       free_packet_beam;
    logic [CELL_COUNT_WIDTH-1:0] free_packet_cells;
    logic [CELL_COUNT_WIDTH-1:0] free_packet_freed;
    logic                        link_failure;
    logic [CELL_WIDTH-1:0]       link_failure_cell;
  } outputs_t;

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c, out_voted;
  read_context_t  row;
  context_start_t start;

  assign peers = {state_c, state_b, state_a};

  (* keep_hierarchy *) buffer_read_copy copy_a (
    .clk, .reset, .peers, .state(state_a), .dequeue_valid, .link_write_valid, .discard_valid,
    .dequeue_ready(out_a.dequeue_ready), .discard_ready(out_a.discard_ready),
    .link_return_valid(out_a.link_return_valid), .link_return(out_a.link_return),
    .read_entry(out_a.read_entry), .start_entry(out_a.start_entry), .row_check(out_a.row_check), .row, .start,
    .row_write(out_a.row_write), .row_write_entry(out_a.row_write_entry), .row_write_data(out_a.row_write_data),
    .request_valid(out_a.request_valid), .request_abort(out_a.request_abort),
    .request_link_part(out_a.request_link_part), .request_pointer(out_a.request_pointer),
    .request_words(out_a.request_words), .request_link_all(out_a.request_link_all),
    .request_start(out_a.request_start), .request_finish(out_a.request_finish),
    .request_last_bytes(out_a.request_last_bytes), .request_requester(out_a.request_requester),
    .request_grant, .link_owner, .link_result,
    .free_valid(out_a.free_valid), .free_pointer(out_a.free_pointer), .free_ready,
    .free_packet_valid(out_a.free_packet_valid), .free_packet_beam(out_a.free_packet_beam),
    .free_packet_cells(out_a.free_packet_cells), .free_packet_freed(out_a.free_packet_freed),
    .free_packet_ready, .link_failure(out_a.link_failure), .link_failure_cell(out_a.link_failure_cell)
  );
  (* keep_hierarchy *) buffer_read_copy copy_b (
    .clk, .reset, .peers, .state(state_b), .dequeue_valid, .link_write_valid, .discard_valid,
    .dequeue_ready(out_b.dequeue_ready), .discard_ready(out_b.discard_ready),
    .link_return_valid(out_b.link_return_valid), .link_return(out_b.link_return),
    .read_entry(out_b.read_entry), .start_entry(out_b.start_entry), .row_check(out_b.row_check), .row, .start,
    .row_write(out_b.row_write), .row_write_entry(out_b.row_write_entry), .row_write_data(out_b.row_write_data),
    .request_valid(out_b.request_valid), .request_abort(out_b.request_abort),
    .request_link_part(out_b.request_link_part), .request_pointer(out_b.request_pointer),
    .request_words(out_b.request_words), .request_link_all(out_b.request_link_all),
    .request_start(out_b.request_start), .request_finish(out_b.request_finish),
    .request_last_bytes(out_b.request_last_bytes), .request_requester(out_b.request_requester),
    .request_grant, .link_owner, .link_result,
    .free_valid(out_b.free_valid), .free_pointer(out_b.free_pointer), .free_ready,
    .free_packet_valid(out_b.free_packet_valid), .free_packet_beam(out_b.free_packet_beam),
    .free_packet_cells(out_b.free_packet_cells), .free_packet_freed(out_b.free_packet_freed),
    .free_packet_ready, .link_failure(out_b.link_failure), .link_failure_cell(out_b.link_failure_cell)
  );
  (* keep_hierarchy *) buffer_read_copy copy_c (
    .clk, .reset, .peers, .state(state_c), .dequeue_valid, .link_write_valid, .discard_valid,
    .dequeue_ready(out_c.dequeue_ready), .discard_ready(out_c.discard_ready),
    .link_return_valid(out_c.link_return_valid), .link_return(out_c.link_return),
    .read_entry(out_c.read_entry), .start_entry(out_c.start_entry), .row_check(out_c.row_check), .row, .start,
    .row_write(out_c.row_write), .row_write_entry(out_c.row_write_entry), .row_write_data(out_c.row_write_data),
    .request_valid(out_c.request_valid), .request_abort(out_c.request_abort),
    .request_link_part(out_c.request_link_part), .request_pointer(out_c.request_pointer),
    .request_words(out_c.request_words), .request_link_all(out_c.request_link_all),
    .request_start(out_c.request_start), .request_finish(out_c.request_finish),
    .request_last_bytes(out_c.request_last_bytes), .request_requester(out_c.request_requester),
    .request_grant, .link_owner, .link_result,
    .free_valid(out_c.free_valid), .free_pointer(out_c.free_pointer), .free_ready,
    .free_packet_valid(out_c.free_packet_valid), .free_packet_beam(out_c.free_packet_beam),
    .free_packet_cells(out_c.free_packet_cells), .free_packet_freed(out_c.free_packet_freed),
    .free_packet_ready, .link_failure(out_c.link_failure), .link_failure_cell(out_c.link_failure_cell)
  );

  tmr_vote #(.WIDTH($bits(outputs_t))) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  // context RAM, check bits folded over the context number
  logic [CONTEXT_CHECK+CONTEXT_BITS-1:0] context_ram [16];
  logic [CONTEXT_CHECK+CONTEXT_BITS-1:0] ram_row;
  logic [CONTEXT_BITS-1:0]               raw_row, row_mask, corrected_row;
  logic [CONTEXT_CHECK-1:0]              write_check, ram_expected, row_syndrome;
  logic                                  single_error, double_error;

  secded_encode #(.DATA_WIDTH(CONTEXT_BITS), .EXTRA_WIDTH(CONTEXT_WIDTH)) row_encoder (
    .message({out_voted.row_write_entry, out_voted.row_write_data}),
    .check  (write_check)
  );

  always_ff @(posedge clk)
    if (out_voted.row_write)
      context_ram[out_voted.row_write_entry] <= {write_check, out_voted.row_write_data};

  // The syndrome is formed with the read, folded over the context read,
  // which is the context decoded a cycle later, so the decode behind the
  // register is only the column search.
  assign ram_row = context_ram[out_voted.read_entry];

  secded_encode #(.DATA_WIDTH(CONTEXT_BITS), .EXTRA_WIDTH(CONTEXT_WIDTH)) row_checker (
    .message({out_voted.read_entry, ram_row[CONTEXT_BITS-1:0]}),
    .check  (ram_expected)
  );

  always_ff @(posedge clk) begin
    raw_row      <= ram_row[CONTEXT_BITS-1:0];
    row_syndrome <= ram_expected ^ ram_row[CONTEXT_CHECK+CONTEXT_BITS-1:CONTEXT_BITS];
  end

  secded_decode #(.DATA_WIDTH(CONTEXT_BITS), .EXTRA_WIDTH(CONTEXT_WIDTH)) row_decoder (
    .message     ('0),
    .check       (row_syndrome),
    .corrected   (row_mask),
    .single_error(single_error),
    .double_error(double_error)
  );

  assign corrected_row = raw_row ^ row_mask;

  assign row = read_context_t'(corrected_row);

  always_ff @(posedge clk) begin
    context_corrected   <= out_voted.row_check && single_error && !reset;
    context_uncorrected <= out_voted.row_check && double_error && !reset;
  end

  // new packet of the context being decoded
  always_comb begin
    start = '0;
    for (int b = 0; b < BEAMS; b++)
      if (out_voted.start_entry == CONTEXT_WIDTH'(b)) begin
        start.head      = dequeue[b].head;
        start.length    = dequeue[b].length;
        start.queue_id  = dequeue[b].queue;
        start.want_next = dequeue[b].want_next;
      end
    if (out_voted.start_entry == CONTEXT_WIDTH'(BEAMS)) begin
      start.head  = discard.head;
      start.cells = discard.cells;
      start.beam  = discard.charged_beam;
    end
  end

  // ports
  assign dequeue_ready     = out_voted.dequeue_ready;
  assign discard_ready     = out_voted.discard_ready;
  assign link_return_valid = out_voted.link_return_valid;
  assign link_return       = {BEAMS{out_voted.link_return}};
  assign free_valid        = out_voted.free_valid;
  assign free_pointer      = out_voted.free_pointer;
  assign free_packet_valid = out_voted.free_packet_valid;
  assign free_packet_beam  = out_voted.free_packet_beam;
  assign free_packet_cells = out_voted.free_packet_cells;
  assign free_packet_freed = out_voted.free_packet_freed;
  assign link_failure      = out_voted.link_failure;
  assign link_failure_address = slot_address(out_voted.link_failure_cell, LINK_OFFSET);

  // a cell read is its data burst, then its link copies
  assign request_valid = out_voted.request_valid;
  assign request_abort = out_voted.request_abort;

  always_comb begin
    if (!out_voted.request_link_part) begin
      request_command = make_command(1'b0, out_voted.request_pointer, '0, out_voted.request_words, '0);
      request_track   = make_track(REQUESTER_WIDTH'(out_voted.request_requester), READ_DATA, out_voted.request_start,
                                   out_voted.request_finish, out_voted.request_last_bytes,
                                   out_voted.request_pointer, '0, out_voted.request_words);
    end else begin
      request_command = make_command(1'b0, out_voted.request_pointer, LINK_OFFSET,
                                     out_voted.request_link_all ? 4'd3 : 4'd2, '0);
      request_track   = make_track(REQUESTER_WIDTH'(out_voted.request_requester),
                                   read_kind_t'(out_voted.request_link_all ? READ_LINK_ALL : READ_LINK_PAIR), 1'b0, 1'b0,
                                   out_voted.request_last_bytes, out_voted.request_pointer, LINK_OFFSET,
                                   out_voted.request_link_all ? 4'd3 : 4'd2);
    end
    if (out_voted.request_abort) begin
      request_track.kind   = READ_ABORT;
      request_track.count  = '0;
      request_track.start  = 1'b0;
      request_track.finish = 1'b1;
    end
  end
endmodule
