// Ingress receiver and classifier

module ingress_receiver #(
  parameter int FIFO_ADDR_WIDTH = 4
) (
  input  logic                        ref_clk,
  input  logic                        ref_reset,
  input  logic                        core_clk,
  input  logic                        core_reset,

  // ingress_io side
  input  logic                        rx_clk,
  input  logic [15:0]                 rx_nibbles,
  output logic                        eclk_stop,
  output logic                        divider_reset,
  output logic                        delay_load_n,
  output logic [3:0]                  delay_move,

  // core side
  input  logic [127:0]                dscp_class,
  output logic                        ingress_valid,
  output ingress_pkg::ingress_beat_t  ingress_beat,
  output logic                        link_up,
  output logic                        clock_lost,
  output logic                        clock_loss,

  input  hqos_pkg::host_request_t     host_request,
  output hqos_pkg::host_response_t    host_response
);
  import ingress_pkg::*;

  // Gray sequence, so that bit 0 alone is the request
  localparam logic [1:0] FIFO_RUN     = 2'b00;
  localparam logic [1:0] FIFO_REQUEST = 2'b01;
  localparam logic [1:0] FIFO_HELD    = 2'b11;
  localparam logic [1:0] FIFO_RELEASE = 2'b10;

  monitor_state_t monitor_a;
  monitor_state_t monitor_b;
  monitor_state_t monitor_c;
  logic           monitor_stop;
  logic           monitor_divider_reset;
  logic           monitor_hold;
  link_state_t    control_a;
  link_state_t    control_b;
  link_state_t    control_c;
  link_output_t   control_voted;
  link_input_t    link;

  logic [4:0]  heartbeat_count = '0;
  logic [2:0]  heartbeat_ref;
  logic [2:0]  command;
  logic [2:0]  command_ref;
  logic [2:0]  hold;
  logic [2:0]  keep;
  logic        rx_reset;
  logic [2:0]  rx_hold;
  logic [2:0]  rx_keep;
  logic        fifo_write_reset;
  logic        fifo_acknowledge;
  logic        fifo_acknowledge_core;
  logic [1:0]  fifo_phase = 2'd0;
  logic        fifo_request;
  logic        link_held;
  logic        fifo_read_reset;

  logic        write_valid;
  fifo_entry_t write_data;
  logic        write_room;
  logic        datapath_reset;
  logic        datapath_fifo_reset;
  logic [OVERFLOW_WIDTH-1:0] overflow_gray;
  logic [OVERFLOW_WIDTH-1:0] overflow_gray_core;
  logic [OVERFLOW_WIDTH-1:0] overflow_binary;
  logic [OVERFLOW_WIDTH-1:0] overflow_count_core;
  logic        read_valid;
  fifo_entry_t read_data;
  logic        read_ready;

  logic [PHASES-1:0] phase_vector;
  logic [3:0]  phase_number;
  logic [3:0]  status_phase;
  logic        status_locked;
  logic        locked_core;
  logic [27:0] status_taps;
  logic [11:0] status_select;
  logic [4:0]  status_events;
  logic [43:0] status_core;
  logic [4:0]  events_core;
  logic        loss_event_ref;
  logic        loss_event_core;
  logic        loss_event_last;
  logic        present_ref;
  logic        present_core;

  // ------------------------------------------------------------ ref_clk

  // sample the rx heartbeat and the host restart command
  always_ff @(posedge rx_clk)
    heartbeat_count <= heartbeat_count + 5'd1;

  for (genvar i = 0; i < 3; i++) begin : ref_input
    sync_bits #(.WIDTH(2)) sync (
      .clk     (ref_clk),
      .async_in({heartbeat_count[HEARTBEAT_BIT], command[i]}),
      .sync_out({heartbeat_ref[i], command_ref[i]})
    );
  end

  ingress_monitor_copy monitor_copy_a (
    .clk(ref_clk), .reset(ref_reset),
    .state_a(monitor_a), .state_b(monitor_b), .state_c(monitor_c), .state(monitor_a),
    .heartbeat(heartbeat_ref), .command(command_ref)
  );

  ingress_monitor_copy monitor_copy_b (
    .clk(ref_clk), .reset(ref_reset),
    .state_a(monitor_a), .state_b(monitor_b), .state_c(monitor_c), .state(monitor_b),
    .heartbeat(heartbeat_ref), .command(command_ref)
  );

  ingress_monitor_copy monitor_copy_c (
    .clk(ref_clk), .reset(ref_reset),
    .state_a(monitor_a), .state_b(monitor_b), .state_c(monitor_c), .state(monitor_c),
    .heartbeat(heartbeat_ref), .command(command_ref)
  );

  // vote the monitor outputs
  // The voted levels drive ECLKSYNCB and CLKDIVF directly. Each copy registers them, so the vote
  // does not glitch, and no single flop follows it.
  tmr_vote #(.WIDTH(4)) monitor_vote (
    .a    ({monitor_a.stop, monitor_a.divider_reset, monitor_a.hold, monitor_a.loss_event}),
    .b    ({monitor_b.stop, monitor_b.divider_reset, monitor_b.hold, monitor_b.loss_event}),
    .c    ({monitor_c.stop, monitor_c.divider_reset, monitor_c.hold, monitor_c.loss_event}),
    .voted({monitor_stop, monitor_divider_reset, monitor_hold, loss_event_ref})
  );

  // Hold the divider in reset during ref_reset, so that rx_clk is quiet until the monitor runs.
  assign eclk_stop     = monitor_stop && !ref_reset;
  assign divider_reset = monitor_divider_reset || ref_reset;
  assign present_ref   = !monitor_hold;
  assign hold = {monitor_c.hold, monitor_b.hold, monitor_a.hold};
  assign keep = {monitor_c.keep_taps, monitor_b.keep_taps, monitor_a.keep_taps};

  // ------------------------------------------------------------- rx_clk

  // hold the rx logic while the monitor restarts the clock
  // Each copy votes the three chains itself, so that each reset net stays inside its copy. The keep
  // flag rises only at the release of a hold in which it was low, and the copies clear their
  // trained flag while it is low, so it needs no pairing with the hold.
  for (genvar i = 0; i < 3; i++) begin : rx_input
    sync_bits #(.WIDTH(2)) sync (
      .clk     (rx_clk),
      .async_in({hold[i], keep[i]}),
      .sync_out({rx_hold[i], rx_keep[i]})
    );
  end

  tmr_vote #(.WIDTH(1)) rx_hold_vote (
    .a    (rx_hold[0]),
    .b    (rx_hold[1]),
    .c    (rx_hold[2]),
    .voted(rx_reset)
  );

  sync_bits #(.WIDTH(1)) fifo_request_sync (
    .clk     (rx_clk),
    .async_in(fifo_request),
    .sync_out(fifo_write_reset)
  );

  always_ff @(posedge rx_clk)
    fifo_acknowledge <= fifo_write_reset;

  // register the data path resets
  // One flop each is enough, because the data path itself is single.
  always_ff @(posedge rx_clk) begin
    datapath_reset      <= rx_reset;
    datapath_fifo_reset <= fifo_write_reset || rx_reset;
  end

  ingress_datapath datapath (
    .clk           (rx_clk),
    .reset         (datapath_reset),
    .fifo_reset    (datapath_fifo_reset),
    .rx_nibbles    (rx_nibbles),
    .control_select    (control_voted.select),
    .control_taps      (control_voted.best_start),
    .control_order     (control_voted.arrival_order),
    .control_locked    (control_voted.phase[LINK_LOCKED]),
    .control_quick     (control_voted.quick),
    .control_frame     (control_voted.frame),
    .control_position  (control_voted.position),
    .control_first_word(control_voted.first_word),
    .control_accept    (control_voted.accept),
    .control_last_word (control_voted.last_word),
    .link          (link),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_room    (write_room),
    .overflow_gray (overflow_gray)
  );

  ingress_link_copy copy_a (
    .clk(rx_clk), .reset_inputs(rx_hold), .keep_inputs(rx_keep),
    .state_a(control_a.feedback), .state_b(control_b.feedback), .state_c(control_c.feedback),
    .state(control_a),
    .link(link)
  );

  ingress_link_copy copy_b (
    .clk(rx_clk), .reset_inputs(rx_hold), .keep_inputs(rx_keep),
    .state_a(control_a.feedback), .state_b(control_b.feedback), .state_c(control_c.feedback),
    .state(control_b),
    .link(link)
  );

  ingress_link_copy copy_c (
    .clk(rx_clk), .reset_inputs(rx_hold), .keep_inputs(rx_keep),
    .state_a(control_a.feedback), .state_b(control_b.feedback), .state_c(control_c.feedback),
    .state(control_c),
    .link(link)
  );

  tmr_vote #(.WIDTH($bits(link_output_t))) control_vote (
    .a    (outputs_of(control_a)),
    .b    (outputs_of(control_b)),
    .c    (outputs_of(control_c)),
    .voted(control_voted)
  );

  assign delay_load_n = !control_voted.load;
  assign delay_move   = control_voted.move;

  // register status before it crosses to core_clk
  assign phase_vector = control_voted.phase;

  always_comb begin
    phase_number = '0;
    for (int i = 0; i < PHASES; i++)
      if (phase_vector[i])
        phase_number = 4'(i);
  end

  always_ff @(posedge rx_clk) begin
    status_phase  <= phase_number;
    status_locked <= control_voted.phase[LINK_LOCKED] && !control_voted.order_open;
    status_taps   <= control_voted.best_start;
    status_select <= control_voted.select;
    status_events <= control_voted.events;
  end

  // ------------------------------------------------------- packet FIFO

  ingress_fifo #(
    .WIDTH     ($bits(fifo_entry_t)),
    .ADDR_WIDTH(FIFO_ADDR_WIDTH)
  ) packet_fifo (
    .write_clk  (rx_clk),
    .write_reset(fifo_write_reset),
    .write_valid(write_valid),
    .write_data (write_data),
    .write_room (write_room),
    .read_clk   (core_clk),
    .read_reset (fifo_read_reset),
    .read_ready (read_ready),
    .read_valid (read_valid),
    .read_data  (read_data)
  );

  // ----------------------------------------------------------- core_clk

  ingress_sync_vote link_hold_sync (
    .clk     (core_clk),
    .async_in(hold),
    .voted   (link_held)
  );

  sync_bits #(.WIDTH(1)) fifo_acknowledge_sync (
    .clk     (core_clk),
    .async_in(fifo_acknowledge),
    .sync_out(fifo_acknowledge_core)
  );

  // reset the write side only after the read side, with a four-phase handshake
  always_ff @(posedge core_clk) begin
    case (fifo_phase)
      FIFO_RUN:
        if (core_reset || link_held)
          fifo_phase <= FIFO_REQUEST;
      FIFO_REQUEST:
        if (fifo_acknowledge_core)
          fifo_phase <= FIFO_HELD;
      FIFO_HELD:
        if (!core_reset && !link_held)
          fifo_phase <= FIFO_RELEASE;
      default:
        if (!fifo_acknowledge_core)
          fifo_phase <= FIFO_RUN;
    endcase
  end

  assign fifo_request = fifo_phase[0];

  // register the read side reset, which is in force long before the write side resets
  always_ff @(posedge core_clk)
    fifo_read_reset <= fifo_phase != FIFO_RUN || core_reset || link_held;

  // The phase, taps and select are quasi-static and can tear while training runs, so the lock
  // flag crosses as a bit of its own.
  sync_bits #(.WIDTH(52)) status_sync (
    .clk     (core_clk),
    .async_in({status_events, loss_event_ref, present_ref, status_locked, status_phase,
               status_taps, status_select}),
    .sync_out({events_core, loss_event_core, present_core, locked_core, status_core})
  );

  sync_bits #(.WIDTH(OVERFLOW_WIDTH)) overflow_sync (
    .clk     (core_clk),
    .async_in(overflow_gray),
    .sync_out(overflow_gray_core)
  );

  // convert from Gray code, bit i being the parity of bit i and the bits above it
  always_comb begin
    for (int i = 0; i < OVERFLOW_WIDTH; i++)
      overflow_binary[i] = ^(overflow_gray_core >> i);
  end

  always_ff @(posedge core_clk)
    overflow_count_core <= overflow_binary;

  ingress_output output_stage (
    .clk          (core_clk),
    .reset        (core_reset),
    .link_held    (link_held),
    .flush        (fifo_read_reset),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_ready   (read_ready),
    .dscp_class   (dscp_class),
    .ingress_valid(ingress_valid),
    .ingress_beat (ingress_beat),
    .link_locked  (locked_core),
    .link_phase   (status_core[43:40]),
    .lane_taps    (status_core[39:12]),
    .lane_select  (status_core[11:0]),
    .clock_present(present_core),
    .events       ({loss_event_core, events_core}),
    .overflow_count(overflow_count_core),
    .host_request (host_request),
    .host_response(host_response),
    .command      (command)
  );

  // mark each clock loss for one cycle, as CLOCK_LOSSES counts it
  always_ff @(posedge core_clk) begin
    loss_event_last <= loss_event_core;
    clock_loss      <= loss_event_core != loss_event_last && !core_reset;
  end

  assign link_up    = locked_core && !link_held;
  assign clock_lost = !present_core;
endmodule
