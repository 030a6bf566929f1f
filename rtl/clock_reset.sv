// Core clock divider and muxes, test muxes and reset synchronizers at the south-west corner.
module clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_scan,
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic scan_mode,
  input  logic rate_sel,          // 0 = W, 1 = N
  output logic core_clk,
  output logic smp_clk,
  output logic fab_clk,
  output logic core_rst_n,
  output logic core_fifo_rst_n,
  output logic smp_rst_n,
  output logic smp_fifo_rst_n,
  output logic fab_rst_n,
  output logic fab_core_rst_n
);

  logic divider_q;
  logic clk_narrow;
  logic rate_clk;
  logic scan_side_rst_n;
  logic fifo_rst_n;

  // W/2 DIVIDER
  // The raw reset clears it, as it does the mux enables. Its release is not
  // synchronized, which is harmless: the rate mux restarts on W after a core
  // reset, and the divider has settled long before a switch to N.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= !divider_q;
    end
  end

  clock_buffer u_divider_buffer (
    .clk_in  (divider_q),
    .clk_out (clk_narrow)
  );

  // RATE MUX
  clock_mux_glitchfree u_rate_mux (
    .clk_a    (clk_core),
    .clk_b    (clk_narrow),
    .rst_a_n  (rst_core_n),
    .rst_b_n  (rst_core_n),
    .select_b (rate_sel),
    .clk_out  (rate_clk)
  );

  // CORE TEST MUX
  // The scan side is cleared by the core reset only outside test, so a
  // reset pulse during scan cannot stop the core tree while the others shift.
  assign scan_side_rst_n = rst_core_n || scan_mode;

  clock_mux_glitchfree u_scan_mux (
    .clk_a    (rate_clk),
    .clk_b    (clk_scan),
    .rst_a_n  (rst_core_n),
    .rst_b_n  (scan_side_rst_n),
    .select_b (scan_mode),
    .clk_out  (core_clk)
  );

  // SAMPLE AND FABRIC TEST MUXES
  clock_mux u_smp_mux (
    .clk_0   (clk_smp),
    .clk_1   (clk_scan),
    .select  (scan_mode),
    .clk_out (smp_clk)
  );

  clock_mux u_fab_mux (
    .clk_0   (clk_fab),
    .clk_1   (clk_scan),
    .select  (scan_mode),
    .clk_out (fab_clk)
  );

  // RESET SYNCHRONIZERS
  assign fifo_rst_n = rst_core_n && rst_smp_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_core_fifo_reset (
    .clk        (core_clk),
    .rst_n      (fifo_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_fifo_rst_n)
  );

  reset_sync u_smp_reset (
    .clk        (smp_clk),
    .rst_n      (rst_smp_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (smp_rst_n)
  );

  reset_sync u_smp_fifo_reset (
    .clk        (smp_clk),
    .rst_n      (fifo_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (smp_fifo_rst_n)
  );

  reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n      (rst_fab_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fab_rst_n)
  );

  // FABRIC VIEW OF THE CORE RESET
  // A plain synchronizer, so the AHB slave sees the core reset change only at
  // fab_clk edges, in both directions. It has no scan bypass, and in test it
  // follows rst_core_n two clk_scan edges late.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_fab_core_sync (
    .clk   (fab_clk),
    .rst_n (rst_fab_n),
    .d     (rst_core_n),
    .q     (fab_core_rst_n)
  );

endmodule
