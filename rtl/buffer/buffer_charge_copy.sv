// Cell charges per beam, one copy

(* keep_hierarchy *)
module buffer_charge_copy
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int CELL_COUNT = CELLS,
  parameter int W = $bits(charge_state_t)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  power_on_reset,
  input  logic [3*W-1:0]        peers,
  output logic [W-1:0]          state,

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

  /* verilator lint_off UNUSEDSIGNAL */
  input  host_request_t         host_request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  allocate_strobe,
  input  logic                  free_strobe,
  input  logic                  scrub_request,

  // charge RAM, read in the first stage and written after the commit
  output logic [BEAM_WIDTH-1:0] ram_read_beam,
  output logic                  ram_check,
  input  charge_word_t          ram_word,
  output logic                  ram_write,
  output logic [BEAM_WIDTH-1:0] ram_write_beam,
  output charge_word_t          ram_write_word,

  output logic [15:0]           read_value,
  output logic [15:0]           uncharged_cells,
  output logic [15:0]           charged_cells,
  output logic [15:0]           pending_cells,
  output logic [15:0]           freeing_cells
);
  // one-hot stages of an operation
  localparam int FETCH  = 0;
  localparam int READ   = 1;
  localparam int ROOM   = 2;
  localparam int MOVED  = 3;
  localparam int SHARED = 4;
  localparam int COMMIT = 5;

  charge_state_t voted, next;
  logic [W-1:0] voted_bits;

  tmr_vote #(.WIDTH(W)) voter (
    .a(peers[0 +: W]), .b(peers[W +: W]), .c(peers[2*W +: W]), .voted(voted_bits)
  );
  assign voted = charge_state_t'(voted_bits);

  // Operation registers are loaded when an operation starts or from the RAM
  // read, so they are held per copy and outvoted at the RAM write port.
  charge_kind_t                kind;
  logic [BEAM_WIDTH-1:0]       beam;
  logic [15:0]                 amount, amount_less, freed_less;
  logic [CELL_COUNT_WIDTH-1:0] freed;
  logic [15:0]                 charge, reserve, maximum;
  logic signed [17:0]          max_room, over, charge_sum, moved, max_left, uncharged_after, shared_after;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]                 charge_after;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                  read_select;
  logic [BEAM_WIDTH-1:0]       read_beam, host_beam, move_beam;
  charge_kind_t                host_kind;
  logic [15:0]                 host_value, move_amount;
  logic                        admitted;

  logic idle, host_write, host_read, adding, subtracting, admit_kind, reserve_kind;

  // The arithmetic steers on its own copy of the stage, loaded from this
  // copy's next stage, so no voter stands in front of the adders.
  logic [5:0] stage_local;

  always_ff @(posedge clk)
    stage_local <= next.stage;

  // first step, four differences side by side from the RAM word
  logic signed [17:0] amount_signed, room_sum, over_sum, charge_step, uncharged_step;

  assign amount_signed  = adding ? 18'(amount) : -18'(amount);
  assign room_sum       = 18'(maximum) - 18'(charge);
  assign over_sum       = 18'(charge) - 18'(reserve);
  assign charge_step    = 18'(charge) + amount_signed;
  assign uncharged_step = 18'(voted.uncharged) - amount_signed;

  // second step, the part above the reserve after the operation
  // A reserve change compares the part below the reserve before and after
  // on the same adder, because it moves no cells.
  logic signed [17:0] moved_x, moved_y, moved_sum, left_sum, delta_add, delta_sub, delta;

  assign moved_x   = reserve_kind ? (charge_sum < 0 ? charge_sum : '0) : over;
  assign moved_y   = reserve_kind ? -(over < 0 ? over : '0) : amount_signed;
  assign moved_sum = moved_x + moved_y;
  assign left_sum  = max_room - 18'(amount);

  // third step, cells that enter or leave the shared pool, from the part
  // above the reserve before and after
  // The sign bits alone choose, because over and the moved sum differ by the amount.
  assign delta_add = !over[17] ? 18'(amount) : (moved[17] ? '0 : moved);
  assign delta_sub = over[17] ? '0 : (moved[17] ? over : 18'(amount));
  assign delta     = reserve_kind ? moved : adding ? delta_add : subtracting ? delta_sub : '0;

  // one operation at a time, after the RAM is filled
  // the idle flag is this copy's own register, taken from its next state
  logic idle_local;

  always_ff @(posedge clk)
    idle_local <= next.stage == '0 && next.initialized;

  assign idle = idle_local && !reset;

  // Each ready leaves from a register a cycle after its request started an
  // operation, so no requester's valid reaches another requester's ready.
  // The requester holds its request meanwhile, and the operation runs for
  // more than one cycle, so it is taken exactly once.
  logic start_admit, start_release, start_free, start_move;

  assign start_admit   = idle && admit_valid;
  assign start_release = idle && !admit_valid && release_valid;
  assign start_free    = idle && !admit_valid && !release_valid && free_packet_valid;
  assign start_move    = idle && !admit_valid && !release_valid && !free_packet_valid && !voted.move_pending
                         && move_valid;

  always_ff @(posedge clk) begin
    admit_ready       <= start_admit && !reset;
    release_ready     <= start_release && !reset;
    free_packet_ready <= start_free && !reset;
    move_ready        <= start_move && !reset;
  end

  assign host_write = host_request.valid && host_request.write
                      && host_request.address[23:20] == REGION_BUFFER
                      && host_request.address[19:8] == '0
                      && (host_request.address[7:3] == 5'h00 || host_request.address[7:3] == 5'h02);
  assign host_read  = host_request.valid && !host_request.write
                      && host_request.address[23:20] == REGION_BUFFER
                      && host_request.address[19:8] == '0
                      && host_request.address[7:6] == 2'b00 && host_request.address[5:4] != 2'b11
                      && host_request.address[3] == 1'b0;

  assign adding       = kind == CHARGE_ADMIT || kind == CHARGE_ADD;
  assign subtracting  = kind == CHARGE_RELEASE || kind == CHARGE_FREE || kind == CHARGE_SUBTRACT;
  assign admit_kind   = kind == CHARGE_ADMIT;
  assign reserve_kind = kind == CHARGE_RESERVE;

  // RAM ports, a host read takes the read port in any cycle that no operation needs it
  // the RAM word is registered before its decoder, so it is used a cycle after its address
  logic host_slot, host_word, host_word_early;

  // After a reset the walk reads each beam's word and writes it back with
  // the charge cleared, keeping the limits unless configuration is reset.
  // Its read waits for a host read, and its reads and writes are registered
  // per copy, because they follow the voted walk position. The walk ends a
  // cycle after its last write, once that word is in the RAM.
  logic                  walk_read, walk_word, walk_write, walk_done;
  logic [BEAM_WIDTH-1:0] walk_word_beam, walk_write_beam;

  assign host_slot     = voted.read_pending && !voted.stage[FETCH];
  assign walk_read     = !voted.initialized && !voted.init_beam[BEAM_WIDTH] && !host_slot && !reset;
  assign ram_read_beam = voted.stage[FETCH] ? beam : walk_read ? voted.init_beam[BEAM_WIDTH-1:0] : read_beam;
  assign ram_check     = voted.stage[READ] || (walk_word && !voted.restore_defaults);

  always_ff @(posedge clk) begin
    walk_word       <= walk_read;
    walk_word_beam  <= voted.init_beam[BEAM_WIDTH-1:0];
    walk_write      <= walk_word && !reset;
    walk_write_beam <= walk_word_beam;
    walk_done       <= walk_write && walk_write_beam == BEAM_WIDTH'(BEAMS - 1) && !reset;
  end

  // start an operation, host reads first because their answer is due
  logic start;
  charge_kind_t start_kind;
  logic [BEAM_WIDTH-1:0] start_beam;
  logic [15:0] start_amount;

  always_comb begin
    start        = idle;
    start_kind   = CHARGE_ADMIT;
    start_beam   = admit_beam;
    start_amount = 16'(admit_cells);
    if (admit_valid) begin
      start_kind   = CHARGE_ADMIT;
      start_beam   = admit_beam;
      start_amount = 16'(admit_cells);
    end else if (release_valid) begin
      start_kind   = CHARGE_RELEASE;
      start_beam   = release_beam;
      start_amount = 16'(release_cells);
    end else if (free_packet_valid) begin
      start_kind   = CHARGE_FREE;
      start_beam   = free_packet_beam;
      start_amount = 16'(free_packet_cells);
    end else if (voted.move_pending) begin
      start_kind   = CHARGE_ADD;
      start_beam   = move_beam;
      start_amount = move_amount;
    end else if (move_valid) begin
      start_kind   = CHARGE_SUBTRACT;
      start_beam   = move.from_beam;
      start_amount = move.cells;
    end else if (voted.host_pending) begin
      start_kind   = host_kind;
      start_beam   = host_beam;
      start_amount = host_value;
    end else if (voted.scrub_pending) begin
      start_kind = CHARGE_SCRUB;
      start_beam = voted.scrub_beam;
    end else
      start = 1'b0;
  end

  always_ff @(posedge clk) begin
    host_word       <= host_slot && !reset;
    host_word_early <= !voted.initialized;
  end

  // A read during the walk gives the values that the walk will write.
  logic early_defaults;

  assign early_defaults = host_word_early && voted.restore_defaults;

  always_ff @(posedge clk)
    if (host_word)
      case (read_select)
        2'd0:    read_value <= early_defaults ? 16'd2048 : ram_word.reserve;
        2'd1:    read_value <= early_defaults ? 16'(CELL_COUNT) : ram_word.maximum;
        default: read_value <= host_word_early ? '0 : ram_word.charge;
      endcase

  // operation registers, one stage of arithmetic each
  always_ff @(posedge clk) begin
    if (start) begin
      kind   <= start_kind;
      beam   <= start_beam;
      amount      <= start_amount;
      amount_less <= start_amount - 1'b1;
      freed       <= free_packet_freed;
      freed_less  <= 16'(free_packet_freed) - 1'b1;
    end

    // read the beam's word
    if (voted.stage[READ] || walk_word) begin
      charge  <= ram_word.charge;
      reserve <= walk_word && voted.restore_defaults ? 16'd2048 : ram_word.reserve;
      maximum <= walk_word && voted.restore_defaults ? 16'(CELL_COUNT) : ram_word.maximum;
    end

    // three steps of arithmetic, each from registered operands
    if (stage_local[ROOM]) begin
      max_room        <= room_sum;
      over            <= over_sum;
      charge_sum      <= charge_step;
      uncharged_after <= uncharged_step;
    end
    if (stage_local[MOVED]) begin
      max_left     <= left_sum;
      moved        <= moved_sum;
      charge_after <= !adding && !subtracting ? 18'(charge) : charge_sum;
    end
    if (stage_local[SHARED])
      shared_after <= adding ? voted.shared_room - delta : voted.shared_room + delta;

    // host accesses wait for a free slot
    if (host_write) begin
      host_kind  <= charge_kind_t'(host_request.address[4] ? CHARGE_MAXIMUM : CHARGE_RESERVE);
      host_beam  <= host_request.address[2:0];
      host_value <= host_request.write_data[15:0];
    end
    if (host_read) begin
      read_select <= host_request.address[5:4];
      read_beam   <= host_request.address[2:0];
    end
    if (start_move) begin
      move_beam   <= move.to_beam;
      move_amount <= move.cells;
    end
  end

  assign admitted = max_left >= 0 && uncharged_after >= 0 && (moved <= 0 || shared_after >= 0);

  // RAM write one cycle after the commit, the word is written back for every kind
  always_ff @(posedge clk) begin
    ram_write              <= (voted.stage[COMMIT] || walk_write) && !reset;
    ram_write_beam         <= walk_write ? walk_write_beam : beam;
    ram_write_word.maximum <= kind == CHARGE_MAXIMUM ? amount : maximum;
    ram_write_word.reserve <= kind == CHARGE_RESERVE ? amount : reserve;
    ram_write_word.charge  <= admit_kind && !admitted ? charge : (charge_after[17] ? '0 : charge_after[15:0]);
    if (walk_write) begin
      ram_write_word.maximum <= maximum;
      ram_write_word.reserve <= reserve;
      ram_write_word.charge  <= '0;
    end
    result_valid    <= voted.stage[COMMIT] && admit_kind && !reset;
    result_admitted <= admitted;
  end

  logic        pending_add, pending_subtract, pending_carry, freeing_subtract, freeing_carry, free_late;
  logic [15:0] pending_operand, freeing_operand;

  assign pending_add      = voted.stage[COMMIT] && admit_kind && admitted;
  assign pending_subtract = voted.stage[COMMIT] && kind == CHARGE_RELEASE;
  assign pending_operand  = pending_add ? (allocate_strobe ? amount_less : amount)
                          : pending_subtract ? ~amount : {16{allocate_strobe}};
  assign pending_carry    = pending_subtract && !allocate_strobe;
  assign freeing_subtract = voted.stage[COMMIT] && kind == CHARGE_FREE;
  assign freeing_operand  = freeing_subtract ? ~(free_late ? freed_less : 16'(freed)) : '0;
  assign freeing_carry    = freeing_subtract || free_late;

  // The free strobe crosses from the cell paths through a register, so it
  // counts a cycle after the cell entered the cache. The audit counts the
  // cell in between.
  always_ff @(posedge clk)
    free_late <= free_strobe && !reset;

  always_comb begin
    next = voted;

    // walk the RAM after reset, taking each reserve out of the shared pool
    if (walk_read)
      next.init_beam = voted.init_beam + 1'b1;
    if (walk_write)
      next.shared_room = voted.shared_room - 18'(reserve);
    if (walk_done) begin
      next.initialized      = 1'b1;
      next.restore_defaults = 1'b0;
    end

    // step through the stages
    next.stage = voted.stage << 1;
    if (host_slot)
      next.read_pending = 1'b0;
    if (start) begin
      next.stage = 6'b000001;
      if (!admit_valid && !release_valid && !free_packet_valid) begin
        if (voted.move_pending)
          next.move_pending = 1'b0;
        else if (move_valid)
          next.move_pending = 1'b1;
        else if (voted.host_pending)
          next.host_pending = 1'b0;
        else if (voted.scrub_pending) begin
          next.scrub_pending = 1'b0;
          next.scrub_beam    = voted.scrub_beam + 1'b1;
        end
      end
    end

    // commit the pool and the counts
    if (voted.stage[COMMIT]) begin
      case (kind)
        CHARGE_ADMIT:
          if (admitted) begin
            next.uncharged   = 16'(uncharged_after);
            next.shared_room = shared_after;
          end
        CHARGE_RELEASE: begin
          next.uncharged   = 16'(uncharged_after);
          next.shared_room = shared_after;
        end
        CHARGE_FREE: begin
          next.uncharged   = 16'(uncharged_after);
          next.shared_room = shared_after;
        end
        CHARGE_SUBTRACT, CHARGE_ADD, CHARGE_RESERVE:
          next.shared_room = shared_after;
        default: ;
      endcase
    end

    // The commit and the strobes from the cell paths share one adder per
    // count, the amount less one standing in when both meet.
    next.pending = voted.pending + pending_operand + 16'(pending_carry);
    next.freeing = voted.freeing + freeing_operand + 16'(freeing_carry);

    if (host_write)
      next.host_pending = 1'b1;
    if (host_read)
      next.read_pending = 1'b1;
    if (scrub_request)
      next.scrub_pending = 1'b1;

    // A configuration reset is remembered until its walk has written every
    // default, so a core reset in the middle of that walk cannot keep an
    // unwritten word.
    if (reset || power_on_reset) begin
      next = '0;
      next.uncharged        = 16'(CELL_COUNT);
      next.shared_room      = 18'(CELL_COUNT);
      next.restore_defaults = power_on_reset || voted.restore_defaults;
    end
  end

  always_ff @(posedge clk)
    state <= next;

  // The counts leave from this copy's own registers, taken from its next
  // state, so no voter or subtraction stands in front of their readers.
  always_ff @(posedge clk) begin
    uncharged_cells <= next.uncharged;
    charged_cells   <= 16'(CELL_COUNT) - next.uncharged;
  end

  assign pending_cells   = voted.pending;
  assign freeing_cells   = voted.freeing;
endmodule
