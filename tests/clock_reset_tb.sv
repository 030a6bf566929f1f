// Directed test of the clock and reset unit.
`timescale 1ns / 1ps

module clock_reset_tb;

  localparam realtime W_PERIOD = 6.110;
  localparam realtime W_HALF = W_PERIOD / 2.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int SWITCHES = 16;

  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic scan_mode = 1'b0;
  logic rate_sel = 1'b0;
  logic core_run = 1'b1;

  logic core_clk;
  logic smp_clk;
  logic fab_clk;
  logic core_rst_n;
  logic core_fifo_rst_n;
  logic smp_rst_n;
  logic smp_fifo_rst_n;
  logic fab_rst_n;
  logic fab_core_rst_n;

  int errors = 0;

  clock_reset dut (.*);

  // CLOCK SOURCES
  always begin
    #(W_HALF);
    if (core_run) clk_core = !clk_core;
  end

  always #(SCAN_PERIOD / 2.0) clk_scan = !clk_scan;
  always #(24.437 / 2.0) clk_smp = !clk_smp;
  always #5.0 clk_fab = !clk_fab;

  // PHASE MONITOR
  // Every phase of the core clock is checked against half a W period,
  // except while the raw core reset is asserted. A high phase may last half
  // a W period (W) or a whole one (N), and no longer: a longer one joins a
  // high phase of each side, so both sides of the rate mux were enabled at
  // once, which the mux's interlock forbids.
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;
  bit monitor_on = 1'b0;
  int core_edges = 0;
  int scan_edges = 0;

  always @(posedge clk_scan) scan_edges++;

  // FABRIC COPY OF THE CORE RESET
  // Outside a fabric reset it moves only at fab_clk edges, in both directions.
  realtime last_fab_edge = -1.0;
  int fab_edges = 0;

  always @(posedge fab_clk) begin
    last_fab_edge = $realtime;
    fab_edges++;
  end

  always @(fab_core_rst_n) begin
    if (rst_fab_n && $realtime != last_fab_edge) begin
      $error("fab_core_rst_n moved between fab_clk edges at %0.3f ns", $realtime);
      errors++;
    end
  end

  always @(core_clk) begin
    if (monitor_on && rst_core_n) begin
      if ($realtime - last_edge < W_HALF - 0.001) begin
        $error("core_clk phase of %0.3f ns at %0.3f ns", $realtime - last_edge, $realtime);
        errors++;
      end
      if (!core_clk && $realtime - last_edge > 2.0 * W_HALF + 0.001) begin
        $error("core_clk high phase of %0.3f ns at %0.3f ns: both mux sides on", $realtime - last_edge, $realtime);
        errors++;
      end
      if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (core_clk) core_edges++;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s at %0.3f ns", message, $realtime);
      errors++;
    end
  endtask

  // Measures the period of the core clock over eight rising edges.
  task automatic expect_period(input realtime period, input string label);
    realtime start;
    @(posedge core_clk);
    start = $realtime;
    repeat (8) @(posedge core_clk);
    check(($realtime - start) / 8.0 > period - 0.01 && ($realtime - start) / 8.0 < period + 0.01,
          $sformatf("%s period %0.3f ns, expected %0.3f ns", label, ($realtime - start) / 8.0, period));
  endtask

  // Waits a random time between the bounds in picoseconds.
  task automatic random_wait(input int unsigned low_ps, input int unsigned high_ps);
    #(($urandom_range(high_ps, low_ps)) * 1ps);
  endtask

  initial begin
    int unsigned seed;
    int core_before;
    int scan_before;
    bit fall_at_edge;
    int edges_at_fall;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // RESET RELEASE
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    random_wait(20000, 40000);
    check(!core_rst_n && !core_fifo_rst_n && !smp_rst_n && !smp_fifo_rst_n, "resets not asserted");
    check(!fab_rst_n && !fab_core_rst_n, "fabric resets not asserted");
    rst_fab_n = 1'b1;
    random_wait(1000, 9000);
    rst_smp_n = 1'b1;
    random_wait(1000, 9000);
    rst_core_n = 1'b1;
    monitor_on = 1'b1;
    repeat (6) @(posedge core_clk);
    check(core_rst_n, "core reset not released");
    check(core_fifo_rst_n, "core FIFO reset not released");
    repeat (4) @(posedge smp_clk);
    check(smp_rst_n && smp_fifo_rst_n, "sample resets not released");
    check(fab_rst_n && fab_core_rst_n, "fabric resets not released");
    expect_period(W_PERIOD, "W after reset");

    // RATE SWITCHES AT RANDOM PHASE
    for (int i = 0; i < SWITCHES; i++) begin
      random_wait(1000, 400000);
      rate_sel = !rate_sel;
      repeat (6) @(posedge core_clk);
      expect_period(rate_sel ? 2.0 * W_PERIOD : W_PERIOD, $sformatf("switch %0d", i));
    end
    $display("%0d rate switches, shortest core_clk phase %0.3f ns", SWITCHES, shortest);

    // RESETS OF ONE DOMAIN
    random_wait(1000, 20000);
    rst_smp_n = 1'b0;
    #1;
    check(!core_fifo_rst_n && !smp_fifo_rst_n && !smp_rst_n, "sample reset does not clear both FIFO sides");
    check(core_rst_n && fab_core_rst_n, "sample reset reaches core or fabric");
    random_wait(50000, 90000);
    rst_smp_n = 1'b1;
    repeat (4) @(posedge smp_clk);
    repeat (4) @(posedge core_clk);
    check(core_fifo_rst_n && smp_fifo_rst_n, "FIFO resets not released after sample reset");

    random_wait(1000, 20000);
    rst_fab_n = 1'b0;
    #1;
    check(!fab_rst_n && !fab_core_rst_n, "fabric reset not asserted");
    check(core_rst_n && core_fifo_rst_n, "fabric reset reaches the core");
    random_wait(30000, 60000);
    rst_fab_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    check(fab_rst_n && fab_core_rst_n, "fabric resets not released");

    // Core reset in N: the enables clear, and W returns after release.
    random_wait(1000, 20000);
    rst_core_n = 1'b0;
    rate_sel = 1'b0;
    fall_at_edge = (longint'($realtime * 1000.0 + 0.5) % 10000) == 5000;
    edges_at_fall = fab_edges;
    #1;
    check(!core_rst_n && !core_fifo_rst_n && !smp_fifo_rst_n, "core reset not asserted everywhere");
    check(smp_rst_n && fab_rst_n, "core reset reaches a sample or fabric domain reset");
    // A fall at an edge may count from that edge, as a first flop that resolves low.
    wait (fab_edges == edges_at_fall + 1);
    #0.1;
    check(fab_core_rst_n || fall_at_edge, "fabric copy of the core reset asserted at the first fab_clk edge");
    wait (fab_edges == edges_at_fall + 2);
    #0.1;
    check(!fab_core_rst_n, "fabric copy of the core reset not asserted at the second fab_clk edge");
    random_wait(30000, 60000);
    rst_core_n = 1'b1;
    @(posedge fab_clk);
    #1;
    check(!fab_core_rst_n, "fabric copy of the core reset released without synchronization");
    repeat (6) @(posedge core_clk);
    check(core_rst_n, "core reset not released");
    expect_period(W_PERIOD, "W after core reset");

    // SCAN ENTRY WITH THE CORE CLOCK STOPPED
    monitor_on = 1'b0;
    core_run = 1'b0;
    random_wait(10000, 30000);
    rst_core_n = 1'b0;
    random_wait(1000, 9000);
    scan_mode = 1'b1;
    repeat (4) @(posedge clk_scan);
    check(smp_clk === clk_scan && fab_clk === clk_scan, "sample or fabric test mux");
    expect_period(SCAN_PERIOD, "scan with reset held");
    check(core_rst_n === 1'b0, "scan bypass of the core reset");
    rst_core_n = 1'b1;
    #1;
    check(core_rst_n === 1'b1, "scan bypass after release");
    repeat (2) @(posedge clk_scan);
    #1;
    check(fab_core_rst_n === 1'b1, "fabric copy of the core reset not released on clk_scan");

    // A reset pulse during scan must not stop the core tree.
    @(negedge clk_scan);
    core_before = core_edges;
    scan_before = scan_edges;
    random_wait(1000, 15000);
    rst_core_n = 1'b0;
    random_wait(1000, 50000);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_scan);
    #1;
    check(core_edges - core_before == scan_edges - scan_before,
          $sformatf("core tree gave %0d edges for %0d scan edges across a reset pulse",
                    core_edges - core_before, scan_edges - scan_before));

    // SCAN EXIT
    rst_core_n = 1'b0;
    random_wait(1000, 9000);
    scan_mode = 1'b0;
    core_run = 1'b1;
    random_wait(20000, 40000);
    rst_core_n = 1'b1;
    monitor_on = 1'b1;
    repeat (6) @(posedge core_clk);
    expect_period(W_PERIOD, "W after scan exit");
    check(smp_clk === clk_smp && fab_clk === clk_fab, "test muxes after scan exit");

    if (errors == 0) begin
      $display("PASS clock_reset_tb seed %0d", seed);
    end else begin
      $error("FAIL clock_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
