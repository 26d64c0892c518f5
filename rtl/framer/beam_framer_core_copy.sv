// Framer write control copy

(* keep_hierarchy *)
module beam_framer_core_copy
  import hqos_pkg::*;
  import framer_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  core_state_t                    state_a,
  input  core_state_t                    state_b,
  input  core_state_t                    state_c,
  output core_state_t                    state,
  output core_state_t                    voted_state,
  output logic [DESCRIPTOR_ADDR_WIDTH:0] descriptor_gray,
  output descriptor_t                    descriptor,
  output logic                           respond,

  // own synchronizer, fed from the matching tx copy
  input  logic                           acknowledge_toggle,

  input  logic                           request_write,
  input  logic                           host_selected,
  input  logic                           beam_word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beam_word_t                     beam_word
  /* verilator lint_on UNUSEDSIGNAL */
);
  core_state_t voted;
  core_state_t next;
  logic        acknowledge;
  logic [7:0]  packet_words;
  logic [7:0]  packet_next;
  logic [7:0]  unwritten;

  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clk(clk), .async_in(acknowledge_toggle), .sync_out(acknowledge));

  tmr_vote #(.WIDTH($bits(core_state_t))) state_vote (
    .a(state_a), .b(state_b), .c(state_c), .voted(voted));

  assign voted_state = voted;

  // The index of the last word written is rebuilt at every start word, so it
  // is kept out of the vote. A bad index reaches only this copy's descriptor
  // field. At the finish word the same adder gives the whole words of the
  // packet, one more than the index when the last word is full. A packet has
  // at least 8 words, so its finish word is never its start word.
  assign packet_next = packet_words + ((beam_word.finish && beam_word.last_bytes == 3'd0) ? 8'd2 : 8'd1);

  always_ff @(posedge clk)
    if (beam_word_valid)
      packet_words <= beam_word.start ? 8'd0 : packet_next;

  // A packet cut short ends with a marker word that gives the words of its
  // reserved room that were never written. The write count steps over them
  // and the descriptor counts them, so the framer consumes the whole room
  // when it skips the packet and the engine gets it back.
  assign unwritten = (beam_word.finish && beam_word.drop) ? beam_word.data[7:0] : 8'd0;

  assign descriptor.drop        = beam_word.drop;
  assign descriptor.whole_words = packet_next + unwritten;
  assign descriptor.last_bytes  = beam_word.last_bytes;

  always_comb begin
    next = voted;

    // count words and close packets
    next.write_count      = voted.write_count + (FIFO_ADDR_WIDTH + 1)'(beam_word_valid) +
                            (beam_word_valid ? (FIFO_ADDR_WIDTH + 1)'(unwritten) : '0);
    next.descriptor_count = voted.descriptor_count + (DESCRIPTOR_ADDR_WIDTH + 1)'(beam_word_valid && beam_word.finish);

    // finish the pending host access
    if (voted.request_pending && acknowledge != voted.acknowledge_level) begin
      next.request_pending   = 1'b0;
      next.acknowledge_level = acknowledge;
    end

    // take a new host access
    if (!voted.request_pending && host_selected) begin
      next.request_pending = 1'b1;
      next.request_toggle  = !voted.request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= '0;
      descriptor_gray <= '0;
      respond         <= 1'b0;
    end else begin
      state           <= next;
      descriptor_gray <= voted.descriptor_count ^ (voted.descriptor_count >> 1);
      respond         <= voted.request_pending && !request_write && acknowledge != voted.acknowledge_level;
    end
  end
endmodule
