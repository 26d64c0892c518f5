// Ingress classifier, counters and registers

module ingress_output (
  input  logic                        clk,
  input  logic                        reset,

  // packet FIFO read side
  input  logic                        link_held,
  input  logic                        flush,
  input  logic                        read_valid,
  input  ingress_pkg::fifo_entry_t    read_data,
  output logic                        read_ready,

  input  logic [127:0]                dscp_class,
  output logic                        ingress_valid,
  output ingress_pkg::ingress_beat_t  ingress_beat,

  // status and events, already synchronized
  input  logic                        link_locked,
  input  logic [3:0]                  link_phase,
  input  logic [27:0]                 lane_taps,
  input  logic [11:0]                 lane_select,
  input  logic                        clock_present,
  input  logic [5:0]                  events,
  input  logic [ingress_pkg::OVERFLOW_WIDTH-1:0] overflow_count,

  input  hqos_pkg::host_request_t     host_request,
  output hqos_pkg::host_response_t    host_response,
  output logic [2:0]                  command
);
  import hqos_pkg::*;
  import ingress_pkg::*;

  localparam int EVENT_LOSS = 5;

  // register index of each event's counter, CRC in bits 3:0, then gap, length, retrain, alignment
  // and clock loss
  localparam logic [23:0] EVENT_INDEX = {REGISTER_CLOCK_LOSSES[3:0], REGISTER_ALIGN_FAILURES[3:0],
                                         REGISTER_RETRAINS[3:0], REGISTER_LENGTH_ERRORS[3:0],
                                         REGISTER_GAP_ERRORS[3:0], REGISTER_CRC_ERRORS[3:0]};

  logic                      beat_valid;
  ingress_beat_t             beat;
  logic [5:0]                beat_dscp;
  logic                      output_valid;
  logic                      open;
  logic                      header_pending;
  logic [TERMINAL_WIDTH-1:0] terminal;
  logic [LENGTH_WIDTH-1:0]   length;
  logic                      abort;
  logic [5:0]                dscp;
  logic [5:0]                events_last;
  logic [5:0]                event_seen;
  logic [1:0]                event_pending [6];
  logic                      truncated_seen;
  logic                      orphan_seen;
  logic                      packet_seen;
  logic [1:0]                truncated_pending;
  logic [4:0]                orphans_pending;
  logic [1:0]                packets_pending;
  logic [11:0]               bytes_pending;
  logic [OVERFLOW_WIDTH-1:0] overflow_last;
  logic [OVERFLOW_WIDTH-1:0] overflow_delta;
  logic [31:0]               counter [16];
  logic [15:0]               counter_valid;
  logic [3:0]                slot;
  logic [3:0]                visit;
  logic                      visit_valid;
  logic                      visit_bytes;
  logic [15:0]               visit_addend;
  logic                      host_read;
  logic [3:0]                counter_address;
  logic [31:0]               counter_word;
  logic [31:0]               counter_value;
  logic [15:0]               addend;
  logic [32:0]               counter_sum;
  logic [15:0]               bytes_high_count;
  logic [15:0]               bytes_high_next;
  logic                      bytes_carry;
  logic [15:0]               bytes_high;
  logic                      request_ours;
  logic [7:0]                index;
  logic                      restart;
  logic                      command_voted;
  logic [2:0]                command_state = '0;

  // end orphaned packets
  // An open packet is ended with good low before a new header, or when the FIFO is flushed.
  assign abort      = open && (flush || (read_valid && read_data.header));
  assign read_ready = !abort;
  assign dscp       = dscp_of(read_data.data[7:0], read_data.data[15:10]);

  always_ff @(posedge clk) begin
    beat_valid     <= 1'b0;
    beat           <= '0;
    truncated_seen <= 1'b0;
    orphan_seen    <= 1'b0;
    packet_seen    <= 1'b0;

    if (abort) begin
      beat_valid     <= 1'b1;
      beat.finish    <= 1'b1;
      beat.terminal  <= terminal;
      beat.length    <= length;
      open           <= 1'b0;
      truncated_seen <= 1'b1;
    end else if (flush) begin
      header_pending <= 1'b0;
    end else if (read_valid && read_data.header) begin
      terminal       <= read_data.data[26:16];
      length         <= read_data.data[10:0];
      header_pending <= 1'b1;
    end else if (read_valid && (header_pending || open)) begin
      beat_valid      <= 1'b1;
      beat.start      <= header_pending;
      beat.finish     <= read_data.finish;
      beat.good       <= read_data.finish && read_data.good;
      beat.data       <= read_data.data;
      beat.last_bytes <= read_data.finish ? length[2:0] : 3'd0;
      beat.terminal   <= terminal;
      beat.length     <= length;
      beat_dscp       <= dscp;
      header_pending  <= 1'b0;
      open            <= !read_data.finish;
      packet_seen     <= read_data.finish && read_data.good;
    end else if (read_valid) begin
      orphan_seen <= 1'b1;
    end

    if (reset) begin
      beat_valid     <= 1'b0;
      open           <= 1'b0;
      header_pending <= 1'b0;
      truncated_seen <= 1'b0;
      orphan_seen    <= 1'b0;
      packet_seen    <= 1'b0;
    end
  end

  // look up the class a cycle later
  // The 64-entry class table is too deep a multiplexer to follow the FIFO read in one cycle.
  always_ff @(posedge clk) begin
    output_valid <= beat_valid;
    ingress_beat <= beat;
    if (beat.start)
      ingress_beat.class_id <= dscp_class[2*beat_dscp +: 2];
    if (reset)
      output_valid <= 1'b0;
  end

  // keep the output quiet in the first cycle of a reset too
  assign ingress_valid = output_valid && !reset;

  // note event toggles, ignoring the resets of a held link
  always_ff @(posedge clk) begin
    events_last <= events;
    for (int i = 0; i < 6; i++)
      event_seen[i] <= events[i] != events_last[i] && !(link_held && i != EVENT_LOSS);
    if (reset)
      event_seen <= '0;
  end

  // Keep the counters in a LUT RAM at their register index, with one adder that visits one word a
  // cycle. Each source gathers its events until its word is taken, at least once in 17 cycles,
  // which the fastest source (an orphan a cycle) cannot overflow, and the sum is written in the
  // next cycle. A host read takes the RAM read port for its cycle, and the visits wait. A word not
  // yet written since the core reset reads as zero.
  assign request_ours    = host_request.valid && host_request.address[23:20] == REGION_INGRESS &&
                           host_request.address[19:8] == '0;
  assign index           = host_request.address[7:0];
  assign host_read       = request_ours && !host_request.write;
  assign counter_address = host_read ? index[3:0] : visit;
  assign counter_word    = counter[counter_address];
  assign counter_value   = counter_valid[counter_address] ? counter_word : '0;

  always_comb begin
    addend = '0;
    for (int i = 0; i < 6; i++)
      if (slot == EVENT_INDEX[4*i +: 4])
        addend = 16'(event_pending[i]);
    case (slot)
      REGISTER_TRUNCATED[3:0]: addend = 16'(truncated_pending);
      REGISTER_PACKETS[3:0]:   addend = 16'(packets_pending);
      REGISTER_BYTES_LOW[3:0]: addend = 16'(bytes_pending);
      REGISTER_OVERFLOWS[3:0]: addend = 16'(overflow_delta);
      REGISTER_ORPHANS[3:0]:   addend = 16'(orphans_pending);
      default: ;
    endcase
  end

  assign counter_sum     = {1'b0, visit_valid ? counter_word : 32'd0} + {17'b0, visit_addend};
  assign bytes_high_next = bytes_high_count + 16'd1;
  assign overflow_delta = link_held ? '0 : overflow_count - overflow_last;

  always_ff @(posedge clk)
    if (!host_read)
      counter[visit] <= counter_sum[31:0];

  // gather events until their word is visited
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (!host_read && slot == EVENT_INDEX[4*i +: 4])
        event_pending[i] <= {1'b0, event_seen[i]};
      else
        event_pending[i] <= event_pending[i] + 2'(event_seen[i]);
    end

    if (!host_read && slot == REGISTER_TRUNCATED[3:0])
      truncated_pending <= {1'b0, truncated_seen};
    else
      truncated_pending <= truncated_pending + 2'(truncated_seen);

    if (!host_read && slot == REGISTER_ORPHANS[3:0])
      orphans_pending <= {4'b0, orphan_seen};
    else
      orphans_pending <= orphans_pending + 5'(orphan_seen);

    if (!host_read && slot == REGISTER_PACKETS[3:0])
      packets_pending <= {1'b0, packet_seen};
    else
      packets_pending <= packets_pending + 2'(packet_seen);

    if (!host_read && slot == REGISTER_BYTES_LOW[3:0])
      bytes_pending <= packet_seen ? 12'(length) : 12'd0;
    else if (packet_seen)
      bytes_pending <= bytes_pending + 12'(length);

    // The overflow count runs in rx_clk and restarts with the rx reset, which comes only while
    // the link is held, so the held samples are taken without counting.
    if (link_held || reset || (!host_read && slot == REGISTER_OVERFLOWS[3:0]))
      overflow_last <= overflow_count;

    if (!host_read) begin
      slot                 <= slot + 4'd1;
      visit                <= slot;
      visit_valid          <= counter_valid[slot];
      visit_bytes          <= slot == REGISTER_BYTES_LOW[3:0];
      visit_addend         <= addend;
      counter_valid[visit] <= 1'b1;
    end

    // Carry into the high byte count a cycle after the low word wraps, to keep the carry chain off
    // the count enable. A read of BYTES_LOW in that cycle latches the carried value.
    bytes_carry <= !host_read && visit_bytes && counter_sum[32];
    if (bytes_carry)
      bytes_high_count <= bytes_high_next;

    if (reset) begin
      for (int i = 0; i < 6; i++)
        event_pending[i] <= '0;
      truncated_pending <= '0;
      orphans_pending   <= '0;
      packets_pending   <= '0;
      bytes_pending     <= '0;
      counter_valid     <= '0;
      slot              <= '0;
      visit             <= '0;
      visit_valid       <= 1'b0;
      visit_bytes       <= 1'b0;
      visit_addend      <= '0;
      bytes_high_count  <= '0;
      bytes_carry       <= 1'b0;
    end
  end

  // answer reads of the ingress region
  // The lock flag and the phase come from rx_clk, which may have stopped while the receiver is
  // held, so both read as zero then, as the held receiver has them.
  always_ff @(posedge clk) begin
    host_response <= '0;
    if (host_read) begin
      host_response.valid <= 1'b1;
      if (index[7:4] == '0) begin
        case (index[3:0])
          REGISTER_STATUS[3:0]:
            host_response.read_data <= {22'b0, clock_present, link_held,
                                        link_held ? 4'd0 : link_phase, 3'b0,
                                        link_locked && !link_held};
          REGISTER_LANE_TAPS[3:0]:
            host_response.read_data <= {1'b0, lane_taps[27:21], 1'b0, lane_taps[20:14],
                                        1'b0, lane_taps[13:7], 1'b0, lane_taps[6:0]};
          REGISTER_LANE_SELECT[3:0]:
            host_response.read_data <= {5'b0, lane_select[11:9], 5'b0, lane_select[8:6],
                                        5'b0, lane_select[5:3], 5'b0, lane_select[2:0]};
          REGISTER_BYTES_HIGH[3:0]:
            host_response.read_data <= {16'b0, bytes_high};
          4'hF:
            host_response.read_data <= '0;
          default:
            host_response.read_data <= counter_value;
        endcase
        if (index[3:0] == REGISTER_BYTES_LOW[3:0])
          bytes_high <= bytes_carry ? bytes_high_next : bytes_high_count;
      end
    end
    if (reset) begin
      host_response <= '0;
      bytes_high    <= '0;
    end
  end

  // toggle the restart command, three voted copies
  assign restart = request_ours && host_request.write && index == REGISTER_CONTROL &&
                   host_request.write_data[0];

  tmr_vote #(.WIDTH(1)) command_vote (
    .a    (command_state[0]),
    .b    (command_state[1]),
    .c    (command_state[2]),
    .voted(command_voted)
  );

  // The toggles start from their configuration value and are never reset, so that a core reset
  // cannot restart the link.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++)
      command_state[i] <= command_voted ^ restart;
  end

  assign command = command_state;
endmodule
