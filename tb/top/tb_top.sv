// Top-level testbench wrapper

`timescale 1ps / 1ps

module tb_top (
  input  logic       ref_clk,
  input  logic       reset_n,
  output logic       alarm_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rx_clock,
  input  logic [3:0] rx_lane,
  output logic [7:0] beam_data,
  output logic [7:0] beam_clock,
  input  logic [7:0] beam_credit
);
  logic [18:0] sram0_address, sram1_address;
  wire  [35:0] sram0_dq, sram1_dq;
  logic        sram0_clock, sram0_ce_n, sram0_we_n, sram0_adv_n, sram0_oe_n;
  logic        sram1_clock, sram1_ce_n, sram1_we_n, sram1_adv_n, sram1_oe_n;

  gigue_hqos_top dut (
    .ref_clk      (ref_clk),
    .reset_n      (reset_n),
    .alarm_n      (alarm_n),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rx_clock     (rx_clock),
    .rx_lane      (rx_lane),
    .beam_data    (beam_data),
    .beam_clock   (beam_clock),
    .beam_credit  (beam_credit),
    .sram0_address(sram0_address),
    .sram0_dq     (sram0_dq),
    .sram0_clock  (sram0_clock),
    .sram0_ce_n   (sram0_ce_n),
    .sram0_we_n   (sram0_we_n),
    .sram0_adv_n  (sram0_adv_n),
    .sram0_oe_n   (sram0_oe_n),
    .sram1_address(sram1_address),
    .sram1_dq     (sram1_dq),
    .sram1_clock  (sram1_clock),
    .sram1_ce_n   (sram1_ce_n),
    .sram1_we_n   (sram1_we_n),
    .sram1_adv_n  (sram1_adv_n),
    .sram1_oe_n   (sram1_oe_n)
  );

`ifdef NETLIST
  // The netlist has no internal names, so the SRAM models take sram_clk and
  // the FPGA's DQ drive from the pins. The forwarded clock leaves 20 PLL
  // steps (4,687.5 ps) after sram_clk, so sram_clk is the forwarded clock
  // delayed by the rest of its 7,500 ps period. The FPGA drive is seen only
  // while the SRAM model leaves DQ free, so a drive that starts inside an
  // SRAM read shows up when the read ends.
  localparam int SRAM_CLOCK_LAG = 2812;

  logic sram0_clock_at_fpga, sram1_clock_at_fpga;
  logic fpga_drives_0, fpga_drives_1;

  transport_delay #(.WIDTH(2)) sram_clock_recovery (
    .delay(SRAM_CLOCK_LAG), .in({sram1_clock, sram0_clock}),
    .out({sram1_clock_at_fpga, sram0_clock_at_fpga}));

  assign fpga_drives_0 = !sram_0.view_on && sram0_dq[0] !== 1'bz;
  assign fpga_drives_1 = !sram_1.view_on && sram1_dq[0] !== 1'bz;

  sram_model #(.CHIP(0)) sram_0 (
    .clock  (sram0_clock),
    .ce_n   (sram0_ce_n),
    .we_n   (sram0_we_n),
    .adv_n  (sram0_adv_n),
    .oe_n   (sram0_oe_n),
    .address(sram0_address),
    .dq     (sram0_dq),
    .fpga_clock(sram0_clock_at_fpga),
    .fpga_drive(fpga_drives_0)
  );

  sram_model #(.CHIP(1)) sram_1 (
    .clock  (sram1_clock),
    .ce_n   (sram1_ce_n),
    .we_n   (sram1_we_n),
    .adv_n  (sram1_adv_n),
    .oe_n   (sram1_oe_n),
    .address(sram1_address),
    .dq     (sram1_dq),
    .fpga_clock(sram1_clock_at_fpga),
    .fpga_drive(fpga_drives_1)
  );
