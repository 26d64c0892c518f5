// FIFO pointers, one copy

(* keep_hierarchy *)
module buffer_fifo_control_copy #(
  parameter int ADDR_WIDTH = 4,
  parameter int ROOM       = 1,
  parameter int W          = 2 * ADDR_WIDTH + 5
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [3*W-1:0]          peers,
  output logic [W-1:0]            state,
  input  logic                    write_valid,
  input  logic                    read_ready,
  output logic                    write_ready,
  output logic                    write_room,
  output logic                    ram_write,
  output logic [ADDR_WIDTH-1:0]   ram_write_address,
  output logic [ADDR_WIDTH-1:0]   ram_read_address,

  // each stage's load without a take, and with one
  output logic                    ram_read_anyway,
  output logic                    ram_read_on_take,
  output logic                    load_late_anyway,
  output logic                    load_late_on_take,
  output logic                    load_decoded_anyway,
  output logic                    load_decoded_on_take,
  output logic                    read_valid
);
  typedef struct packed {
    logic [ADDR_WIDTH:0] write_pointer;
    logic [ADDR_WIDTH:0] read_pointer;
    logic                raw_valid;
    logic                late_valid;
    logic                decoded_valid;
  } control_t;

  control_t voted;
  control_t next;
  logic [W-1:0] voted_bits;
  logic [ADDR_WIDTH:0] level;
  logic move, advance;

  tmr_vote #(.WIDTH(W)) voter (
    .a(peers[0 +: W]), .b(peers[W +: W]), .c(peers[2*W +: W]), .voted(voted_bits)
  );
  assign voted = control_t'(voted_bits);

  // occupancy counts words not yet read out of the RAM
  assign level             = voted.write_pointer - voted.read_pointer;
  // The ready flag is registered from a level a cycle old, so it keeps room
  // for the one write that the cycle in between may bring.
  logic space;

  assign write_ready = space && !reset;

  always_ff @(posedge clk)
    space <= level <= (ADDR_WIDTH+1)'((1 << ADDR_WIDTH) - 2) && !reset;
  // the room flag is registered, so it counts two more entries on their way
  logic room;

  assign write_room = room && !reset;

  always_ff @(posedge clk)
    room <= level <= (ADDR_WIDTH+1)'((1 << ADDR_WIDTH) - ROOM - 2);
  assign ram_write         = write_valid && write_ready;
  assign ram_write_address = voted.write_pointer[ADDR_WIDTH-1:0];
  assign ram_read_address  = voted.read_pointer[ADDR_WIDTH-1:0];

  // RAM word, fabric register, decoded word, each stage moving when the next has room
  logic read_now;

  assign move     = voted.late_valid && (!voted.decoded_valid || read_ready);
  assign advance  = voted.raw_valid && (!voted.late_valid || move);
  assign read_now = !reset && (level != '0) && (!voted.raw_valid || advance);

  // The reader's take reaches the RAM enable, so the ports give these
  // decisions from this copy's own registers, taken from its next state, in
  // two halves that the take selects after the vote.
  logic filled_local, raw_local, late_local, decoded_local, late_held_local, all_held_local;

  // The level moves by at most one each way, and a read needs a word.
  always_ff @(posedge clk) begin
    filled_local    <= !reset && (level > (ADDR_WIDTH+1)'(1) || ram_write || (level == (ADDR_WIDTH+1)'(1) && !read_now));
    raw_local       <= next.raw_valid;
    late_local      <= next.late_valid;
    decoded_local   <= next.decoded_valid;
    late_held_local <= next.late_valid && next.decoded_valid;
    all_held_local  <= next.raw_valid && next.late_valid && next.decoded_valid;
  end

  assign ram_read_anyway      = !reset && filled_local && !all_held_local;
  assign ram_read_on_take     = !reset && filled_local;
  assign load_late_anyway     = raw_local && !late_held_local;
  assign load_late_on_take    = raw_local;
  assign load_decoded_anyway  = late_local && !decoded_local;
  assign load_decoded_on_take = late_local;
  assign read_valid           = decoded_local;

  always_comb begin
    next = voted;
    if (ram_write)
      next.write_pointer = voted.write_pointer + 1'b1;
    if (read_now)
      next.read_pointer = voted.read_pointer + 1'b1;
    if (move)
      next.decoded_valid = 1'b1;
    else if (read_ready)
      next.decoded_valid = 1'b0;
    if (advance)
      next.late_valid = 1'b1;
    else if (move)
      next.late_valid = 1'b0;
    if (read_now)
      next.raw_valid = 1'b1;
    else if (advance)
      next.raw_valid = 1'b0;
    if (reset)
      next = '0;
  end

  always_ff @(posedge clk)
    state <= next;
endmodule
