// Link controller testbench, third revision

`timescale 1ns/1ps

module linkctl_r3_tb;

  localparam int FLIT_BITS    = 128;
  localparam int REPLAY_DEPTH = 512;
  // Run the link clocks at the periods that the flow closes (28 ns and 22 ns), as the first
  // revision's bench does
  localparam real TX_HALF_NS   = 14.0;
  localparam real RX_HALF_NS   = 10.99;

  `include "linkctl_bench.svh"

  linkctl dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .loopback(loopback),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .lane_tx_data(lane_tx_data), .lane_rx_data(lane_rx_data),
    .csr_addr(csr_addr), .csr_write(csr_write), .csr_wdata(csr_wdata), .csr_rdata(csr_rdata)
  );

  // Receive counters
  // The saturation test reaches into the receiver's registers, which a netlist has flattened.
  // Netlist simulations define UNIT_DELAY for the kit's cell models, so the test is left out of them.
`ifndef UNIT_DELAY
  localparam int          RX_COUNTERS = 7;
  localparam logic [31:0] ALL_ONES    = '1;
  // Start each counter a few counts below the top, so that a counter with fewer events than that
  // shows ordinary counting next to the top as well
  localparam int          HEADROOM    = 4;

  localparam string       COUNTER_NAME [RX_COUNTERS] = '{"accepted frames", "bad frames", "ahead frames",
                                                         "duplicates", "nak requests", "event drops", "overflows"};

  logic [31:0] preset [RX_COUNTERS];
  longint      events [RX_COUNTERS];
  bit          counting = 0;

  // Load every counter
  // Write the counter registers from the bench between two receive clock edges, so that the next
  // edge counts from the loaded value and the event count starts at that same edge.
  task automatic load_counters;
    @(negedge dut.u_rx.clk);
    dut.u_rx.accepted_frames  = preset[0];
    dut.u_rx.bad_frames       = preset[1];
    dut.u_rx.ahead_frames     = preset[2];
    dut.u_rx.duplicate_frames = preset[3];
    dut.u_rx.nak_requests     = preset[4];
    dut.u_rx.event_drops      = preset[5];
    dut.u_rx.overflows        = preset[6];
    foreach (events[i])
      events[i] = 0;
    counting = 1;
  endtask

  // Count the receiver's events
  always @(posedge dut.u_rx.clk) begin
    if (counting && dut.u_rx.rst_n) begin
      events[0] += longint'(dut.u_rx.accept);
      events[1] += longint'(dut.u_rx.bad);
      events[2] += longint'(dut.u_rx.ahead);
      events[3] += longint'(dut.u_rx.duplicate);
      events[4] += longint'(dut.u_rx.requested && dut.u_rx.nak_pending);
      events[5] += longint'(dut.u_rx.control && !dut.u_rx.event_ready);
      events[6] += longint'(dut.u_rx.overflow);
    end
  end

  // Saturation test
  task automatic run_saturate;
    logic [31:0] value, expected;
    int          full;

    // Send the shared flow down its workload branch, whose first 20000 tx cycles only wait,
    // because the shared test list has no saturate test. This test ends the run long before
    // that branch reaches its own checks.
    wait (core_rst_n && tx_rst_n && rx_rst_n);
    test = "workload";
    repeat (20) @(posedge core_clk);
    case_name = "saturate";

    // Preset the counters
    foreach (preset[i])
      preset[i] = ALL_ONES - 32'(HEADROOM);
    load_counters();
    $display("bench: receive counters loaded with %h", preset[0]);

    // Run traffic with corrupted and lost frames
    $display("bench: 6000 tx cycles with 2%% of frames corrupted and 1%% lost");
    corrupt_per_mille = 20;
    drop_per_mille    = 10;
    run_traffic(6000);
    corrupt_per_mille = 0;
    drop_per_mille    = 0;
    drain(20000);
    wait_lane_quiet(2000);
    wait_cycles(200);
    counting = 0;

    // Check each counter against its events
    if (events[0] <= HEADROOM || events[1] <= HEADROOM)
      fail($sformatf("too few events to reach the top: %0d accepted, %0d bad", events[0], events[1]));
    if (events[1] != corrupted)
      fail($sformatf("%0d bad frame events for %0d frames corrupted", events[1], corrupted));
    full = 0;
    for (int i = 0; i < RX_COUNTERS; i++) begin
      csr_read(4'(CSR_ACCEPTED + i), value);
      expected = longint'(preset[i]) + events[i] >= longint'(ALL_ONES) ? ALL_ONES : preset[i] + 32'(events[i]);
      $display("bench: %-16s %s after %0d events", COUNTER_NAME[i], $sformatf("%h", value), events[i]);
      if (value !== expected)
        fail($sformatf("%s reads %h, expected %h after %0d events from %h",
                       COUNTER_NAME[i], value, expected, events[i], preset[i]));
      full += int'(value === ALL_ONES);
    end
    $display("bench: %0d of %0d receive counters stopped at the top", full, RX_COUNTERS);
    end_case();

    $display("bench: %0d flits taken, %0d received, %0d lost to resets, %0d corrupted, %0d dropped",
             taken, received, lost, corrupted, dropped);
    if (failures == 0 && received == 0) fail("no traffic");
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "saturate")
      run_saturate();
  end
`endif

endmodule