`else
  sram_model #(.CHIP(0)) sram_0 (
    .clock  (sram0_clock),
    .ce_n   (sram0_ce_n),
    .we_n   (sram0_we_n),
    .adv_n  (sram0_adv_n),
    .oe_n   (sram0_oe_n),
    .address(sram0_address),
    .dq     (sram0_dq),
    .fpga_clock(dut.sram_clk),
    .fpga_drive(!dut.buffer.controller.data_pins[0].data0_pad.tristate_reg)
  );

  sram_model #(.CHIP(1)) sram_1 (
    .clock  (sram1_clock),
    .ce_n   (sram1_ce_n),
    .we_n   (sram1_we_n),
    .adv_n  (sram1_adv_n),
    .oe_n   (sram1_oe_n),
    .address(sram1_address),
    .dq     (sram1_dq),
    .fpga_clock(dut.sram_clk),
    .fpga_drive(!dut.buffer.controller.data_pins[0].data1_pad.tristate_reg)
  );

`endif

  // Report DQ contention, which each SRAM model finds at its own pins and at
  // the FPGA pins
  import "DPI-C" function void harness_failure(input string message);

  int contention;

  export "DPI-C" function tb_contention;

  function int tb_contention();
    return sram_0.contentions + sram_1.contentions;
  endfunction

  assign contention = sram_0.contentions + sram_1.contentions;

  always @(contention)
    if (contention > 0 && contention <= 3)
      harness_failure($sformatf("an SRAM and the FPGA both drive DQ at %0t ps", $realtime));

  // Upset one read of an SRAM 0 word. The stored word is flipped between the
  // edge that loads the read address and the edge that reads it, and put
  // back half a cycle after the read, so only that read sees the bits.
  export "DPI-C" function tb_read_upset;

  logic        upset_armed = 1'b0, upset_restore = 1'b0;
  logic [18:0] upset_address = '0;
  logic [35:0] upset_mask = '0;

  function void tb_read_upset(input int chip, input int word_address, input longint mask);
    if (chip != 0 || sram_0.read_stage != 1) begin
      harness_failure("a read upset needs SRAM 0 and read stage 1");
      return;
    end
    upset_address = word_address[18:0];
    upset_mask    = mask[35:0];
    upset_armed   = 1'b1;
  endfunction

  always @(negedge sram_0.sram_clock)
    if (upset_restore) begin
      sram_0.memory[upset_address] = sram_0.memory[upset_address] ^ upset_mask;
      upset_restore = 1'b0;
    end else if (upset_armed && sram_0.stage1_valid && !sram_0.stage1_write
                 && sram_0.stage1_address == upset_address) begin
      sram_0.memory[upset_address] = sram_0.memory[upset_address] ^ upset_mask;
      upset_armed   = 1'b0;
      upset_restore = 1'b1;
      $display("[%10.3f us] SRAM 0 word %0d read once with bits %h flipped", $realtime / 1e6,
               upset_address, upset_mask);
    end

  export "DPI-C" function tb_read_upset_pending;

  function int tb_read_upset_pending();
    return int'(upset_armed);
  endfunction

  // Tell the harness which build it runs
  export "DPI-C" function tb_pins_only;

  function int tb_pins_only();
`ifdef NETLIST
    return 1;
`else
    return 0;
`endif
  endfunction

`ifdef NETLIST
  // Only the pins exist, so nothing can be flipped or forced inside
  export "DPI-C" function tb_flip_ram;
  export "DPI-C" function tb_force_unlock;
  export "DPI-C" function tb_clock_edges;

  import "DPI-C" function void tb_engine_problem(input string message);

  function void tb_flip_ram(input int beam, input int ram, input int address, input int bit_index);
    tb_engine_problem("an engine RAM bit flip needs the RTL build");
  endfunction

  function void tb_force_unlock(input int pll, input int value);
    tb_engine_problem("a forced PLL unlock needs the RTL build");
  endfunction

  export "DPI-C" function tb_pll_locked;

  function int tb_pll_locked();
    return -1;
  endfunction

  // Count the clocks that leave on pins, rx_clk as half the ingress clock
  longint rx_edges = 0, tx_edges = 0, sram_edges = 0;

  always @(posedge rx_clock) rx_edges <= rx_edges + 1;
  always @(posedge beam_clock[0]) tx_edges <= tx_edges + 1;
  always @(posedge sram0_clock) sram_edges <= sram_edges + 1;

  function void tb_clock_edges(output longint rx, output longint tx, output longint sram,
                               output longint core);
    rx   = rx_edges / 2;
    tx   = tx_edges;
    sram = sram_edges;
    core = -1;
  endfunction
