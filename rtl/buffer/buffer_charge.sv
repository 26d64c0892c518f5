// Cell charges per beam

module buffer_charge
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int CELL_COUNT = CELLS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  power_on_reset,
  input  logic                  admit_valid,
  input  logic [BEAM_WIDTH-1:0] admit_beam,
  input  logic [CELL_COUNT_WIDTH-1:0] admit_cells,
  output logic                  admit_ready,
  output logic                  result_valid,
  output logic                  result_admitted,
  input  logic                  release_valid,
  input  logic [BEAM_WIDTH-1:0] release_beam,
  input  logic [CELL_COUNT_WIDTH-1:0] release_cells,
  output logic                  release_ready,
  input  logic                  free_packet_valid,
  input  logic [BEAM_WIDTH-1:0] free_packet_beam,
  input  logic [CELL_COUNT_WIDTH-1:0] free_packet_cells,
  input  logic [CELL_COUNT_WIDTH-1:0] free_packet_freed,
  output logic                  free_packet_ready,
  input  logic                  move_valid,
  input  charge_move_t          move,
  output logic                  move_ready,
  input  host_request_t         host_request,
  input  logic                  allocate_strobe,
  input  logic                  free_strobe,
  input  logic                  scrub_request,
  output logic [15:0]           read_value,
  output logic [15:0]           total_charge,
  output logic [15:0]           free_cells,
  output logic [15:0]           pending_cells,
  output logic [15:0]           freeing_cells,
  output logic                  corrected_pulse,
  output logic                  uncorrected_pulse,
  output logic [BEAM_WIDTH-1:0] error_beam
);
  localparam int W     = $bits(charge_state_t);
  localparam int CHECK = secded_pkg::check_width($bits(charge_word_t) + BEAM_WIDTH);

  typedef struct packed {
    logic                  admit_ready;
    logic                  result_valid;
    logic                  result_admitted;
    logic                  release_ready;
    logic                  free_packet_ready;
    logic                  move_ready;
    logic [BEAM_WIDTH-1:0] ram_read_beam;
    logic                  ram_check;
    logic                  ram_write;
    logic [BEAM_WIDTH-1:0] ram_write_beam;
    charge_word_t          ram_write_word;
    logic [15:0]           read_value;
    logic [15:0]           uncharged_cells;
    logic [15:0]           charged_cells;
    logic [15:0]           pending_cells;
    logic [15:0]           freeing_cells;
  } outputs_t;

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c, out_voted;
  charge_word_t   ram_word;

  assign peers = {state_c, state_b, state_a};

  (* keep_hierarchy *) buffer_charge_copy #(.CELL_COUNT(CELL_COUNT)) copy_a (
    .clk, .reset, .power_on_reset, .peers, .state(state_a),
    .admit_valid, .admit_beam, .admit_cells, .admit_ready(out_a.admit_ready),
    .result_valid(out_a.result_valid), .result_admitted(out_a.result_admitted),
    .release_valid, .release_beam, .release_cells, .release_ready(out_a.release_ready),
    .free_packet_valid, .free_packet_beam, .free_packet_cells, .free_packet_freed,
    .free_packet_ready(out_a.free_packet_ready), .move_valid, .move, .move_ready(out_a.move_ready),
    .host_request, .allocate_strobe, .free_strobe, .scrub_request,
    .ram_read_beam(out_a.ram_read_beam), .ram_check(out_a.ram_check), .ram_word,
    .ram_write(out_a.ram_write), .ram_write_beam(out_a.ram_write_beam), .ram_write_word(out_a.ram_write_word),
    .read_value(out_a.read_value), .uncharged_cells(out_a.uncharged_cells), .charged_cells(out_a.charged_cells),
    .pending_cells(out_a.pending_cells),
    .freeing_cells(out_a.freeing_cells)
  );
  (* keep_hierarchy *) buffer_charge_copy #(.CELL_COUNT(CELL_COUNT)) copy_b (
    .clk, .reset, .power_on_reset, .peers, .state(state_b),
    .admit_valid, .admit_beam, .admit_cells, .admit_ready(out_b.admit_ready),
    .result_valid(out_b.result_valid), .result_admitted(out_b.result_admitted),
    .release_valid, .release_beam, .release_cells, .release_ready(out_b.release_ready),
    .free_packet_valid, .free_packet_beam, .free_packet_cells, .free_packet_freed,
    .free_packet_ready(out_b.free_packet_ready), .move_valid, .move, .move_ready(out_b.move_ready),
    .host_request, .allocate_strobe, .free_strobe, .scrub_request,
    .ram_read_beam(out_b.ram_read_beam), .ram_check(out_b.ram_check), .ram_word,
    .ram_write(out_b.ram_write), .ram_write_beam(out_b.ram_write_beam), .ram_write_word(out_b.ram_write_word),
    .read_value(out_b.read_value), .uncharged_cells(out_b.uncharged_cells), .charged_cells(out_b.charged_cells),
    .pending_cells(out_b.pending_cells),
    .freeing_cells(out_b.freeing_cells)
  );
  (* keep_hierarchy *) buffer_charge_copy #(.CELL_COUNT(CELL_COUNT)) copy_c (
    .clk, .reset, .power_on_reset, .peers, .state(state_c),
    .admit_valid, .admit_beam, .admit_cells, .admit_ready(out_c.admit_ready),
    .result_valid(out_c.result_valid), .result_admitted(out_c.result_admitted),
    .release_valid, .release_beam, .release_cells, .release_ready(out_c.release_ready),
    .free_packet_valid, .free_packet_beam, .free_packet_cells, .free_packet_freed,
    .free_packet_ready(out_c.free_packet_ready), .move_valid, .move, .move_ready(out_c.move_ready),
    .host_request, .allocate_strobe, .free_strobe, .scrub_request,
    .ram_read_beam(out_c.ram_read_beam), .ram_check(out_c.ram_check), .ram_word,
    .ram_write(out_c.ram_write), .ram_write_beam(out_c.ram_write_beam), .ram_write_word(out_c.ram_write_word),
    .read_value(out_c.read_value), .uncharged_cells(out_c.uncharged_cells), .charged_cells(out_c.charged_cells),
    .pending_cells(out_c.pending_cells),
    .freeing_cells(out_c.freeing_cells)
  );

  tmr_vote #(.WIDTH($bits(outputs_t))) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  assign admit_ready       = out_voted.admit_ready;
  assign result_valid      = out_voted.result_valid;
  assign result_admitted   = out_voted.result_admitted;
  assign release_ready     = out_voted.release_ready;
  assign free_packet_ready = out_voted.free_packet_ready;
  assign move_ready        = out_voted.move_ready;
  assign read_value        = out_voted.read_value;
  assign total_charge      = out_voted.charged_cells;
  assign free_cells        = out_voted.uncharged_cells;
  assign pending_cells     = out_voted.pending_cells;
  assign freeing_cells     = out_voted.freeing_cells;

  // charge RAM, check bits folded over the beam
  logic [CHECK+$bits(charge_word_t)-1:0] charge_ram [BEAMS];
  logic [CHECK+$bits(charge_word_t)-1:0] raw_word;
  logic [CHECK-1:0]                      write_check;
  logic [$bits(charge_word_t)-1:0]       corrected_word;
  logic                                  single_error, double_error;

  secded_encode #(.DATA_WIDTH($bits(charge_word_t)), .EXTRA_WIDTH(BEAM_WIDTH)) ram_encoder (
    .message({out_voted.ram_write_beam, out_voted.ram_write_word}),
    .check  (write_check)
  );

  always_ff @(posedge clk)
    if (out_voted.ram_write)
      charge_ram[out_voted.ram_write_beam] <= {write_check, out_voted.ram_write_word};

  logic [BEAM_WIDTH-1:0] raw_beam;

  always_ff @(posedge clk) begin
    raw_word <= charge_ram[out_voted.ram_read_beam];
    raw_beam <= out_voted.ram_read_beam;
  end

  secded_decode #(.DATA_WIDTH($bits(charge_word_t)), .EXTRA_WIDTH(BEAM_WIDTH)) ram_decoder (
    .message     ({raw_beam, raw_word[$bits(charge_word_t)-1:0]}),
    .check       (raw_word[CHECK+$bits(charge_word_t)-1:$bits(charge_word_t)]),
    .corrected   (corrected_word),
    .single_error(single_error),
    .double_error(double_error)
  );

  assign ram_word = charge_word_t'(corrected_word);

  always_ff @(posedge clk) begin
    corrected_pulse   <= out_voted.ram_check && single_error;
    uncorrected_pulse <= out_voted.ram_check && double_error;
    error_beam        <= raw_beam;
    if (reset) begin
      corrected_pulse   <= 1'b0;
      uncorrected_pulse <= 1'b0;
    end
  end
endmodule
