// SECDED-protected FIFO

// The FIFO keeps its own hierarchy, so synthesis maps its decoder for depth
// alone and not stretched to the deepest logic of the unit around it.
(* keep_hierarchy *)
module buffer_ecc_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 4,
  parameter int ROOM       = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_room,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             corrected_pulse,
  output logic             uncorrected_pulse,
  output logic [ADDR_WIDTH-1:0] error_address
);
  localparam int CHECK = secded_pkg::check_width(WIDTH + ADDR_WIDTH);
  localparam int W     = 2 * ADDR_WIDTH + 5;

  logic [W-1:0] state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  logic [2:0] write_ready_copy, write_room_copy, ram_write_copy, read_valid_copy;
  logic [5:0] loads_copy [3];
  logic [ADDR_WIDTH-1:0] write_address_copy [3];
  logic [ADDR_WIDTH-1:0] read_address_copy [3];
  logic [ADDR_WIDTH-1:0] ram_write_address, ram_read_address;
  logic [5:0] loads;
  logic ram_write, ram_read, load_late, load_decoded;

  assign peers = {state_c, state_b, state_a};

  (* keep_hierarchy *) buffer_fifo_control_copy #(.ADDR_WIDTH(ADDR_WIDTH), .ROOM(ROOM)) copy_a (
    .clk, .reset, .peers, .state(state_a), .write_valid, .read_ready,
    .write_ready(write_ready_copy[0]), .write_room(write_room_copy[0]), .ram_write(ram_write_copy[0]),
    .ram_write_address(write_address_copy[0]), .ram_read_address(read_address_copy[0]),
    .ram_read_anyway(loads_copy[0][5]), .ram_read_on_take(loads_copy[0][4]),
    .load_late_anyway(loads_copy[0][3]), .load_late_on_take(loads_copy[0][2]),
    .load_decoded_anyway(loads_copy[0][1]), .load_decoded_on_take(loads_copy[0][0]),
    .read_valid(read_valid_copy[0])
  );
  (* keep_hierarchy *) buffer_fifo_control_copy #(.ADDR_WIDTH(ADDR_WIDTH), .ROOM(ROOM)) copy_b (
    .clk, .reset, .peers, .state(state_b), .write_valid, .read_ready,
    .write_ready(write_ready_copy[1]), .write_room(write_room_copy[1]), .ram_write(ram_write_copy[1]),
    .ram_write_address(write_address_copy[1]), .ram_read_address(read_address_copy[1]),
    .ram_read_anyway(loads_copy[1][5]), .ram_read_on_take(loads_copy[1][4]),
    .load_late_anyway(loads_copy[1][3]), .load_late_on_take(loads_copy[1][2]),
    .load_decoded_anyway(loads_copy[1][1]), .load_decoded_on_take(loads_copy[1][0]),
    .read_valid(read_valid_copy[1])
  );
  (* keep_hierarchy *) buffer_fifo_control_copy #(.ADDR_WIDTH(ADDR_WIDTH), .ROOM(ROOM)) copy_c (
    .clk, .reset, .peers, .state(state_c), .write_valid, .read_ready,
    .write_ready(write_ready_copy[2]), .write_room(write_room_copy[2]), .ram_write(ram_write_copy[2]),
    .ram_write_address(write_address_copy[2]), .ram_read_address(read_address_copy[2]),
    .ram_read_anyway(loads_copy[2][5]), .ram_read_on_take(loads_copy[2][4]),
    .load_late_anyway(loads_copy[2][3]), .load_late_on_take(loads_copy[2][2]),
    .load_decoded_anyway(loads_copy[2][1]), .load_decoded_on_take(loads_copy[2][0]),
    .read_valid(read_valid_copy[2])
  );

  // vote every port
  tmr_vote #(.WIDTH(10 + 2*ADDR_WIDTH)) port_voter (
    .a({write_room_copy[0], write_ready_copy[0], ram_write_copy[0], loads_copy[0],
        read_valid_copy[0], write_address_copy[0], read_address_copy[0]}),
    .b({write_room_copy[1], write_ready_copy[1], ram_write_copy[1], loads_copy[1],
        read_valid_copy[1], write_address_copy[1], read_address_copy[1]}),
    .c({write_room_copy[2], write_ready_copy[2], ram_write_copy[2], loads_copy[2],
        read_valid_copy[2], write_address_copy[2], read_address_copy[2]}),
    .voted({write_room, write_ready, ram_write, loads, read_valid,
            ram_write_address, ram_read_address})
  );

  // The reader's take selects each load after the vote, so it reaches the
  // RAM enable and the stage registers through one gate and not through
  // the copies.
  assign ram_read     = loads[5] || (read_ready && loads[4]);
  assign load_late    = loads[3] || (read_ready && loads[2]);
  assign load_decoded = loads[1] || (read_ready && loads[0]);

  // storage with address folded into the check bits, in block RAM
  // A word is read only after its write has landed, so no read meets a
  // write to the same address and the collision bypass is left out.
  (* ram_style = "block", no_rw_check *) logic [CHECK+WIDTH-1:0] storage [1 << ADDR_WIDTH];
  logic [CHECK-1:0]       write_check;
  logic [CHECK+WIDTH-1:0] raw_word;
  logic [WIDTH-1:0]       late_word;
  logic [ADDR_WIDTH-1:0]  raw_address, late_address;
  logic [CHECK-1:0]       raw_syndrome, late_syndrome;
  logic [WIDTH-1:0]       error_mask, corrected;
  logic                   single_error, double_error;

  secded_encode #(.DATA_WIDTH(WIDTH), .EXTRA_WIDTH(ADDR_WIDTH)) encoder (
    .message({ram_write_address, write_data}),
    .check  (write_check)
  );

  always_ff @(posedge clk)
    if (ram_write)
      storage[ram_write_address] <= {write_check, write_data};

  always_ff @(posedge clk)
    if (ram_read) begin
      raw_word    <= storage[ram_read_address];
      raw_address <= ram_read_address;
    end

  // A fabric register after the block RAM keeps its slow output off the
  // decode path. The syndrome is formed on the way into it, so the decode
  // behind it is only the column search.
  buffer_fifo_syndrome #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) check_syndrome (
    .address(raw_address), .word(raw_word), .syndrome(raw_syndrome)
  );

  always_ff @(posedge clk)
    if (load_late) begin
      late_word     <= raw_word[WIDTH-1:0];
      late_address  <= raw_address;
      late_syndrome <= raw_syndrome;
    end

  secded_decode #(.DATA_WIDTH(WIDTH), .EXTRA_WIDTH(ADDR_WIDTH)) decoder (
    .message     ('0),
    .check       (late_syndrome),
    .corrected   (error_mask),
    .single_error(single_error),
    .double_error(double_error)
  );

  assign corrected = late_word ^ error_mask;

  // register the corrected word
  always_ff @(posedge clk) begin
    corrected_pulse   <= 1'b0;
    uncorrected_pulse <= 1'b0;
    if (load_decoded) begin
      read_data         <= corrected;
      corrected_pulse   <= single_error;
      uncorrected_pulse <= double_error;
      error_address     <= late_address;
    end
    if (reset) begin
      corrected_pulse   <= 1'b0;
      uncorrected_pulse <= 1'b0;
    end
  end
endmodule

// Syndrome of a SECDED FIFO word
// The syndrome has a module of its own, so that synthesis maps its XOR trees
// for depth alone, because they follow the block RAM's slow output.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module buffer_fifo_syndrome #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 4,
  parameter int CHECK      = secded_pkg::check_width(WIDTH + ADDR_WIDTH)
) (
  input  logic [ADDR_WIDTH-1:0]  address,
  input  logic [CHECK+WIDTH-1:0] word,
  output logic [CHECK-1:0]       syndrome
);
  logic [CHECK-1:0] expected;

  secded_encode #(.DATA_WIDTH(WIDTH), .EXTRA_WIDTH(ADDR_WIDTH)) encoder (
    .message({address, word[WIDTH-1:0]}),
    .check  (expected)
  );

  assign syndrome = expected ^ word[CHECK+WIDTH-1:WIDTH];
endmodule
/* verilator lint_on DECLFILENAME */