`else
  // Flip one stored bit of an engine RAM, as an upset would
  export "DPI-C" function tb_flip_ram;
  export "DPI-C" function tb_force_unlock;

  import "DPI-C" function void tb_engine_problem(input string message);

  // Rows are banked by beam within each group: queue {beam, slot, class}, terminal
  // {beam, slot}, bitmap {beam, group, word} and group {beam, group}.
  function void tb_flip_ram(input int beam, input int ram, input int address, input int bit_index);
    int rows [4] = '{1024, 256, 256, 16};
    int row;

    if (beam < 0 || beam > 7 || ram < 0 || ram > 3 || address < 0 || address >= rows[ram]) begin
      tb_engine_problem($sformatf("no engine RAM row for beam %0d RAM %0d address %0d", beam, ram, address));
      return;
    end
    row = (beam % 4) * rows[ram] + address;
    case ((beam / 4) * 4 + ram)
      0: dut.group[0].engine.queue_ram.block.memory[row][bit_index] = !dut.group[0].engine.queue_ram.block.memory[row][bit_index];
      1: dut.group[0].engine.terminal_ram.block.memory[row][bit_index] = !dut.group[0].engine.terminal_ram.block.memory[row][bit_index];
      2: dut.group[0].engine.bitmap_ram.block.memory[row][bit_index] = !dut.group[0].engine.bitmap_ram.block.memory[row][bit_index];
      3: dut.group[0].engine.group_ram.block.memory[row][bit_index] = !dut.group[0].engine.group_ram.block.memory[row][bit_index];
      4: dut.group[1].engine.queue_ram.block.memory[row][bit_index] = !dut.group[1].engine.queue_ram.block.memory[row][bit_index];
      5: dut.group[1].engine.terminal_ram.block.memory[row][bit_index] = !dut.group[1].engine.terminal_ram.block.memory[row][bit_index];
      6: dut.group[1].engine.bitmap_ram.block.memory[row][bit_index] = !dut.group[1].engine.bitmap_ram.block.memory[row][bit_index];
      default: dut.group[1].engine.group_ram.block.memory[row][bit_index] = !dut.group[1].engine.group_ram.block.memory[row][bit_index];
    endcase
  endfunction

  // Count clock edges for the harness diagnostics
  export "DPI-C" function tb_clock_edges;

  longint rx_edges = 0, tx_edges = 0, sram_edges = 0, core_edges = 0;

  always @(posedge dut.rx_clk) rx_edges <= rx_edges + 1;
  always @(posedge dut.tx_clk) tx_edges <= tx_edges + 1;
  always @(posedge dut.sram_clk) sram_edges <= sram_edges + 1;
  always @(posedge dut.core_clk) core_edges <= core_edges + 1;

  function void tb_clock_edges(output longint rx, output longint tx, output longint sram,
                               output longint core);
    rx   = rx_edges;
    tx   = tx_edges;
    sram = sram_edges;
    core = core_edges;
  endfunction

  // both PLLs locked, for the alarm pin check
  export "DPI-C" function tb_pll_locked;

  function int tb_pll_locked();
    return int'(dut.pll_system_lock && dut.pll_sram_lock);
  endfunction

  // Take lock away from a PLL while its input runs on
  function void tb_force_unlock(input int pll, input int value);
    if (pll == 0)
      dut.pll_system.force_unlock = value[0];
    else
      dut.pll_sram.force_unlock = value[0];
  endfunction

  // Observation points inside the design. Each engine group's sequencer is
  // watched through copy A's probe, so every event reaches the reference model
  // in the order and cycle in which the sequencer takes it.
  import "DPI-C" function void tb_core_cycle(input longint cycle, input bit in_reset);
  import "DPI-C" function void tb_engine_config(input int beam, input longint cycle,
                                                input int increment, input int burst);
  import "DPI-C" function void tb_engine_enqueue(input int beam, input longint cycle,
                                                 input int slot, input int class_id,
                                                 input int length, input int cells);
  import "DPI-C" function void tb_engine_link(input int beam, input longint cycle,
                                              input int slot, input int class_id,
                                              input int length, input int failed);
  import "DPI-C" function void tb_engine_refresh(input int beam, input longint cycle,
                                                 input int group);
  import "DPI-C" function void tb_engine_counts(input int beam, input longint cycle,
                                                input int consumed, input int completed);
  import "DPI-C" function void tb_engine_decision(input int beam, input longint cycle,
                                                  input longint tokens);
  import "DPI-C" function void tb_engine_commit(input int beam, input longint cycle,
                                                input int slot, input int class_id,
                                                input int length, input int sequence_number,
                                                input int want_next);
  import "DPI-C" function void tb_engine_no_send(input int beam, input longint cycle,
                                                 input int room_wait);
  import "DPI-C" function void tb_ingress_beat(input longint cycle, input int start,
                                               input int finish, input int good,
                                               input int terminal, input int class_id,
                                               input int length);
  import "DPI-C" function void tb_descriptor(input longint cycle, input int terminal,
                                             input int class_id, input int length,
                                             input int cells, input int charged_beam);

  import "DPI-C" function void tb_reset_event(input string message, input int violation);
  import "DPI-C" function void tb_core_reset_end(input longint cycle);
  import "DPI-C" function void tb_host_request(input longint cycle, input int write,
                                               input int address);

  logic   core_clk;
  logic   core_reset;
  longint core_cycle = 0;

  assign core_clk   = dut.core_clk;
  assign core_reset = dut.core_reset;


  // No port may take a transfer while the logic behind it is in reset. The
  // checks allow for the output registers on the way to the pins.
  logic       core_reset_seen = 1'b0;
  int         sram_reset_cycles = 0;
  int         tx_reset_cycles = 0;

  always @(posedge core_clk) begin
    core_reset_seen <= core_reset;
    if (core_reset) begin
      if (dut.ingress_valid)
        tb_reset_event("ingress beat offered in core reset", 1);
      if (dut.descriptor_valid && dut.descriptor_ready)
        tb_reset_event("descriptor taken in core reset", 1);
      if ((dut.enqueue_valid & dut.enqueue_ready) != '0)
        tb_reset_event("enqueue taken in core reset", 1);
      if ((dut.dequeue_valid & dut.dequeue_ready) != '0)
        tb_reset_event("dequeue taken in core reset", 1);
    end else if (core_reset_seen) begin
      tb_core_reset_end(core_cycle);
      // the first cycle after the reset ends
      if (dut.ingress_valid)
        tb_reset_event("ingress beat in the first cycle after a core reset", 0);
      if (dut.enqueue_valid != '0)
        tb_reset_event("enqueue offered in the first cycle after a core reset", 0);
    end
  end

  // host accesses as they reach the core, seen at the synchronized request
  // toggle, which runs through every reset
  logic host_toggle_seen = 1'b0;

  always @(posedge core_clk) begin
    host_toggle_seen <= dut.host.bridge.toggle_sync[0];
    if (dut.host.bridge.toggle_sync[0] != host_toggle_seen)
      tb_host_request(core_cycle, int'(dut.host.request_write), int'(dut.host.request_address));
  end

  always @(posedge dut.sram_clk) begin
    sram_reset_cycles <= dut.sram_reset ? sram_reset_cycles + 1 : 0;
    if (sram_reset_cycles >= 3 && (!sram0_ce_n || !sram1_ce_n))
      tb_reset_event("SRAM selected in sram reset", 1);
  end

  always @(posedge dut.tx_clk) begin
    tx_reset_cycles <= dut.tx_reset ? tx_reset_cycles + 1 : 0;
    if (tx_reset_cycles >= 4 && beam_data != '0)
      tb_reset_event("beam data not idle in tx reset", 1);
  end

  // The modulators drop a frame in progress once a tx reset or flush has
  // passed the output registers, not when the harness asks for the reset,
  // because the request takes an SPI write and a synchronizer to arrive.
  import "DPI-C" function void tb_tx_reset_taken();

  int tx_abort_cycles = 0;

  always @(posedge dut.tx_clk) begin
    tx_abort_cycles <= (dut.tx_reset || dut.tx_reset_flush) ? tx_abort_cycles + 1 : 0;
    if (tx_abort_cycles == 4)
      tb_tx_reset_taken();
  end

  // ingress beats and finished packets
  always @(posedge core_clk) begin
    if (dut.ingress_valid && (dut.ingress_beat.start || dut.ingress_beat.finish))
      tb_ingress_beat(core_cycle, int'(dut.ingress_beat.start), int'(dut.ingress_beat.finish),
                      int'(dut.ingress_beat.good), int'(dut.ingress_beat.terminal),
                      int'(dut.ingress_beat.class_id), int'(dut.ingress_beat.length));
    if (dut.descriptor_valid && dut.descriptor_ready)
      tb_descriptor(core_cycle, int'(dut.descriptor.terminal), int'(dut.descriptor.class_id),
                    int'(dut.descriptor.length), int'(dut.descriptor.cells),
                    int'(dut.descriptor.charged_beam));
  end

  // One always block reports the core cycle and then every engine event of
  // that cycle, so the model sees a core reset end ahead of the events after it.
  engine_group_pkg::engine_probe_t probe [8];

  for (genvar k = 0; k < 4; k++) begin : watch
    assign probe[k]     = dut.group[0].engine.copy_a.probe[k].view;
    assign probe[k + 4] = dut.group[1].engine.copy_a.probe[k].view;
  end

  logic [1:0]  service_phase = 2'd0;
  logic [15:0] last_consumed [8];
  logic [15:0] last_completed [8];
  logic [25:0] last_increment [8];
  logic [15:0] last_burst [8];
  logic        dequeue_open [8];
  logic        committed [8];

  initial
    for (int b = 0; b < 8; b++) begin
      last_consumed[b]  = '0;
      last_completed[b] = '0;
      last_increment[b] = '0;
      last_burst[b]     = 16'd4096;
      dequeue_open[b]   = 1'b0;
      committed[b]      = 1'b0;
    end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    tb_core_cycle(core_cycle, core_reset);

    // beam b is served when the phase is b modulo 4, and the phase is 0 in the first
    // cycle after a reset
    service_phase <= core_reset ? 2'd0 : service_phase + 2'd1;

    for (int b = 0; b < 8; b++)
      if (core_reset) begin
        dequeue_open[b]   = 1'b0;
        last_consumed[b]  = '0;
        last_completed[b] = '0;
      end else begin
        if (probe[b].service != (service_phase == 2'(b % 4)))
          tb_engine_problem($sformatf("beam %0d: engine phase out of step with the core reset at cycle %0d",
                                    b, core_cycle));
        if ((probe[b].decision || probe[b].commit) && !probe[b].service)
          tb_engine_problem($sformatf("beam %0d: decision outside its service cycle at cycle %0d", b, core_cycle));

        // a decision that ended in the previous cycle
        if (probe[b].ended && dequeue_open[b]) begin
          dequeue_open[b] = 1'b0;
          if (!committed[b])
            tb_engine_no_send(b, core_cycle - 1, 0);
        end

        if (probe[b].refresh)
          tb_engine_refresh(b, core_cycle, int'(probe[b].refresh_group));

        // framer counts as this service uses them
        if (probe[b].service && (probe[b].consumed != last_consumed[b]
                                 || probe[b].completed != last_completed[b])) begin
          tb_engine_counts(b, core_cycle, int'(probe[b].consumed), int'(probe[b].completed));
          last_consumed[b]  = probe[b].consumed;
          last_completed[b] = probe[b].completed;
        end

        if (probe[b].enqueue)
          tb_engine_enqueue(b, core_cycle, int'(probe[b].enqueue_word.slot),
                            int'(probe[b].enqueue_word.class_id), int'(probe[b].enqueue_word.length),
                            int'(probe[b].enqueue_word.cells));
        if (probe[b].link)
          tb_engine_link(b, core_cycle, int'(probe[b].link_queue[9:2]), int'(probe[b].link_queue[1:0]),
                         int'(probe[b].link_length), int'(probe[b].link_failed));
        if (probe[b].decision) begin
          tb_engine_decision(b, core_cycle, longint'($signed(probe[b].tokens)));
          dequeue_open[b] = 1'b1;
          committed[b]    = 1'b0;
        end

        if (probe[b].commit) begin
          tb_engine_commit(b, core_cycle, int'(probe[b].dequeue_word.queue[9:2]),
                           int'(probe[b].dequeue_word.queue[1:0]), int'(probe[b].dequeue_word.length),
                           int'(probe[b].dequeue_word.sequence_number),
                           int'(probe[b].dequeue_word.want_next));
          committed[b] = 1'b1;
        end
        if (probe[b].room_wait && dequeue_open[b]) begin
          dequeue_open[b] = 1'b0;
          tb_engine_no_send(b, core_cycle, 1);
        end

        // A shaper write lands in the context at the end of the service, so the
        // model takes it from the next cycle on.
        if (probe[b].service && (probe[b].increment != last_increment[b]
                                 || probe[b].burst != last_burst[b])) begin
          tb_engine_config(b, core_cycle + 1, int'(probe[b].increment), int'(probe[b].burst));
          last_increment[b] = probe[b].increment;
          last_burst[b]     = probe[b].burst;
        end
      end
  end
`endif
endmodule
