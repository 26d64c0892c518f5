// Ingress unit under test

  // The including testbench sets REF_HALF_PS, CORE_HALF_PS and TIMEOUT_PS and declares rx_lane.
  logic ref_clk = 1'b0;
  logic core_clk = 1'b0;
  logic core_clock_run = 1'b1;
  logic ref_reset = 1'b1;
  logic core_reset = 1'b1;

  always #(REF_HALF_PS) ref_clk = !ref_clk;

  always begin
    #(CORE_HALF_PS);
    if (core_clock_run)
      core_clk = !core_clk;
  end

  logic              rx_clock = 1'b0;
  logic              rx_clk;
  logic [15:0]       rx_nibbles;
  logic              eclk_stop;
  logic              divider_reset;
  logic              delay_load_n;
  logic [3:0]        delay_move;
  logic [3:0]        delay_limit;
  logic [127:0]      dscp_class;
  logic              ingress_valid;
  ingress_beat_t     ingress_beat;
  logic              link_up;
  logic              clock_lost;
  host_request_t     host_request = '0;
  host_response_t    host_response;

  ingress_io io (
    .rx_clock     (rx_clock),
    .rx_lane      (rx_lane),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .delay_limit  (delay_limit),
    .rx_clk       (rx_clk),
    .rx_nibbles   (rx_nibbles)
  );

  ingress_receiver dut (
    .ref_clk      (ref_clk),
    .ref_reset    (ref_reset),
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .rx_clk       (rx_clk),
    .rx_nibbles   (rx_nibbles),
    .eclk_stop    (eclk_stop),
    .divider_reset(divider_reset),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .dscp_class   (dscp_class),
    .ingress_valid(ingress_valid),
    .ingress_beat (ingress_beat),
    .link_up      (link_up),
    .clock_lost   (clock_lost),
    .host_request (host_request),
    .host_response(host_response)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f us: %s", $realtime / 1.0e6, message);
    end
  endtask

  // release ref_reset, then core_reset
  task automatic release_resets();
    $display("reset");
    #(1.0e6);
    ref_reset = 1'b0;
    #(0.5e6);
    core_reset = 1'b0;
  endtask

  // stop a hung run, at a limit that a scenario may raise while it runs
  realtime time_limit = TIMEOUT_PS;

  initial begin
    while ($realtime < time_limit)
      #(time_limit - $realtime);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
