// Core reset against the AHB slave, its two paths driven apart around a fabric edge.
`timescale 1ns / 1ps

module ahb_reset_tb;

  localparam realtime FAB_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 6.109;
  localparam realtime HOLD = 50.0;           // reset low after the later of the two paths
  localparam int POINTS = 14;                // fabric edges after the address phase, 0 for the last
  localparam int WAIT_LIMIT = 60;
  localparam int REACH_EDGES = 3;            // clk_fab edges from the fall to the slave taking it

  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_LOAD_AT = 14'h0034;
  localparam logic [31:0] ID_VALUE = {16'h4442, 8'd8, 8'h02};

  localparam int CORE_FIRST = 0;
  localparam int FABRIC_FIRST = 1;
  localparam int TOGETHER = 2;

  logic clk_fab = 1'b0;
  logic clk_osc = 1'b0;
  logic clk_core = 1'b0;
  logic core_run = 1'b0;
  logic rst_fab_n = 1'b0;
  logic fabric_core_n = 1'b0;                // the fabric side's raw core reset
  logic core_side_n = 1'b0;                  // the register bank's reset

  logic         ahb_hsel = 1'b0;
  logic [13:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         fab_clk;
  logic         fab_rst_n;
  logic         fab_core_rst_n;
  logic         hs_req;
  logic         hs_write;
  logic [7:0]   hs_addr;
  logic [31:0]  hs_wdata;
  logic         hs_ack;
  logic         hs_idle;
  logic         hs_alive;
  logic [31:0]  hs_rdata;
  logic         irq_level;
  logic [31:0]  load_at;

  // CLOCKS
  // The core clock stops low while the register bank is in reset, as the
  // rate mux stops it in the block.
  always #(FAB_PERIOD / 2.0) clk_fab = !clk_fab;
  always #(CORE_PERIOD / 2.0) clk_osc = !clk_osc;
  always @(clk_osc) clk_core = clk_osc && core_run;

  // DESIGN
  clock_reset u_clock_reset (
    .clk_core        (1'b0),
    .rst_core_n      (fabric_core_n),
    .clk_scan        (1'b0),
    .clk_smp         (1'b0),
    .rst_smp_n       (1'b1),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .scan_mode       (1'b0),
    .rate_sel        (1'b0),
    .core_clk        (),
    .smp_clk         (),
    .fab_clk         (fab_clk),
    .core_rst_n      (),
    .core_fifo_rst_n (),
    .smp_rst_n       (),
    .smp_fifo_rst_n  (),
    .fab_rst_n       (fab_rst_n),
    .fab_core_rst_n  (fab_core_rst_n)
  );

  ahb_slave u_slave (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .core_rst_n    (fab_core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_idle       (hs_idle),
    .hs_alive      (hs_alive),
    .hs_rdata      (hs_rdata),
    .irq_level     (irq_level),
    .readout_en    (),
    .readout_addr  (),
    .readout_rdata ('0)
  );

  reg_bank #(
    .BEAMS (8)
  ) u_bank (
    .clk              (clk_core),
    .rst_n            (core_side_n),
    .hs_req           (hs_req),
    .hs_write         (hs_write),
    .hs_addr          (hs_addr),
    .hs_wdata         (hs_wdata),
    .hs_ack           (hs_ack),
    .hs_idle          (hs_idle),
    .hs_alive         (hs_alive),
    .hs_rdata         (hs_rdata),
    .enable           (),
    .rate             (),
    .map_mode         (),
    .nh_sel           (),
    .epoch_words      (),
    .map_blocks       (),
    .map_shift        (),
    .load_at          (load_at),
    .rate_switch      (),
    .map_cfg_change   (),
    .map_release      (),
    .update_set       (),
    .update_bits      (),
    .model_req        (),
    .model_write      (),
    .model_addr       (),
    .model_wdata      (),
    .model_done       (1'b0),
    .model_rdata      ('0),
    .update_pending   ('0),
    .aligned          ('0),
    .pass_busy        (1'b0),
    .load_epoch       ('0),
    .running          (1'b0),
    .epoch_count      ('0),
    .stream_fault     (1'b0),
    .fault_overflow   (1'b0),
    .fault_underflow  (1'b0),
    .fault_epoch      (1'b0),
    .fault_fifo_reset (1'b0),
    .fault_restart    (1'b0),
    .map_ready        (1'b0),
    .map_sat          (1'b0),
    .map_valid        ('0),
    .map_published    ('0),
    .map_dropped      ('0),
    .irq_level        (irq_level)
  );

  int errors = 0;
  int cases = 0;
  int okay_reads = 0;
  int okay_writes = 0;
  int error_count = 0;
  int target_hits[3] = '{0, 0, 0};

  task automatic fail(input string message);
    $error("%s at %0.3f ns", message, $realtime);
    errors++;
  endtask

  // LOAD_AT HISTORY
  // Every value that LOAD_AT takes, with its time, tells whether a write was
  // carried out and when.
  logic [31:0] history_value[$];
  realtime     history_time[$];

  always @(load_at) begin
    history_value.push_back(load_at);
    history_time.push_back($realtime);
  end

  function automatic bit written(input logic [31:0] value, input realtime from);
    foreach (history_value[i]) begin
      if (history_value[i] === value && history_time[i] >= from) return 1'b1;
    end
    return 1'b0;
  endfunction

  // AHB MASTER
  // Up to two transfers, the second in the address phase while the first
  // ends. Outputs are sampled 1 ns before each fabric edge and inputs driven
  // 1 ns after it.
  bit          xfer_write[2];
  logic [13:0] xfer_addr[2];
  logic [31:0] xfer_wdata[2];
  bit          xfer_error[2];
  logic [31:0] xfer_rdata[2];
  realtime     xfer_taken[2];
  realtime     xfer_ended[2];
  bit          first_taken;

  task automatic run_transfers(input int count);
    int address_slot;
    int data_slot;
    int done;
    int waits;
    bit error_first;
    bit ready;
    bit response;
    logic [31:0] read_data;

    address_slot = 0;
    data_slot = -1;
    done = 0;
    waits = 0;
    error_first = 1'b0;
    first_taken = 1'b0;
    @(posedge clk_fab);
    #1;
    while (done < count) begin
      if (address_slot >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = xfer_addr[address_slot];
        ahb_hwrite = xfer_write[address_slot];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      ahb_hwdata = (data_slot >= 0 && xfer_write[data_slot]) ? xfer_wdata[data_slot] : 32'hDEAD_BEEF;
      #(FAB_PERIOD - 2.0);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge clk_fab);

      if (data_slot >= 0) begin
        if (ready) begin
          if (response && !error_first) fail($sformatf("ERROR response of one cycle for transfer %0d", data_slot));
          if (!response && error_first) fail($sformatf("ERROR response ended with OKAY for transfer %0d", data_slot));
          xfer_error[data_slot] = response;
          xfer_rdata[data_slot] = read_data;
          xfer_ended[data_slot] = $realtime;
          done++;
          error_first = 1'b0;
          waits = 0;
        end else begin
          if (error_first) fail($sformatf("ERROR response longer than two cycles for transfer %0d", data_slot));
          error_first = response;
          waits++;
          if (waits > WAIT_LIMIT) begin
            fail($sformatf("no response to transfer %0d", data_slot));
            return;
          end
        end
      end

      if (ready) begin
        data_slot = address_slot;
        if (address_slot >= 0) begin
          xfer_taken[address_slot] = $realtime;
          if (address_slot == 0) first_taken = 1'b1;
          address_slot = (address_slot + 1 < count) ? address_slot + 1 : -1;
        end
      end
      #1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic single(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] read_data);
    xfer_write[0] = write;
    xfer_addr[0] = address;
    xfer_wdata[0] = data;
    run_transfers(1);
    error = xfer_error[0];
    read_data = xfer_rdata[0];
  endtask

  // RESETS
  realtime fabric_fall;
  realtime fabric_rise;
  realtime core_rise;
  bit      release_seen;

  // The register bank's reset leaves at a core clock edge once its clock has
  // run for two cycles, as after the core reset synchronizer.
  task automatic release_core_side();
    core_run = 1'b1;
    repeat (2) @(posedge clk_osc);
    @(negedge clk_osc);
    core_side_n = 1'b1;
    core_rise = $realtime;
  endtask

  // The release has reached the fabric side three fabric edges after the
  // core raises hs_alive.
  task automatic wait_release();
    wait (hs_alive === 1'b1);
    repeat (3) @(posedge clk_fab);
  endtask

  task automatic assert_paths(input realtime at_edge, input int order, input realtime lead, input realtime lag);
    realtime first;
    realtime second;
    first = at_edge - lead;
    second = (order == TOGETHER) ? first : at_edge + lag;
    #(first - $realtime);
    if (order == FABRIC_FIRST) begin
      fabric_core_n = 1'b0;
      fabric_fall = $realtime;
    end else begin
      core_side_n = 1'b0;
      core_run = 1'b0;
    end
    if (order == TOGETHER) begin
      fabric_core_n = 1'b0;
      fabric_fall = $realtime;
    end
    #(second - $realtime);
    if (order == CORE_FIRST) begin
      fabric_core_n = 1'b0;
      fabric_fall = $realtime;
    end else if (order == FABRIC_FIRST) begin
      core_side_n = 1'b0;
      core_run = 1'b0;
    end
  endtask

  // ONE CASE
  // LOAD_AT holds a known value, then transfer 0 (a read or a write of
  // LOAD_AT) and a write of LOAD_AT behind it meet both reset paths around
  // the fabric edge a given number of edges after transfer 0's address phase.
  task automatic run_case(input int point, input int order, input bit write, input realtime lead, input realtime lag);
    logic [31:0] held_value;
    logic [31:0] value;
    logic [31:0] readback;
    realtime reach;
    realtime at_edge;
    bit error;
    string label;

    label = $sformatf("point %0d order %0d %s lead %0.1f lag %0.1f", point, order, write ? "write" : "read", lead, lag);
    held_value = $urandom() | 32'h1;
    single(1'b1, REG_LOAD_AT, held_value, error, readback);
    if (error) fail({"set-up write refused in ", label});

    history_value.delete();
    history_time.delete();
    xfer_write[0] = write;
    xfer_addr[0] = REG_LOAD_AT;
    xfer_wdata[0] = $urandom() | 32'h2;
    xfer_write[1] = 1'b1;
    xfer_addr[1] = REG_LOAD_AT;
    xfer_wdata[1] = $urandom() | 32'h4;
    release_seen = 1'b0;

    fork
      run_transfers(2);
      begin
        wait (first_taken);
        if (point > 0) begin
          at_edge = xfer_taken[0] + point * FAB_PERIOD;
        end else begin
          // transfer 0's last wait cycle, its acknowledge synchronized
          #1;
          while (!(u_slave.state == 3'd6 && u_slave.ack_sync === 1'b1) && $realtime < xfer_taken[0] + WAIT_LIMIT * FAB_PERIOD) begin
            @(posedge clk_fab);
            #1;
          end
          at_edge = $realtime - 1.0 + FAB_PERIOD;
        end
        #(at_edge - lead - 0.01 - $realtime);
        if (!write && u_slave.state == 3'd6 && u_slave.ack_sync === 1'b1) target_hits[order]++;
        assert_paths(at_edge, order, lead, lag);
        #(HOLD);
        fabric_core_n = 1'b1;
        fabric_rise = $realtime;
        release_core_side();
        wait_release();
        release_seen = 1'b1;
      end
    join
    wait (release_seen);

    // The slave takes the reset at the third fabric edge after the fall.
    reach = fabric_fall + REACH_EDGES * FAB_PERIOD;
    for (int slot = 0; slot < 2; slot++) begin
      if (xfer_taken[slot] < fabric_rise && xfer_ended[slot] > reach && !xfer_error[slot])
        fail($sformatf("transfer %0d pending at the reset ended OKAY in %s", slot, label));
      if (xfer_error[slot]) begin
        error_count++;
        if (xfer_write[slot] && written(xfer_wdata[slot], core_rise))
          fail($sformatf("write %0d ended with ERROR and was carried out after the release in %s", slot, label));
      end else if (xfer_write[slot]) begin
        okay_writes++;
        if (!written(xfer_wdata[slot], 0.0))
          fail($sformatf("write %0d ended OKAY and was lost in %s", slot, label));
      end else begin
        okay_reads++;
        if (xfer_rdata[slot] !== held_value)
          fail($sformatf("read ended OKAY with 0x%08h, not 0x%08h, in %s", xfer_rdata[slot], held_value, label));
      end
    end

    // The first access after the release completes normally.
    value = $urandom();
    single(1'b1, REG_LOAD_AT, value, error, readback);
    if (error) fail({"first write after the release refused in ", label});
    single(1'b0, REG_LOAD_AT, 32'h0, error, readback);
    if (error || readback !== value) fail($sformatf("LOAD_AT read back %0d/0x%08h after the release in %s", error, readback, label));
    single(1'b0, REG_ID, 32'h0, error, readback);
    if (error || readback !== ID_VALUE) fail($sformatf("ID read back %0d/0x%08h after the release in %s", error, readback, label));
    cases++;
  endtask

  // SWEEP
  initial begin
    int unsigned seed;
    static realtime offsets[2] = '{0.5, 2.5};

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #23;
    rst_fab_n = 1'b1;
    fabric_core_n = 1'b1;
    release_core_side();
    wait_release();
    repeat (4) @(posedge clk_fab);

    for (int point = 0; point <= POINTS; point++) begin
      for (int order = CORE_FIRST; order <= TOGETHER; order++) begin
        for (int write = 0; write < 2; write++) begin
          foreach (offsets[lead]) begin
            foreach (offsets[lag]) begin
              if (order == TOGETHER && lag > 0) continue;
              run_case(point, order, write[0], offsets[lead], offsets[lag]);
              repeat ($urandom_range(3, 0)) @(posedge clk_osc);
            end
          end
        end
      end
    end

    $display("%0d cases: %0d OKAY reads, %0d OKAY writes, %0d ERROR responses", cases, okay_reads, okay_writes, error_count);
    $display("reads with the acknowledge synchronized at the reset: core first %0d, fabric first %0d, together %0d",
             target_hits[CORE_FIRST], target_hits[FABRIC_FIRST], target_hits[TOGETHER]);
    if (target_hits[CORE_FIRST] == 0 || target_hits[FABRIC_FIRST] == 0)
      fail("no read met the reset in its last wait cycle in one of the orders");
    if (errors == 0) begin
      $display("PASS ahb_reset_tb seed %0d", seed);
    end else begin
      $error("FAIL ahb_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
