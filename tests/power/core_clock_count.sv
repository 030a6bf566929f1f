// Counts the core clock's edges in a bench run and times the switch to N and the run state.
module core_clock_count;

  longint edges = 0;
  longint edges_before_n = 0;
  longint edges_running = 0;
  realtime switch_to_n = -1.0;
  realtime first_running = -1.0;
  realtime last_running = -1.0;

  always @(posedge dunajec_bf_tb.dut.core_clk) begin
    edges++;
    if (switch_to_n < 0.0) edges_before_n++;
    if (dunajec_bf_tb.dut.u_sample_ingress.running) begin
      edges_running++;
      if (first_running < 0.0) first_running = $realtime;
      last_running = $realtime;
    end
  end

  always @(posedge dunajec_bf_tb.dut.rate)
    if (switch_to_n < 0.0) switch_to_n = $realtime;

  final begin
    $display("COUNT core edges %0d, before N %0d, in the run state %0d", edges, edges_before_n, edges_running);
    $display("COUNT switch to N %0.1f ns, run state %0.1f to %0.1f ns, end %0.1f ns",
             switch_to_n, first_running, last_running, $realtime);
  end

endmodule
