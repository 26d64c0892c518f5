// Command arbiter

module buffer_arbiter
  import hqos_pkg::*;
  import buffer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   write_valid,
  input  logic                   write_more,
  input  cell_command_t          write_command,
  output logic                   write_grant,
  input  logic [BEAMS-1:0]       link_write_valid,
  input  link_write_t [BEAMS-1:0] link_write,
  output logic [BEAMS-1:0]       link_write_ready,
  output logic [BEAMS-1:0]       link_write_ack,
  input  logic                   cells_valid,
  input  cell_command_t          cells_command,
  input  read_track_t            cells_track,
  input  logic                   cells_read,
  input  logic                   cells_urgent,
  output logic                   cells_grant,
  input  logic                   read_valid,
  input  cell_command_t          read_command,
  input  read_track_t            read_track,
  input  logic                   read_abort,
  output logic                   read_grant,
  input  logic                   command_space,
  input  logic                   track_space,
  input  logic                   word_taken,
  output logic                   command_valid,
  output cell_command_t          command,
  output logic                   track_push,
  output read_track_t            track
);
  localparam int W = $bits(arbiter_state_t);

  typedef struct packed {
    logic                   write_grant;
    logic [BEAMS-1:0]       link_write_ready;
    logic [BEAMS-1:0]       link_write_ack;
    logic                   cells_grant;
    logic                   read_grant;
    logic                   command_push;
    logic                   track_push;
  } outputs_t;

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c;
  outputs_t       out_voted;

  assign peers = {state_c, state_b, state_a};

  (* keep_hierarchy *) buffer_arbiter_copy copy_a (
    .clk, .reset, .peers, .state(state_a), .write_valid, .write_more, .link_write_valid, .cells_valid,
    .cells_count(cells_command.count), .cells_read, .cells_urgent, .read_valid,
    .read_count(read_command.count), .read_abort, .command_space, .track_space,
    .word_taken, .write_grant(out_a.write_grant), .link_write_ready(out_a.link_write_ready),
    .link_write_ack(out_a.link_write_ack), .cells_grant(out_a.cells_grant),
    .read_grant(out_a.read_grant), .command_push(out_a.command_push),
    .track_push(out_a.track_push)
  );
  (* keep_hierarchy *) buffer_arbiter_copy copy_b (
    .clk, .reset, .peers, .state(state_b), .write_valid, .write_more, .link_write_valid, .cells_valid,
    .cells_count(cells_command.count), .cells_read, .cells_urgent, .read_valid,
    .read_count(read_command.count), .read_abort, .command_space, .track_space,
    .word_taken, .write_grant(out_b.write_grant), .link_write_ready(out_b.link_write_ready),
    .link_write_ack(out_b.link_write_ack), .cells_grant(out_b.cells_grant),
    .read_grant(out_b.read_grant), .command_push(out_b.command_push),
    .track_push(out_b.track_push)
  );
  (* keep_hierarchy *) buffer_arbiter_copy copy_c (
    .clk, .reset, .peers, .state(state_c), .write_valid, .write_more, .link_write_valid, .cells_valid,
    .cells_count(cells_command.count), .cells_read, .cells_urgent, .read_valid,
    .read_count(read_command.count), .read_abort, .command_space, .track_space,
    .word_taken, .write_grant(out_c.write_grant), .link_write_ready(out_c.link_write_ready),
    .link_write_ack(out_c.link_write_ack), .cells_grant(out_c.cells_grant),
    .read_grant(out_c.read_grant), .command_push(out_c.command_push),
    .track_push(out_c.track_push)
  );

  tmr_vote #(.WIDTH($bits(outputs_t))) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  assign write_grant = out_voted.write_grant;
  assign link_write_ready = out_voted.link_write_ready;
  assign link_write_ack = out_voted.link_write_ack;
  assign cells_grant = out_voted.cells_grant;
  assign read_grant = out_voted.read_grant;

  // capture the granted command a cycle after its grant
  logic [BEAMS-1:0] link_grants;
  link_write_t      link_item;
  cell_command_t    granted;

  assign link_grants = out_voted.link_write_ready;

  always_comb begin
    link_item = '0;
    for (int b = 0; b < BEAMS; b++)
      link_item = link_item | (link_grants[b] ? link_write[b] : '0);
  end

  // Read commands carry no data, and the own pointer of a link word is the
  // command's pointer, so the data word needs only the write sources.
  logic        write_pick, cells_pick, link_pick;
  link_word_t  link_word;

  assign write_pick = out_voted.write_grant;
  assign cells_pick = out_voted.cells_grant;
  assign link_pick  = link_grants != '0;
  assign link_word  = make_link(1'b1, 1'b1, link_item.next_length, link_item.next, link_item.tail);

  always_comb begin
    if (write_pick)
      granted = write_command;
    else if (cells_pick)
      granted = cells_command;
    else if (link_pick)
      granted = make_command(1'b1, link_item.tail, LINK_OFFSET, 4'd3, '0);
    else
      granted = read_command;

    granted.data = write_pick ? write_command.data : cells_pick ? cells_command.data : 64'(link_word);
    granted.data[$bits(cell_pointer_t)-1:0] = write_pick ? write_command.data[$bits(cell_pointer_t)-1:0]
                                                         : granted.pointer;
  end

  always_ff @(posedge clk) begin
    command_valid <= out_voted.command_push && !reset;
    command       <= granted;
  end

  // the track entry follows its grant by a register, ahead of its encoder
  always_ff @(posedge clk) begin
    track      <= out_voted.cells_grant ? cells_track : read_track;
    track_push <= out_voted.track_push && !reset;
  end
endmodule
