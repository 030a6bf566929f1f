// Scan shift through the eight chains of the routed netlist.
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int RANDOM_BITS = 256;
  localparam realtime INPUT_CHANGE = 10.0;   // tester drives 8 to 12 ns after the rising edge
  localparam realtime OUTPUT_STROBE = 34.0;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_scan = 1'b0;
  logic         clk_smp = 1'b0;
  logic         rst_smp_n = 1'b1;
  logic [127:0] smp_data = '0;
  logic         smp_epoch = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_fab_n = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [13:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dunajec_bf dut (.*);

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  string bad_case;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("bad=%s", bad_case)) bad_case = "";
  end

  // SCAN CLOCK
  // clk_core, clk_smp and clk_fab stay stopped, so every tree must run from
  // clk_scan through the test muxes.
  bit scan_clock_on = 1'b0;

  always begin
    #(SCAN_PERIOD / 2.0);
    if (scan_clock_on) clk_scan = !clk_scan;
  end

  // PATTERNS
  localparam int ZEROS = 0;
  localparam int ALTERNATING = 1;
  localparam int MARKER = 2;
  localparam int HOLE = 3;
  localparam int RANDOM = 4;

  function automatic int marker_place(input int chain);
    return 37 + 211 * chain;
  endfunction

  function automatic logic pattern_bit(input int kind, input int chain, input int index);
    logic [31:0] hash;
    case (kind)
      ALTERNATING: return logic'((index + chain) % 2);
      MARKER:      return logic'(index == marker_place(chain));
      HOLE:        return logic'(index != marker_place(chain) + 5);
      RANDOM: begin
        hash = 32'(index) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'hC2B2_AE35;
        return hash[13];
      end
      default:     return 1'b0;
    endcase
  endfunction

  // SHIFT AND COMPARE
  // Each cycle drives scan_in and strobes scan_out at the tester's times after
  // the rising edge, so the bit driven at cycle k must be strobed at cycle
  // k + length.
  logic sent [CHAINS][$];
  int checked [CHAINS] = '{default: 0};
  int errors [CHAINS] = '{default: 0};
  int total_errors = 0;

  task automatic shift(input int kind, input int cycles);
    logic expected;
    logic seen;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_scan);
      #(INPUT_CHANGE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(kind, chain, cycle);
        sent[chain].push_back(scan_in[chain]);
      end
      #(OUTPUT_STROBE - INPUT_CHANGE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain];
        if (sent[chain].size() > length[chain]) begin
          expected = sent[chain][sent[chain].size() - 1 - length[chain]];
          if (bad_case == "flip" && chain == 5 && checked[chain] == 1000) expected = !expected;
          if (expected !== 1'bx) begin
            checked[chain]++;
            if (seen !== expected) begin
              errors[chain]++;
              if (errors[chain] <= 4)
                $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, sent[chain].size(), seen, expected);
            end
          end
        end
      end
    end
  endtask

  // Bits already in the chains are unknown after a reset pulse.
  function automatic void forget_sent();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < sent[chain].size(); index++) sent[chain][index] = 1'bx;
  endfunction

  // TEST MODE ENTRY
  task automatic enter_test_mode();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    #(SCAN_PERIOD);
    scan_mode = 1'b1;
    #(SCAN_PERIOD);
    scan_clock_on = 1'b1;
    repeat (8) @(posedge clk_scan);
    @(negedge clk_scan);
    if (bad_case != "no_release") rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_scan);
  endtask

  task automatic pulse_core_reset();
    @(negedge clk_scan);
    #(SCAN_PERIOD / 8.0);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_scan);
    @(negedge clk_scan);
    #(SCAN_PERIOD / 8.0);
    if (bad_case != "no_release") rst_core_n = 1'b1;
  endtask

  // RUN
  initial begin
    realtime started;
    #1;
    started = $realtime;
    enter_test_mode();
    @(posedge clk_scan);
    #(INPUT_CHANGE);
    scan_en = 1'b1;

    // Alternating bits fill every chain, a marker follows
    shift(ALTERNATING, longest);
    shift(MARKER, longest);
    shift(ZEROS, longest);

    // Reset pulse in test mode, then random bits and a hole
    pulse_core_reset();
    forget_sent();
    shift(RANDOM, RANDOM_BITS);
    shift(HOLE, RANDOM_BITS);
    shift(ZEROS, longest);

    @(posedge clk_scan);
    #(INPUT_CHANGE);
    scan_en = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] < 2 * length[chain] + 2 * RANDOM_BITS) begin
        $display("chain %0d: only %0d bits checked", chain, checked[chain]);
        total_errors++;
      end
    end
    if (total_errors != 0) begin
      $display("FAIL scan_shift: %0d bits wrong", total_errors);
      $fatal(1);
    end
    $display("PASS scan_shift: %0d chains, %0d cycles", CHAINS, int'(($realtime - started) / SCAN_PERIOD));
    $finish;
  end

endmodule
