// One correlator lag with an accumulator and a dump register for each local beam.
module lag_cell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  sample_i,
  input  logic [3:0]  sample_q,
  input  logic        strobe,
  input  logic        code,

  input  logic        dump_shift,
  input  logic [15:0] chain_in_i,
  input  logic [15:0] chain_in_q,
  output logic [15:0] chain_out_i,
  output logic [15:0] chain_out_q
);

  // ACCUMULATOR RING
  // The ring turns every cycle, so position 3 always holds the beam in the
  // sample copies. A strobe, one cycle ahead of its samples, clears that
  // beam's accumulators on their way from position 2 to 3, and they restart
  // with the strobe word's term.
  logic signed [19:0] accumulator_i [4];
  logic signed [19:0] accumulator_q [4];
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;

  // Chip 1 negates the sample: invert here, add one as the carry in.
  assign term_i = 20'($signed(sample_i ^ {4{code}})) + 20'(code);
  assign term_q = 20'($signed(sample_q ^ {4{code}})) + 20'(code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 4; position++) begin
        accumulator_i[position] <= '0;
        accumulator_q[position] <= '0;
      end
    end else begin
      accumulator_i[0] <= accumulator_i[3] + term_i;
      accumulator_q[0] <= accumulator_q[3] + term_q;
      accumulator_i[1] <= accumulator_i[0];
      accumulator_q[1] <= accumulator_q[0];
      accumulator_i[2] <= accumulator_i[1];
      accumulator_q[2] <= accumulator_q[1];
      accumulator_i[3] <= strobe ? 20'sd0 : accumulator_i[2];
      accumulator_q[3] <= strobe ? 20'sd0 : accumulator_q[2];
    end
  end

  // The clock stops in a core reset and restarts two edges before the
  // release, so the check needs rst_n high at each edge of its window, or it
  // would judge a strobe that the reset has flushed.
  assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && $past(rst_n, 1) && $past(rst_n, 2) &&
    $past(strobe, 2) |-> (accumulator_i[0] == $past(term_i)) && (accumulator_q[0] == $past(term_q)))
    else $error("accumulators did not restart with the strobe word's term");

  // DUMP REGISTERS
  // The four strobe cycles shift the sums of beams 0 to 3 in at position 0,
  // which leaves beam 0 at position 3, next to the chain output. Otherwise
  // the registers move only with the chain.
  logic        dump_clk;
  logic [15:0] dump_i [4];
  logic [15:0] dump_q [4];

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (strobe | dump_shift),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 4; position++) begin
        dump_i[position] <= '0;
        dump_q[position] <= '0;
      end
    end else begin
      dump_i[0] <= strobe ? saturate_16(accumulator_i[2]) : chain_in_i;
      dump_q[0] <= strobe ? saturate_16(accumulator_q[2]) : chain_in_q;
      for (int position = 1; position < 4; position++) begin
        dump_i[position] <= dump_i[position-1];
        dump_q[position] <= dump_q[position-1];
      end
    end
  end

  assign chain_out_i = dump_i[3];
  assign chain_out_q = dump_q[3];

  // FUNCTIONS
  function automatic logic [15:0] saturate_16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
