// Buffer host registers

module buffer_registers
  import hqos_pkg::*;
  import buffer_pkg::*;
#(
  parameter int CELL_COUNT = CELLS
) (
  input  logic                       clk,
  input  logic                       reset,
  input  host_request_t              host_request,
  output host_response_t             host_response,
  input  logic [15:0]                charge_value,
  input  logic [COUNTERS-1:0]        events,
  input  logic                       error_update,
  input  logic [SRAM_ADDR_WIDTH-1:0] error_value,
  input  logic [15:0]                free_cells,
  input  logic [CACHE_ADDR_WIDTH:0]  cache_level,
  input  logic [15:0]                list_count0,
  input  logic [15:0]                list_count1,
  input  logic [15:0]                never_used_left,
  input  logic [17:0]                audit_difference,
  input  logic [15:0]                audit_passes,
  input  logic [15:0]                audit_failures
);
  localparam int W = $bits(register_state_t);

  typedef struct packed {
    host_response_t host_response;
    logic [7:0]     read_index;
  } outputs_t;

  logic [W-1:0]   state_a, state_b, state_c;
  logic [3*W-1:0] peers;
  outputs_t       out_a, out_b, out_c;
  outputs_t       out_voted;
  logic [31:0]    read_data;

  assign peers = {state_c, state_b, state_a};

  // Event counters and the last error address are statistics, held once and
  // not triplicated, so an upset here changes a reading and nothing else.
  // The counters live in LUT RAM behind one incrementer, and each event
  // waits in a small pending count until its turn.
  logic [SRAM_ADDR_WIDTH-1:0]      error_address;
  logic [COUNTERS-1:0][1:0]        pending;
  logic [COUNTERS-1:0]             waiting;
  logic [3:0]                      pick_index, service_index, clear_index;
  logic                            pick_valid, service_valid, clearing;
  logic [31:0]                     counter_ram [16];
  logic [31:0]                     counter_copy [16];
  logic [31:0]                     service_value, counter_read;
  logic [3:0]                      write_index;
  logic [31:0]                     write_value;
  logic                            write_enable;

  always_comb begin
    pick_valid = 1'b0;
    pick_index = '0;
    for (int i = COUNTERS - 1; i >= 0; i--)
      if (waiting[i]) begin
        pick_valid = 1'b1;
        pick_index = 4'(i);
      end
  end

  always_comb
    for (int i = 0; i < COUNTERS; i++)
      waiting[i] = pending[i] != 2'd0;

  assign service_value = counter_ram[service_index];
  assign write_enable  = clearing || service_valid;
  assign write_index   = clearing ? clear_index : service_index;
  assign write_value   = clearing ? '0 : service_value + 1'b1;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      counter_ram[write_index]  <= write_value;
      counter_copy[write_index] <= write_value;
    end

    // take one pending event a cycle, its increment lands a cycle later
    service_valid <= pick_valid && !clearing;
    service_index <= pick_index;
    for (int i = 0; i < COUNTERS; i++) begin
      logic [1:0] count;
      count = pending[i];
      if (pick_valid && !clearing && pick_index == 4'(i))
        count = count - 1'b1;
      if (events[i] && count != 2'd3)
        count = count + 1'b1;
      pending[i] <= count;
    end

    // clear the counters after a reset
    if (clearing)
      clear_index <= clear_index + 1'b1;
    if (clear_index == 4'd15)
      clearing <= 1'b0;

    if (error_update)
      error_address <= error_value;
    if (reset) begin
      pending       <= '0;
      service_valid <= 1'b0;
      clearing      <= 1'b1;
      clear_index   <= '0;
      error_address <= '0;
    end
  end

  // The counters are single, so a register on their read costs no
  // protection. The reading is then one cycle older.
  always_ff @(posedge clk)
    counter_read <= counter_copy[out_voted.read_index[3:0] + (out_voted.read_index[4] ? 4'd5 : 4'd0)];

  (* keep_hierarchy *) buffer_registers_copy copy_a (
    .clk, .reset, .peers, .state(state_a), .host_request, .host_response(out_a.host_response),
    .read_index(out_a.read_index), .read_data
  );
  (* keep_hierarchy *) buffer_registers_copy copy_b (
    .clk, .reset, .peers, .state(state_b), .host_request, .host_response(out_b.host_response),
    .read_index(out_b.read_index), .read_data
  );
  (* keep_hierarchy *) buffer_registers_copy copy_c (
    .clk, .reset, .peers, .state(state_c), .host_request, .host_response(out_c.host_response),
    .read_index(out_c.read_index), .read_data
  );

  tmr_vote #(.WIDTH($bits(outputs_t))) output_voter (.a(out_a), .b(out_b), .c(out_c), .voted(out_voted));

  assign host_response = out_voted.host_response;

  // read multiplexer, its result is registered by every copy
  // Each source is gated by its own decoded select and the results are
  // ORed, which is narrower than a case tree over the index.
  logic [7:0] index;
  logic       charge_select, counter_select, error_select;
  logic [4:0] status_select;
  logic [2:0] audit_select;

  assign index          = out_voted.read_index;
  assign charge_select  = index[7:6] == 2'b00 && index[5:4] != 2'b11;
  assign counter_select = (index[7:4] == 4'h4 && index[3:0] < 4'd5) || (index[7:4] == 4'h5 && index[3:0] < 4'd7);
  assign error_select   = index == 8'h57;

  always_comb begin
    for (int k = 0; k < 5; k++)
      status_select[k] = index == 8'h30 + 8'(k);
    for (int k = 0; k < 3; k++)
      audit_select[k] = index == 8'h60 + 8'(k);
  end

  assign read_data = ({32{charge_select}} & 32'(charge_value))
                   | ({32{status_select[0]}} & {free_cells > 16'(CELL_COUNT) ? 16'hFFFF : 16'h0000, free_cells})
                   | ({32{status_select[1]}} & 32'(cache_level))
                   | ({32{status_select[2]}} & 32'(list_count0))
                   | ({32{status_select[3]}} & 32'(list_count1))
                   | ({32{status_select[4]}} & 32'(never_used_left))
                   | ({32{counter_select}} & counter_read)
                   | ({32{error_select}} & 32'(error_address))
                   | ({32{audit_select[0]}} & {{14{audit_difference[17]}}, audit_difference})
                   | ({32{audit_select[1]}} & 32'(audit_passes))
                   | ({32{audit_select[2]}} & 32'(audit_failures));
endmodule
