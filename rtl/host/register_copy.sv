// Register file copy

(* keep_hierarchy *)
module register_copy (
  input  logic                                               clk,
  input  logic                                               reset,
  input  host_pkg::register_state_t                          state_a,
  input  host_pkg::register_state_t                          state_b,
  input  host_pkg::register_state_t                          state_c,
  output host_pkg::register_state_t                          state,
  output host_pkg::register_work_t                           work,
  output host_pkg::log_port_t                                port,
  output logic [host_pkg::PRELOAD_WIDTH-1:0]                 view,

  input  logic [31:0]                                        write_data,
  input  logic                                               access_read,
  input  logic [host_pkg::READ_WIDTH-1:0]                    access_source,
  input  logic [host_pkg::SELECT_WIDTH-1:0]                  access_select,
  input  logic                                               read_timeout,
  input  logic [hqos_pkg::HOST_ADDR_WIDTH-1:0]               timeout_address,
  input  logic [host_pkg::ALARM_INPUTS-1:0]                  alarm_event,
  input  logic [4:0]                                         corrected_events,
  input  logic [4:0]                                         uncorrected_events,
  input  logic                                               corrected_found,
  input  logic                                               uncorrected_found,
  input  host_pkg::error_entry_t                             report_entry,
  input  host_pkg::error_entry_t                             log_entry,
  input  logic                                               log_failed,
  input  logic                                               log_single,
  input  logic [31:0]                                        read_data,
  output logic [2:0]                                         log_report,
  output logic [1:0]                                         raw_slot
);
  import hqos_pkg::*;
  import host_pkg::*;

  register_state_t voted;
  register_state_t next;
  register_work_t  work_next;
  logic [ALARM_WIDTH-1:0] events;
  logic            flush;
  logic            push;
  logic [1:0]      push_slot;
  logic [1:0]      scrub_slot;
  logic [SELECT_WIDTH-1:0] select;

  localparam int LAST_WIDTH    = 1 + $bits(error_entry_t);

  // the preloaded fields of kept are left unused
  /* verilator lint_off UNUSEDSIGNAL */
  register_state_t            kept;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PRELOAD_WIDTH-1:0]   preload_hold;
  logic [PRELOAD_WIDTH-1:0]   preload_next;
  logic [PRELOAD_WIDTH-1:0]   preload_data;
  logic [PRELOAD_WIDTH-1:0]   preload_load;
  logic [PRELOAD_WIDTH-1:0]   preload_state;

  // Only the feedback state is voted. The access, the answer, the gathered
  // reports and the log head are this copy's own and leave through voters.
  tmr_vote #(.WIDTH($bits(register_state_t))) state_vote (
    .a    (state_a),
    .b    (state_b),
    .c    (state_c),
    .voted(voted)
  );

  assign select     = work.request_select;
  assign scrub_slot = voted.log_scrub[3:2];


  // gather this cycle's alarm events
  always_comb begin
    events                     = '0;
    events[ALARM_INPUTS-1:0]   = alarm_event;
    events[ALARM_DOUBLE_ERROR] = work.uncorrected_found;
    events[ALARM_READ_TIMEOUT] = read_timeout;
  end

  // next state: host writes first, then events, so an event is never lost
  always_comb begin
    next      = voted;
    work_next = work;
    flush     = 1'b0;
    push      = 1'b0;

    // Take the decoded access into the copy first and act on it a cycle
    // later, so the address compare is off the write paths.
    work_next.request_read   = access_read;
    work_next.request_source = access_source;
    work_next.request_select = access_select;
    work_next.request_data   = write_data;

    // Answer reads. The read data is multiplexed once from the voted
    // registers and is zero in every cycle without a read.
    work_next.response_valid = work.request_read;
    work_next.response_data  = read_data;

    // Apply writes. SCRATCH, CONTROL, ALARM_MASK, the DSCP table, the time-out
    // address and the last correction are loaded through the preload below.
    if (select[SELECT_ALARM_STATUS])
      next.alarm_status = voted.alarm_status & ~work.request_data[ALARM_WIDTH-1:0];
    if (select[SELECT_LOG_POP] && voted.log_level != '0) begin
      next.log_head  = voted.log_head + 1'b1;
      next.log_level = voted.log_level - 1'b1;
    end
    if (select[SELECT_ERROR_CLEAR]) begin
      if (work.request_data[0]) begin
        next.corrected_count = '0;
        next.last_valid      = 1'b0;
        next.last_corrected  = '0;
      end
      if (work.request_data[1]) begin
        next.double_count = '0;
        next.log_lost     = 1'b0;
      end
      if (work.request_data[2]) begin
        next.log_level = '0;
        flush          = 1'b1;
      end
    end

    // take this cycle's reports, counted in the next cycle
    work_next.corrected_events   = corrected_events;
    work_next.uncorrected_events = uncorrected_events;
    work_next.corrected_found    = corrected_found;
    work_next.uncorrected_found  = uncorrected_found;
    work_next.report_entry       = report_entry;

    // record events
    next.alarm_status    = next.alarm_status | events;
    next.corrected_count = next.corrected_count + 32'(work.corrected_events);
    next.double_count    = next.double_count + 32'(work.uncorrected_events);

    // Log the first double error of the cycle. The slot after the last entry
    // is head + level whether or not the host pops in the same cycle.
    push_slot = flush ? voted.log_head : voted.log_head + voted.log_level[1:0];
    if (work.uncorrected_found) begin
      if (next.log_level < 3'(ERROR_LOG_DEPTH)) begin
        push           = 1'b1;
        next.log_level = next.log_level + 1'b1;
      end else begin
        next.log_lost = 1'b1;
      end
      if (work.uncorrected_events > 5'd1)
        next.log_lost = 1'b1;
    end

    // Scrub one log word every four cycles: read it, correct it into a
    // register, write it back. A push to that word in those cycles cancels
    // the write-back.
    next.log_scrub          = voted.log_scrub + 1'b1;
    work_next.scrub_spoiled = (voted.log_scrub[1:0] == 2'd3) ? 1'b0
                            : work.scrub_spoiled || (push && push_slot == scrub_slot);
    work_next.level_seen    = voted.log_level != '0;
    if (voted.log_scrub[1:0] != 2'd1) begin
      work_next.head_valid  = work.level_seen;
      work_next.head_failed = log_failed;
      work_next.head_entry  = log_entry;
    end

    work_next.alarm = |(next.alarm_status & ~voted.alarm_mask);
  end

  // Registers with one load source take it through the flip-flop's preload
  // input, so the LUT in front of each bit holds only the vote.
  assign preload_hold = {next.dscp_class, next.scratch, next.control, next.alarm_mask,
                         next.timeout_address, next.last_valid, next.last_corrected};
  assign preload_data = {{4{work.request_data}}, work.request_data, work.request_data[CONTROL_WIDTH-1:0],
                         work.request_data[ALARM_WIDTH-1:0], timeout_address, 1'b1, work.report_entry};
  always_comb begin
    for (int word = 0; word < 4; word++)
      preload_load[PRELOAD_WIDTH-32*(word+1) +: 32] = {32{select[SELECT_DSCP_CLASS + 3 - word]}};
    preload_load[PRELOAD_WIDTH-160 +: 32]            = {32{select[SELECT_SCRATCH]}};
    preload_load[PRELOAD_WIDTH-160-CONTROL_WIDTH +: CONTROL_WIDTH] = {CONTROL_WIDTH{select[SELECT_CONTROL]}};
    preload_load[LAST_WIDTH+HOST_ADDR_WIDTH +: ALARM_WIDTH] = {ALARM_WIDTH{select[SELECT_ALARM_MASK]}};
    preload_load[LAST_WIDTH +: HOST_ADDR_WIDTH]      = {HOST_ADDR_WIDTH{read_timeout}};
    preload_load[0 +: LAST_WIDTH]                    = {LAST_WIDTH{work.corrected_found}};
    preload_load = reset ? '0 : preload_load;
  end

  // The voted values also serve the read multiplexer.
  assign preload_next = reset ? '0 : preload_hold;
  assign view         = preload_next;

  // drive this copy's log port
  assign port.push        = push;
  assign port.push_slot   = push_slot;
  assign port.push_entry  = work.report_entry;
  assign port.scrub_write = (voted.log_scrub[1:0] == 2'd2) && !work.scrub_spoiled && !push;

`ifdef HQOS_UPSET
  logic [$bits(register_state_t)-1:0] upset_mask = '0;
  logic [PRELOAD_WIDTH-1:0]           upset_preload_mask;
  logic [$bits(register_work_t)-1:0]  upset_work_mask = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  register_state_t                    upset_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  assign upset_fields       = upset_mask;
  assign upset_preload_mask = {upset_fields.dscp_class, upset_fields.scratch, upset_fields.control,
                               upset_fields.alarm_mask, upset_fields.timeout_address,
                               upset_fields.last_valid, upset_fields.last_corrected};
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      kept <= '0;
      work <= '0;
    end else begin
`ifdef HQOS_UPSET
      kept <= next ^ upset_mask;
      work <= work_next ^ upset_work_mask;
`else
      kept <= next;
      work <= work_next;
`endif
    end
  end

`ifdef SYNTHESIS
  for (genvar i = 0; i < PRELOAD_WIDTH; i++) begin : preload
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
                 .SRMODE("LSR_OVER_CE"), .LSRMODE("PRLD")) register (
      .CLK(clk), .LSR(preload_load[i]), .CE(1'b1), .DI(preload_next[i]),
      .M(preload_data[i]), .Q(preload_state[i])
    );
  end
`else
  always_ff @(posedge clk)
    if (reset)
      preload_state <= '0;
    else
`ifdef HQOS_UPSET
      preload_state <= ((preload_load & preload_data) | (~preload_load & preload_next)) ^ upset_preload_mask;
`else
      preload_state <= (preload_load & preload_data) | (~preload_load & preload_next);
`endif
`endif

  // assemble the copy's state
  always_comb begin
    state = kept;
    {state.dscp_class, state.scratch, state.control, state.alarm_mask,
     state.timeout_address, state.last_valid, state.last_corrected} = preload_state;
  end

  // The log reports its own corrected words as unit 15 with the slot, a cycle
  // late, so the decoder and the gather are not in series. The slot of the word
  // read is kept too, because a wrong slot would make a good word look bad.
  always_ff @(posedge clk) begin
    log_report <= {log_single && state.log_scrub[1:0] == 2'd1, state.log_scrub[3:2]};
    raw_slot   <= (state.log_scrub[1:0] == 2'd0) ? state.log_scrub[3:2] : state.log_head;
  end
endmodule

`ifdef SYNTHESIS
// ECP5 flip-flop, mapped by synthesis
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR     = "ENABLED",
  parameter CEMUX   = "1",
  parameter CLKMUX  = "CLK",
  parameter LSRMUX  = "LSR",
  parameter SRMODE  = "LSR_OVER_CE",
  parameter REGSET  = "RESET",
  parameter LSRMODE = "LSR"
) (
  input  logic CLK,
  input  logic LSR,
  input  logic CE,
  input  logic DI,
  input  logic M,
  output logic Q
);
endmodule
`endif
