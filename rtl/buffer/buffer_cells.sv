// Free-cell cache and free lists

module buffer_cells
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int CELL_COUNT = CELLS
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          spare_take,
  output logic          spare_valid,
  output cell_pointer_t spare_pointer,
  input  logic          free_valid,
  input  cell_pointer_t free_pointer,
  output logic          free_ready,
  output logic          request_valid,
  output cell_command_t request_command,
  output read_track_t   request_track,
  output logic          request_read,
  output logic          request_urgent,
  input  logic          request_grant,
  input  logic [FREE_LISTS-1:0] link_owner,
  input  link_result_t  link_result,
  input  logic          scrub_request,
  input  logic [15:0]   total_charge,
  input  logic [15:0]   pending_cells,
  input  logic [15:0]   freeing_cells,
  output logic [CACHE_ADDR_WIDTH:0] cache_level,
  output logic [15:0]   list_count0,
  output logic [15:0]   list_count1,
  output logic [15:0]   never_used_left,
  output logic [17:0]   audit_difference,
  output logic [15:0]   audit_passes,
  output logic [15:0]   audit_failures,
  output logic          cache_corrected,
  output logic          cache_uncorrected,
  output logic [CACHE_ADDR_WIDTH-1:0] cache_error_address,
  output logic          list_broken,
  output logic [SRAM_ADDR_WIDTH-1:0] list_broken_address
);
  localparam int W = $bits(cells_state_t);
  localparam int CHECK = secded_pkg::check_width(20 + CACHE_ADDR_WIDTH);

  // outputs of one copy, in voting order
  typedef struct packed {
    logic          spare_valid;
    cell_pointer_t spare_pointer;
    logic          free_ready;
    logic          cache_write;
    logic [CACHE_ADDR_WIDTH-1:0] cache_write_address;
    cell_pointer_t cache_write_pointer;
    logic          cache_read;
    logic [CACHE_ADDR_WIDTH-1:0] cache_read_address;
    logic          request_valid;
    logic          request_spill;
    logic          request_list;
    logic          request_all;
    cell_pointer_t request_pointer;
    logic          request_next_valid;
    cell_pointer_t request_next;
    logic          request_urgent;
    logic [CACHE_ADDR_WIDTH:0] cache_level;
    logic [15:0]   list_count0;
    logic [15:0]   list_count1;
    logic [15:0]   never_used_left;
    logic          audit_done;
    logic [17:0]   audit_difference;
    logic          cache_corrected;
    logic          cache_uncorrected;
    logic          list_broken;
    logic [CELL_WIDTH-1:0] list_broken_cell;
  } outputs_t;

  localparam int O = $bits(outputs_t);

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c, out_voted;
  cell_pointer_t  cache_word;
  logic           cache_single, cache_double;
  logic [CHECK+19:0] cache_late;
  logic [CACHE_ADDR_WIDTH-1:0] cache_late_address, cache_done_address;

  assign peers = {state_c, state_b, state_a};

  (* keep_hierarchy *) buffer_cells_copy #(.CELL_COUNT(CELL_COUNT), .W(W)) copy_a (
    .clk, .reset, .peers, .state(state_a), .spare_take,
    .spare_valid(out_a.spare_valid), .spare_pointer(out_a.spare_pointer),
    .free_valid, .free_pointer, .free_ready(out_a.free_ready),
    .cache_write(out_a.cache_write), .cache_write_address(out_a.cache_write_address),
    .cache_write_pointer(out_a.cache_write_pointer), .cache_read(out_a.cache_read),
    .cache_read_address(out_a.cache_read_address), .cache_word, .cache_single, .cache_double,
    .request_valid(out_a.request_valid), .request_spill(out_a.request_spill),
    .request_list(out_a.request_list), .request_all(out_a.request_all),
    .request_pointer(out_a.request_pointer), .request_next_valid(out_a.request_next_valid),
    .request_next(out_a.request_next), .request_urgent(out_a.request_urgent),
    .request_grant, .link_owner, .link_result,
    .scrub_request, .total_charge, .pending_cells, .freeing_cells,
    .cache_level(out_a.cache_level), .list_count0(out_a.list_count0), .list_count1(out_a.list_count1),
    .never_used_left(out_a.never_used_left), .audit_done(out_a.audit_done),
    .audit_difference(out_a.audit_difference),
    .cache_corrected(out_a.cache_corrected), .cache_uncorrected(out_a.cache_uncorrected),
    .list_broken(out_a.list_broken), .list_broken_cell(out_a.list_broken_cell)
  );
  (* keep_hierarchy *) buffer_cells_copy #(.CELL_COUNT(CELL_COUNT), .W(W)) copy_b (
    .clk, .reset, .peers, .state(state_b), .spare_take,
    .spare_valid(out_b.spare_valid), .spare_pointer(out_b.spare_pointer),
    .free_valid, .free_pointer, .free_ready(out_b.free_ready),
    .cache_write(out_b.cache_write), .cache_write_address(out_b.cache_write_address),
    .cache_write_pointer(out_b.cache_write_pointer), .cache_read(out_b.cache_read),
    .cache_read_address(out_b.cache_read_address), .cache_word, .cache_single, .cache_double,
    .request_valid(out_b.request_valid), .request_spill(out_b.request_spill),
    .request_list(out_b.request_list), .request_all(out_b.request_all),
    .request_pointer(out_b.request_pointer), .request_next_valid(out_b.request_next_valid),
    .request_next(out_b.request_next), .request_urgent(out_b.request_urgent),
    .request_grant, .link_owner, .link_result,
    .scrub_request, .total_charge, .pending_cells, .freeing_cells,
    .cache_level(out_b.cache_level), .list_count0(out_b.list_count0), .list_count1(out_b.list_count1),
    .never_used_left(out_b.never_used_left), .audit_done(out_b.audit_done),
    .audit_difference(out_b.audit_difference),
    .cache_corrected(out_b.cache_corrected), .cache_uncorrected(out_b.cache_uncorrected),
    .list_broken(out_b.list_broken), .list_broken_cell(out_b.list_broken_cell)
  );
  (* keep_hierarchy *) buffer_cells_copy #(.CELL_COUNT(CELL_COUNT), .W(W)) copy_c (
    .clk, .reset, .peers, .state(state_c), .spare_take,
    .spare_valid(out_c.spare_valid), .spare_pointer(out_c.spare_pointer),
    .free_valid, .free_pointer, .free_ready(out_c.free_ready),
    .cache_write(out_c.cache_write), .cache_write_address(out_c.cache_write_address),
    .cache_write_pointer(out_c.cache_write_pointer), .cache_read(out_c.cache_read),
    .cache_read_address(out_c.cache_read_address), .cache_word, .cache_single, .cache_double,
    .request_valid(out_c.request_valid), .request_spill(out_c.request_spill),
    .request_list(out_c.request_list), .request_all(out_c.request_all),
    .request_pointer(out_c.request_pointer), .request_next_valid(out_c.request_next_valid),
    .request_next(out_c.request_next), .request_urgent(out_c.request_urgent),
    .request_grant, .link_owner, .link_result,
    .scrub_request, .total_charge, .pending_cells, .freeing_cells,
    .cache_level(out_c.cache_level), .list_count0(out_c.list_count0), .list_count1(out_c.list_count1),
    .never_used_left(out_c.never_used_left), .audit_done(out_c.audit_done),
    .audit_difference(out_c.audit_difference),
    .cache_corrected(out_c.cache_corrected), .cache_uncorrected(out_c.cache_uncorrected),
    .list_broken(out_c.list_broken), .list_broken_cell(out_c.list_broken_cell)
  );

  tmr_vote #(.WIDTH(O)) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  assign spare_valid     = out_voted.spare_valid;
  assign spare_pointer   = out_voted.spare_pointer;
  assign free_ready      = out_voted.free_ready;
  assign request_valid   = out_voted.request_valid;
  assign request_read    = !out_voted.request_spill;
  assign request_urgent  = out_voted.request_urgent;
  assign cache_level     = out_voted.cache_level;
  assign list_count0     = out_voted.list_count0;
  assign list_count1     = out_voted.list_count1;
  assign never_used_left = out_voted.never_used_left;

  // spill writes a link to the old list head, a chase reads the head's link copies
  always_comb begin
    if (out_voted.request_spill) begin
      request_command = make_command(1'b1, out_voted.request_pointer, LINK_OFFSET, 4'd3,
                                     64'(make_link(out_voted.request_next_valid, 1'b0, '0, out_voted.request_next,
                                                   out_voted.request_pointer)));
    end else
      request_command = make_command(1'b0, out_voted.request_pointer, LINK_OFFSET,
                                     out_voted.request_all ? 4'd3 : 4'd2, '0);
    request_track = make_track(out_voted.request_list ? REQUESTER_LIST1 : REQUESTER_LIST0,
                               read_kind_t'(out_voted.request_all ? READ_LINK_ALL : READ_LINK_PAIR), 1'b0, 1'b0,
                               3'd0, out_voted.request_pointer, LINK_OFFSET, out_voted.request_all ? 4'd3 : 4'd2);
  end

  // Audit results are status, held once like the event counters.
  always_ff @(posedge clk) begin
    if (out_voted.audit_done) begin
      audit_difference <= out_voted.audit_difference;
      audit_passes     <= audit_passes + 1'b1;
      if (out_voted.audit_difference != '0)
        audit_failures <= audit_failures + 1'b1;
    end
    if (reset) begin
      audit_difference <= '0;
      audit_passes     <= '0;
      audit_failures   <= '0;
    end
  end

  // error reports leave through a register
  logic                  broken_late;
  logic [CELL_WIDTH-1:0] broken_cell;

  always_ff @(posedge clk) begin
    cache_corrected     <= out_voted.cache_corrected && !reset;
    cache_uncorrected   <= out_voted.cache_uncorrected && !reset;
    // the broken list's address is formed a cycle after the report, off the link result path
    broken_late         <= out_voted.list_broken && !reset;
    broken_cell         <= out_voted.list_broken_cell;
    list_broken         <= broken_late && !reset;
    list_broken_address <= slot_address(broken_cell, LINK_OFFSET);
    cache_done_address  <= cache_late_address;
    cache_error_address <= cache_done_address;
  end

  // cache RAM, check bits folded over the entry address
  // Reads wait for writes to land and the scrub slot holds off writes, so no
  // read meets a write to the same entry and the collision bypass is left out.
  (* no_rw_check *) logic [CHECK+19:0] cache_ram [CACHE_DEPTH];
  logic [CHECK+19:0] cache_raw;
  logic [CACHE_ADDR_WIDTH-1:0] cache_raw_address;
  logic [CHECK-1:0]  cache_write_check;

  logic [19:0]       cache_corrected_word;

  // writes are registered before their check bits are added
  logic                        write_held;
  logic [CACHE_ADDR_WIDTH-1:0] write_held_address;
  cell_pointer_t               write_held_pointer;

  always_ff @(posedge clk) begin
    write_held         <= out_voted.cache_write && !reset;
    write_held_address <= out_voted.cache_write_address;
    write_held_pointer <= out_voted.cache_write_pointer;
  end

  secded_encode #(.DATA_WIDTH(20), .EXTRA_WIDTH(CACHE_ADDR_WIDTH)) cache_encoder (
    .message({write_held_address, write_held_pointer}),
    .check  (cache_write_check)
  );

  always_ff @(posedge clk)
    if (write_held)
      cache_ram[write_held_address] <= {cache_write_check, write_held_pointer};

  // a fabric register after the RAM keeps its slow output off the decode path

  always_ff @(posedge clk) begin
    if (out_voted.cache_read) begin
      cache_raw         <= cache_ram[out_voted.cache_read_address];
      cache_raw_address <= out_voted.cache_read_address;
    end
    cache_late         <= cache_raw;
    cache_late_address <= cache_raw_address;
  end

  secded_decode #(.DATA_WIDTH(20), .EXTRA_WIDTH(CACHE_ADDR_WIDTH)) cache_decoder (
    .message     ({cache_late_address, cache_late[19:0]}),
    .check       (cache_late[CHECK+19:20]),
    .corrected   (cache_corrected_word),
    .single_error(cache_single),
    .double_error(cache_double)
  );

  assign cache_word          = cell_pointer_t'(cache_corrected_word);
endmodule
