// Lag correlator of one unit: 32 lag cells in a row and their dump chain.
module lag_corr #(
  parameter int UNIT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0]          slot_phase,
  input  logic                word_epoch,     // FIFO output register, for the latency checks
  input  logic                word_valid,

  input  logic [3:0][3:0]     wiped_i,
  input  logic [3:0][3:0]     wiped_q,
  input  logic [3:0]          wiped_strobe,
  input  logic [3:0][31:0]    code_window,    // one window per local beam

  input  logic                dump_shift,
  output logic                dump_loaded,
  output logic [15:0]         dump_head_i,
  output logic [15:0]         dump_head_q
);

  localparam int LAGS = 32;

  // CODE SELECT
  // The sample copies hold local beam (slot_phase - 1) mod 4, so the window
  // of the beam in slot_phase is registered for the next cycle.
  logic [LAGS-1:0] code_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_now <= '0;
    end else begin
      code_now <= code_window[slot_phase];
    end
  end

  // LAG ROW
  // Copy k of the stage 5 register drives lags 8k to 8k + 7. The dump chain
  // runs from lag 0 to lag 31, whose last register is the head.
  logic [15:0] chain_i [LAGS+1];
  logic [15:0] chain_q [LAGS+1];

  assign chain_i[0] = '0;
  assign chain_q[0] = '0;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    lag_cell u_cell (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .sample_i    (wiped_i[lag/8]),
      .sample_q    (wiped_q[lag/8]),
      .strobe      (wiped_strobe[lag/8]),
      .code        (code_now[lag]),
      .dump_shift  (dump_shift),
      .chain_in_i  (chain_i[lag]),
      .chain_in_q  (chain_q[lag]),
      .chain_out_i (chain_i[lag+1]),
      .chain_out_q (chain_q[lag+1])
    );
  end

  assign dump_head_i = chain_i[LAGS];
  assign dump_head_q = chain_q[LAGS];

  // DUMP LOADED
  // Local beam 3 of a strobe word is the last to load, in slot phase 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_loaded <= 1'b0;
    end else begin
      dump_loaded <= wiped_strobe[3] && (slot_phase == 2'd3);
    end
  end

  // LATENCY CHECKS
  // A strobe word in the FIFO output register reaches the strobe copies of
  // local beam j in cycle 4 + j. The lag cells then clear that beam's
  // accumulators, which hold the word's first term from cycle 6 + j, as each
  // cell checks.
  //
  // The clock stops in a core reset and restarts two edges before the
  // release. The checks that follow a strobe on from the FIFO register need
  // rst_n high at this edge and at each edge back to it, or they would expect
  // a strobe that the reset has flushed. The beam checks all take the window
  // of beam 3.
  logic [1:0] clear_beam;
  logic       strobe_in_fifo;

  assign clear_beam     = slot_phase;
  assign strobe_in_fifo = (slot_phase == 2'd0) && word_valid && word_epoch;

  for (genvar beam = 0; beam < 4; beam++) begin : g_latency
    assert property (@(posedge clk) disable iff (!rst_n)
      rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) &&
      $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) &&
      $past(strobe_in_fifo, 4 + beam) |-> (wiped_strobe == 4'hf) && (clear_beam == 2'(beam)))
      else $error("unit %0d beam %0d: strobe late for its accumulators in cycle %0d", UNIT, beam, 6 + beam);

    assert property (@(posedge clk) disable iff (!rst_n)
      (wiped_strobe != 4'h0) && (clear_beam == 2'(beam)) |-> $past(strobe_in_fifo, 4 + beam))
      else $error("unit %0d beam %0d: accumulators restarted without a strobe %0d cycles before", UNIT, beam, 6 + beam);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) &&
    $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) &&
    $past(strobe_in_fifo, 8) |-> dump_loaded)
    else $error("unit %0d: dump_loaded missing 8 cycles after the strobe", UNIT);

endmodule
