// Buffer write side

module buffer_write
  import hqos_pkg::*;
  import buffer_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  ingress_valid,
  input  ingress_beat_t         ingress_beat,
  output logic                  lookup_valid,
  output logic [TERMINAL_WIDTH-1:0] lookup_terminal,
  input  logic                  lookup_done,
  input  logic                  lookup_mapped,
  input  logic [BEAM_WIDTH-1:0] lookup_beam,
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
  input  logic                  spare_valid,
  input  cell_pointer_t         spare_pointer,
  output logic                  spare_take,
  output logic                  request_valid,
  output logic                  request_more,
  output cell_command_t         request_command,
  input  logic                  request_grant,
  output logic                  descriptor_valid,
  output packet_descriptor_t    descriptor,
  input  logic                  descriptor_ready,
  output logic                  count_admitted,
  output logic                  count_stored,
  output logic                  count_unmapped,
  output logic                  count_refused,
  output logic                  count_error,
  output logic                  corrected_pulse,
  output logic                  uncorrected_pulse
);
  localparam int W = $bits(write_state_t);

  typedef struct packed {
    logic                  lookup_valid;
    logic [TERMINAL_WIDTH-1:0] lookup_terminal;
    logic                  admit_valid;
    logic [BEAM_WIDTH-1:0] admit_beam;
    logic [CELL_COUNT_WIDTH-1:0] admit_cells;
    logic                  release_valid;
    logic [BEAM_WIDTH-1:0] release_beam;
    logic [CELL_COUNT_WIDTH-1:0] release_cells;
    logic                  stage_write;
    logic [STAGING_ADDR_WIDTH-1:0] stage_write_address;
    logic                  stage_read;
    logic                  stage_advance;
    logic [STAGING_ADDR_WIDTH-1:0] stage_read_address;
    logic                  info_write;
    packet_info_t          info_record;
    logic                  info_wanted;
    logic                  spare_take;
    logic                  request_valid;
    logic                  request_more;
    logic                  request_link;
    cell_pointer_t         request_pointer;
    logic [3:0]            request_word;
    cell_pointer_t         request_following;
    logic                  descriptor_write;
    packet_descriptor_t    descriptor_record;
    logic                  count_admitted;
    logic                  count_stored;
    logic                  count_unmapped;
    logic                  count_refused;
    logic                  count_error;
  } outputs_t;

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c;
  outputs_t       out_voted;
  logic           info_ready, info_valid, descriptor_ready_internal;
  packet_info_t   info_head;
  logic [63:0]    stage_data;
  logic [3:0]     fifo_corrected, fifo_uncorrected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic           info_room, descriptor_room;
  logic [5:0]     info_error_address;
  logic [3:0]     descriptor_error_address;
  /* verilator lint_on UNUSEDSIGNAL */

  assign peers = {state_c, state_b, state_a};

  (* keep_hierarchy *) buffer_write_copy copy_a (
    .clk, .reset, .peers, .state(state_a),
    .ingress_valid, .ingress_beat,
    .lookup_valid(out_a.lookup_valid), .lookup_terminal(out_a.lookup_terminal),
    .lookup_done, .lookup_mapped, .lookup_beam,
    .admit_valid(out_a.admit_valid), .admit_beam(out_a.admit_beam), .admit_cells(out_a.admit_cells),
    .admit_ready, .result_valid, .result_admitted,
    .release_valid(out_a.release_valid), .release_beam(out_a.release_beam),
    .release_cells(out_a.release_cells), .release_ready,
    .stage_write(out_a.stage_write), .stage_write_address(out_a.stage_write_address),
    .stage_read(out_a.stage_read), .stage_advance(out_a.stage_advance),
    .stage_read_address(out_a.stage_read_address),
    .info_write(out_a.info_write), .info_record(out_a.info_record), .info_ready,
    .info_valid, .info_head, .info_wanted(out_a.info_wanted),
    .spare_valid, .spare_pointer, .spare_take(out_a.spare_take),
    .request_valid(out_a.request_valid), .request_more(out_a.request_more), .request_link(out_a.request_link),
    .request_pointer(out_a.request_pointer), .request_word(out_a.request_word),
    .request_following(out_a.request_following), .request_grant,
    .descriptor_write(out_a.descriptor_write), .descriptor_record(out_a.descriptor_record),
    .descriptor_ready(descriptor_ready_internal),
    .count_admitted(out_a.count_admitted), .count_stored(out_a.count_stored),
    .count_unmapped(out_a.count_unmapped), .count_refused(out_a.count_refused),
    .count_error(out_a.count_error)
  );
  (* keep_hierarchy *) buffer_write_copy copy_b (
    .clk, .reset, .peers, .state(state_b),
    .ingress_valid, .ingress_beat,
    .lookup_valid(out_b.lookup_valid), .lookup_terminal(out_b.lookup_terminal),
    .lookup_done, .lookup_mapped, .lookup_beam,
    .admit_valid(out_b.admit_valid), .admit_beam(out_b.admit_beam), .admit_cells(out_b.admit_cells),
    .admit_ready, .result_valid, .result_admitted,
    .release_valid(out_b.release_valid), .release_beam(out_b.release_beam),
    .release_cells(out_b.release_cells), .release_ready,
    .stage_write(out_b.stage_write), .stage_write_address(out_b.stage_write_address),
    .stage_read(out_b.stage_read), .stage_advance(out_b.stage_advance),
    .stage_read_address(out_b.stage_read_address),
    .info_write(out_b.info_write), .info_record(out_b.info_record), .info_ready,
    .info_valid, .info_head, .info_wanted(out_b.info_wanted),
    .spare_valid, .spare_pointer, .spare_take(out_b.spare_take),
    .request_valid(out_b.request_valid), .request_more(out_b.request_more), .request_link(out_b.request_link),
    .request_pointer(out_b.request_pointer), .request_word(out_b.request_word),
    .request_following(out_b.request_following), .request_grant,
    .descriptor_write(out_b.descriptor_write), .descriptor_record(out_b.descriptor_record),
    .descriptor_ready(descriptor_ready_internal),
    .count_admitted(out_b.count_admitted), .count_stored(out_b.count_stored),
    .count_unmapped(out_b.count_unmapped), .count_refused(out_b.count_refused),
    .count_error(out_b.count_error)
  );
  (* keep_hierarchy *) buffer_write_copy copy_c (
    .clk, .reset, .peers, .state(state_c),
    .ingress_valid, .ingress_beat,
    .lookup_valid(out_c.lookup_valid), .lookup_terminal(out_c.lookup_terminal),
    .lookup_done, .lookup_mapped, .lookup_beam,
    .admit_valid(out_c.admit_valid), .admit_beam(out_c.admit_beam), .admit_cells(out_c.admit_cells),
    .admit_ready, .result_valid, .result_admitted,
    .release_valid(out_c.release_valid), .release_beam(out_c.release_beam),
    .release_cells(out_c.release_cells), .release_ready,
    .stage_write(out_c.stage_write), .stage_write_address(out_c.stage_write_address),
    .stage_read(out_c.stage_read), .stage_advance(out_c.stage_advance),
    .stage_read_address(out_c.stage_read_address),
    .info_write(out_c.info_write), .info_record(out_c.info_record), .info_ready,
    .info_valid, .info_head, .info_wanted(out_c.info_wanted),
    .spare_valid, .spare_pointer, .spare_take(out_c.spare_take),
    .request_valid(out_c.request_valid), .request_more(out_c.request_more), .request_link(out_c.request_link),
    .request_pointer(out_c.request_pointer), .request_word(out_c.request_word),
    .request_following(out_c.request_following), .request_grant,
    .descriptor_write(out_c.descriptor_write), .descriptor_record(out_c.descriptor_record),
    .descriptor_ready(descriptor_ready_internal),
    .count_admitted(out_c.count_admitted), .count_stored(out_c.count_stored),
    .count_unmapped(out_c.count_unmapped), .count_refused(out_c.count_refused),
    .count_error(out_c.count_error)
  );

  tmr_vote #(.WIDTH($bits(outputs_t))) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  assign lookup_valid    = out_voted.lookup_valid;
  assign lookup_terminal = out_voted.lookup_terminal;
  assign admit_valid     = out_voted.admit_valid;
  assign admit_beam      = out_voted.admit_beam;
  assign admit_cells     = out_voted.admit_cells;
  assign release_valid   = out_voted.release_valid;
  assign release_beam    = out_voted.release_beam;
  assign release_cells   = out_voted.release_cells;
  assign spare_take      = out_voted.spare_take;
  assign request_valid   = out_voted.request_valid;
  assign request_more    = out_voted.request_more;
  // a data word from the staging RAM, or the three copies of a link inside the packet
  assign request_command = out_voted.request_link
                           ? make_command(1'b1, out_voted.request_pointer, LINK_OFFSET, 4'd3,
                                          64'(make_link(1'b1, 1'b0, '0, out_voted.request_following,
                                                        out_voted.request_pointer)))
                           : make_command(1'b1, out_voted.request_pointer, out_voted.request_word, 4'd1,
                                          stage_data);
  assign count_admitted  = out_voted.count_admitted;
  assign count_stored    = out_voted.count_stored;
  assign count_unmapped  = out_voted.count_unmapped;
  assign count_refused   = out_voted.count_refused;
  assign count_error     = out_voted.count_error;

  // staging RAM holds whole packets until their outcome is known
  // A word is read only once its write has landed and a full RAM takes no
  // write, so the collision bypass is left out.
  (* no_rw_check *) logic [63:0] staging [1 << STAGING_ADDR_WIDTH];

  always_ff @(posedge clk)
    if (out_voted.stage_write)
      staging[out_voted.stage_write_address] <= ingress_beat.data;

  logic [63:0] stage_raw_data;

  always_ff @(posedge clk) begin
    if (out_voted.stage_read)
      stage_raw_data <= staging[out_voted.stage_read_address];
    if (out_voted.stage_advance)
      stage_data <= stage_raw_data;
  end

  // packet records
  buffer_ecc_fifo #(.WIDTH($bits(packet_info_t)), .ADDR_WIDTH(6)) info_fifo (
    .clk, .reset,
    .write_valid(out_voted.info_write), .write_data(out_voted.info_record), .write_ready(info_ready), .write_room(info_room),
    .read_valid(info_valid), .read_data(info_head), .read_ready(info_valid && out_voted.info_wanted),
    .corrected_pulse(fifo_corrected[0]), .uncorrected_pulse(fifo_uncorrected[0]),
    .error_address(info_error_address)
  );

  // descriptors towards the dispatcher
  logic descriptor_write_ready;

  buffer_ecc_fifo #(.WIDTH($bits(packet_descriptor_t)), .ADDR_WIDTH(4)) descriptor_fifo (
    .clk, .reset,
    .write_valid(out_voted.descriptor_write), .write_data(out_voted.descriptor_record),
    .write_ready(descriptor_write_ready), .write_room(descriptor_room),
    .read_valid(descriptor_valid), .read_data(descriptor), .read_ready(descriptor_ready),
    .corrected_pulse(fifo_corrected[1]), .uncorrected_pulse(fifo_uncorrected[1]),
    .error_address(descriptor_error_address)
  );

  assign descriptor_ready_internal = descriptor_write_ready;
  assign fifo_corrected[3:2]       = '0;
  assign fifo_uncorrected[3:2]     = '0;
  assign corrected_pulse           = |fifo_corrected;
  assign uncorrected_pulse         = |fifo_uncorrected;
endmodule
