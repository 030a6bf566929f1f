// Four-state run of the RTL from power-up through reset and a few bus accesses.
`timescale 1ns / 1ps

module reset_xcheck_tb #(
  parameter int BEAMS = 8
);

  localparam realtime CORE_PERIOD = 6.109;
  localparam realtime SMP_PERIOD = 24.437;
  localparam realtime FAB_PERIOD = 10.0;
  localparam int WAIT_LIMIT = 200;

  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_CTRL = 14'h0004;
  localparam logic [13:0] REG_EPOCH_WORDS = 14'h0008;
  localparam logic [13:0] REG_STATUS = 14'h0018;
  localparam logic [13:0] REG_LOAD_AT = 14'h0034;
  localparam logic [13:0] MODEL_BASE = 14'h0200;
  localparam logic [13:0] READOUT_BASE = 14'h2000;
  localparam logic [13:0] NO_REGION = 14'h0100;

  // Power-up: every input but the clocks is unknown until the resets act.
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         clk_scan = 1'b0;
  logic         clk_smp = 1'b0;
  logic         rst_smp_n = 1'bx;
  logic [127:0] smp_data = 'x;
  logic         smp_epoch = 1'bx;
  logic         clk_fab = 1'b0;
  logic         rst_fab_n = 1'bx;
  logic         ahb_hsel = 1'bx;
  logic [13:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_mode = 1'bx;
  logic         scan_en = 1'bx;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

`ifdef NETLIST
  dunajec_bf dut (.*);
`else
  dunajec_bf #(.BEAMS(BEAMS)) dut (.*);
`endif

  string bad_case;
  int errors = 0;
  int unknown_samples = 0;
  int samples = 0;
  int accesses = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;
  always #(FAB_PERIOD / 2.0) clk_fab = !clk_fab;

  // CONTROL OUTPUTS
  // Sampled in the middle of each fabric cycle, from the third fabric edge
  // after the resets are asserted to the end of the run. The interface
  // (section "AHB-Lite slave") defines the slave's outputs from that edge of
  // a fabric reset on, since they take the reset synchronously.
  bit monitor_on = 1'b0;

  always @(negedge clk_fab) begin
    if (monitor_on) begin
      samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq, scan_out})) begin
        unknown_samples++;
        fail($sformatf("unknown output: hreadyout %b hresp %b irq %b scan_out %b",
                       ahb_hreadyout, ahb_hresp, irq, scan_out));
      end
    end
  end

  // BUS ACCESS
  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic response);
    int waited;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #1;
    drive_idle();
    ahb_hwdata = write ? data : '0;
    waited = 0;
    forever begin
      @(negedge clk_fab);
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("access to 0x%04h not answered in %0d cycles", address, WAIT_LIMIT));
        break;
      end
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    accesses++;
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic response;
    access(1'b0, address, '0, data, response);
    if (response !== 1'b0) fail($sformatf("read of %s answered with hresp %b", name, response));
    else if ($isunknown(data)) fail($sformatf("read of %s gives unknown data %h", name, data));
    else if (data !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic expect_write(input logic [13:0] address, input logic [31:0] data, input string name);
    logic [31:0] ignored;
    logic response;
    access(1'b1, address, data, ignored, response);
    if (response !== 1'b0) fail($sformatf("write of %s answered with hresp %b", name, response));
  endtask

  task automatic expect_error(input logic [13:0] address);
    logic [31:0] ignored;
    logic response;
    access(1'b0, address, '0, ignored, response);
    if (response !== 1'b1) fail($sformatf("read of 0x%04h answered with hresp %b, not ERROR", address, response));
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    logic response;
    if (!$value$plusargs("bad=%s", bad_case)) bad_case = "";

    // Power-up, then every reset asserted with the clocks running
    #(3.0 * FAB_PERIOD + 1.3);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    if (bad_case != "no_fab_reset") rst_fab_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_data = '0;
    smp_epoch = 1'b0;
    ahb_hwdata = '0;
    drive_idle();
    repeat (3) @(posedge clk_fab);
    monitor_on = 1'b1;

    // Releases at unrelated phases
    repeat (6) @(posedge clk_core);
    #0.7 rst_core_n = 1'b1;
    repeat (3) @(posedge clk_smp);
    #2.1 rst_smp_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    #3.3 rst_fab_n = 1'b1;
    repeat (20) @(posedge clk_fab);

    // Registers, the model memory, the readout and a refused access
    expect_read(REG_ID, {16'h4442, 8'(BEAMS), 8'h02}, "ID");
    expect_read(REG_CTRL, 32'h0, "CTRL");
    expect_read(REG_EPOCH_WORDS, 32'd40920, "EPOCH_WORDS");
    expect_read(REG_STATUS, 32'h0, "STATUS");
    expect_write(REG_LOAD_AT, 32'h1234_5678, "LOAD_AT");
    expect_read(REG_LOAD_AT, 32'h1234_5678, "LOAD_AT");
    expect_write(REG_CTRL, 32'h8, "CTRL");
    expect_read(REG_CTRL, 32'h8, "CTRL");
    expect_write(MODEL_BASE + 14'h18, 32'hA5C3_0F96, "model word 3");
    expect_write(MODEL_BASE + 14'h1C, 32'h0001_E24B, "model word 3");
    expect_read(MODEL_BASE + 14'h18, 32'hA5C3_0F96, "model word 3");
    expect_read(MODEL_BASE + 14'h1C, 32'h0001_E24B, "model word 3");
    expect_error(NO_REGION);

    // Readout data is undefined until a map is written, so only the response is checked
    access(1'b0, READOUT_BASE, '0, data, response);
    if (response !== 1'b0) fail($sformatf("readout read answered with hresp %b", response));

    // A fabric reset alone in the middle of the run
    @(posedge clk_fab);
    #2.9 rst_fab_n = 1'b0;
    repeat (3) @(posedge clk_fab);
    #1.1 rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    expect_read(REG_LOAD_AT, 32'h1234_5678, "LOAD_AT after a fabric reset");

    // A core reset alone, which clears the registers
    @(posedge clk_core);
    #1.7 rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    #0.4 rst_core_n = 1'b1;
    repeat (20) @(posedge clk_fab);
    expect_read(REG_LOAD_AT, 32'h0, "LOAD_AT after a core reset");
    expect_read(REG_CTRL, 32'h0, "CTRL after a core reset");
    repeat (10) @(posedge clk_fab);

    if (irq !== 1'b0) fail($sformatf("irq is %b with no map ready", irq));
    $display("%0d accesses, %0d output samples, %0d with an unknown bit", accesses, samples, unknown_samples);
    if (errors != 0) begin
      $display("FAIL reset_xcheck: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS reset_xcheck: no unknown control output after reset, %0d accesses", accesses);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL reset_xcheck: time-out");
    $fatal(1);
  end

endmodule
