--- a/tb/dunajec_bf_tb.sv
+++ b/tb/dunajec_bf_tb.sv
@@ -15,6 +15,7 @@
   localparam realtime FAB_PERIOD = 10.0;
   localparam realtime SCAN_PERIOD = 40.0;
   localparam realtime SAMPLE_LEAD = 0.2;
+  localparam logic [7:0] VERSION = 8'h02;
 
   // COMMAND OPCODES
   localparam bit [7:0] OP_WRITE = 8'h01;
@@ -53,6 +54,7 @@
   localparam logic [31:0] CTRL_MAP_MODE = 32'h04;
   localparam logic [31:0] CTRL_IRQ_EN = 32'h08;
   localparam logic [31:0] CTRL_NH20 = 32'h20;
+  localparam logic [31:0] CTRL_FAULT_IRQ_EN = 32'h40;
 
   localparam logic [4:0] FLAG_OVERFLOW = 5'b00001;
   localparam logic [4:0] FLAG_UNDERFLOW = 5'b00010;
@@ -173,6 +175,8 @@
   bit rate_shadow = 1'b0;
   int epoch_words_shadow = 40920;
   longint irq_en_edge = 0;
+  bit fault_irq_en_shadow = 1'b0;
+  longint fault_irq_en_edge = -1000;
   longint release_edge = -1000;
   int last_disturb_word = -1000000;
   int core_reset_count = 0;
@@ -418,6 +422,8 @@
     rate_shadow = 1'b0;
     epoch_words_shadow = 40920;
     irq_en_edge = fab_edges;
+    if (fault_irq_en_shadow) fault_irq_en_edge = fab_edges;
+    fault_irq_en_shadow = 1'b0;
     expect_pending = 1'b0;
     fault_count_valid = 1'b0;
     maps_since_core_reset = 0;
@@ -559,6 +565,8 @@
           enable_shadow = data[0];
           rate_shadow = data[1];
           irq_en_shadow = data[3];
+          if (data[6] != fault_irq_en_shadow) fault_irq_en_edge = fab_edges;
+          fault_irq_en_shadow = data[6];
         end
         REG_EPOCH_WORDS: begin
           epoch_words_shadow = (int'(data[15:0]) < 40 * beams) ? 40 * beams : int'(data[15:0]);
@@ -782,18 +790,26 @@
   // AHB AND IRQ MONITOR
   bit monitor_data_phase = 1'b0;
   bit monitor_error_first = 1'b0;
+  bit monitor_ctrl_write = 1'b0;
   int fab_reset_samples = 0;
   logic irq_previous = 1'b0;
   int irq_rises = 0;
   realtime irq_rise_time = 0.0;
   int irq_rise_word = 0;
 
+  // A set flag may hold irq while FAULT_IRQ_EN is set, and for a few cycles after it clears.
+  function automatic bit fault_irq_possible();
+    return fault_irq_en_shadow || fab_edges <= fault_irq_en_edge + 8;
+  endfunction
+
   always @(fab_sample) begin : monitor
     logic ready_out;
     logic response;
     logic interrupt;
     bit fall_allowed;
+    bit fault_irq_ending;            // a CTRL write that sets FAULT_IRQ_EN ends at this edge
     ready_out = ahb_hreadyout;
+    fault_irq_ending = 1'b0;
     response = ahb_hresp;
     interrupt = irq;
     if (monitor_on) begin
@@ -813,6 +829,7 @@
           if (ready_out === 1'b1 && response === 1'b1 && !monitor_error_first) fail("ERROR response of one cycle");
           if (ready_out === 1'b0 && monitor_error_first) fail("ERROR response longer than two cycles");
           if (ready_out === 1'b1) begin
+            fault_irq_ending = monitor_ctrl_write && response === 1'b0 && ahb_hwdata[6] === 1'b1;
             monitor_data_phase = 1'b0;
             monitor_error_first = 1'b0;
           end else begin
@@ -822,12 +839,16 @@
           fail($sformatf("slave gives hreadyout %b hresp %b outside a transfer", ready_out, response));
         end
         if (ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) monitor_data_phase = 1'b1;
+        if (ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1)
+          monitor_ctrl_write = (ahb_hwrite === 1'b1) && (ahb_haddr == REG_CTRL);
 
         // interrupt level
         if (interrupt !== 1'b0 && interrupt !== 1'b1) fail("irq unknown");
-        if (interrupt && !irq_en_shadow && fab_edges - irq_en_edge > 8) fail("irq high with CTRL.IRQ_EN clear");
+        if (interrupt && !irq_en_shadow && fab_edges - irq_en_edge > 8 && !fault_irq_possible() && !fault_irq_ending)
+          fail("irq high with CTRL.IRQ_EN clear");
         if (interrupt && !rst_core_n && $realtime - core_assert_time > 6.0 * FAB_PERIOD) fail("irq high during the core reset");
-        if (interrupt && fab_edges >= release_edge + 4 && fab_edges < release_edge + 40)
+        if (interrupt && fab_edges >= release_edge + 4 && fab_edges < release_edge + 40 && !fault_irq_possible()
+            && !fault_irq_ending)
           fail("irq still high 4 cycles after MAP_RELEASE");
         if (interrupt && !irq_previous) begin
           irq_rises++;
@@ -837,7 +858,7 @@
         if (!interrupt && irq_previous) begin
           fall_allowed = (fab_edges <= release_edge + 4) || (fab_edges <= fab_reset_edge + 2)
                       || !rst_core_n || ($realtime - core_assert_time < 8.0 * FAB_PERIOD)
-                      || (!irq_en_shadow && fab_edges <= irq_en_edge + 8);
+                      || (!irq_en_shadow && fab_edges <= irq_en_edge + 8) || fault_irq_possible();
           if (!fall_allowed) fail("irq fell while the map was still ready");
         end
       end
@@ -938,7 +959,7 @@
       if (beams != 4 && beams != 8 && beams != 12) fail($sformatf("ID gives %0d beams", beams));
       beam_mask = (32'd1 << beams) - 1;
     end
-    if (id !== {16'h4442, 8'(beams), 8'h01}) fail($sformatf("ID reads 0x%08h", id));
+    if (id !== {16'h4442, 8'(beams), VERSION}) fail($sformatf("ID reads 0x%08h", id));
     expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
     expect_register(REG_EPOCH_WORDS, 32'hFFFF_FFFF, 32'd40920, "EPOCH_WORDS");
     expect_register(REG_MAP_CFG, 32'hFFFF_FFFF, 32'd250, "MAP_CFG");
@@ -1000,13 +1021,17 @@
   task automatic host_read(input int index, input logic [13:0] address, input logic [31:0] mask,
                            input logic [31:0] expected);
     logic [31:0] value;
+    logic [31:0] wanted;
+    // The case files were made for version 0x01, so an ID read takes the current one.
+    wanted = expected;
+    if (address == REG_ID && expected[7:0] == 8'h01) wanted[7:0] = VERSION;
     bus_acquire(1'b1);
     if (address == REG_STATUS) verify_expectation();
     reg_read(address, value);
     bus_release();
-    if ((value & mask) !== (expected & mask))
+    if ((value & mask) !== (wanted & mask))
       fail($sformatf("command %0d at word %0d: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
-                     index, driven_index, address, value, expected, mask));
+                     index, driven_index, address, value, wanted, mask));
   endtask
 
   // Starts one access in the background, to be pending when a reset falls.
@@ -1300,7 +1325,7 @@
     logic [31:0] least;
     least = 40 * beams;
     reg_write(REG_CTRL, 32'hFFFF_FFC0 | CTRL_MAP_MODE | CTRL_IRQ_EN | 32'h30);
-    expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_MAP_MODE | CTRL_IRQ_EN | 32'h30, "CTRL");
+    expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_MAP_MODE | CTRL_IRQ_EN | 32'h30 | CTRL_FAULT_IRQ_EN, "CTRL");
     reg_write(REG_CTRL, CTRL_RATE);
     expect_register(REG_CTRL, 32'hFFFF_FFFF, CTRL_RATE, "CTRL in N");
     reg_write(REG_CTRL, 32'h0);
@@ -1331,7 +1356,7 @@
     expect_register(REG_LOAD_AT, 32'hFFFF_FFFF, 32'h0, "LOAD_AT");
 
     reg_write(REG_ID, 32'h0);
-    expect_register(REG_ID, 32'hFFFF_FFFF, {16'h4442, 8'(beams), 8'h01}, "ID after a write");
+    expect_register(REG_ID, 32'hFFFF_FFFF, {16'h4442, 8'(beams), VERSION}, "ID after a write");
     reg_write(REG_ALIGNED, 32'hFFFF_FFFF);
     expect_register(REG_ALIGNED, 32'hFFFF_FFFF, 32'h0, "ALIGNED after a write");
     reg_write(REG_EPOCH_COUNT, 32'h1234_5678);
@@ -1420,7 +1445,7 @@
       #1;
     end
     drive_idle();
-    expect_register(REG_CTRL, 32'h3F, 32'h0, "CTRL after IDLE and BUSY writes");
+    expect_register(REG_CTRL, 32'h7F, 32'h0, "CTRL after IDLE and BUSY writes");
   endtask
 
   task automatic check_foreign_wait();
@@ -1428,7 +1453,7 @@
     foreign_hold = 3;
     ahb_batch(1);
     foreign_hold = 0;
-    if (xfer_rdata[0] !== {16'h4442, 8'(beams), 8'h01}) fail("ID read behind a foreign wait state is wrong");
+    if (xfer_rdata[0] !== {16'h4442, 8'(beams), VERSION}) fail("ID read behind a foreign wait state is wrong");
   endtask
 
   // Back-to-back transfers keep their order across regions.
@@ -1455,7 +1480,7 @@
     if (xfer_rdata[1][5:0] !== 6'h0C) fail($sformatf("CTRL back to back reads 0x%08h", xfer_rdata[1]));
     if (xfer_rdata[3][15:0] !== 16'd700) fail($sformatf("EPOCH_WORDS back to back reads 0x%08h", xfer_rdata[3]));
     if (xfer_rdata[5] !== pattern || xfer_rdata[12] !== pattern) fail("model word back to back reads wrong");
-    if (xfer_rdata[7] !== {16'h4442, 8'(beams), 8'h01}) fail("ID back to back reads wrong");
+    if (xfer_rdata[7] !== {16'h4442, 8'(beams), VERSION}) fail("ID back to back reads wrong");
     if (xfer_rdata[10][5:0] !== 6'h00) fail($sformatf("CTRL back to back reads 0x%08h after clearing", xfer_rdata[10]));
   endtask
 
@@ -1635,7 +1660,7 @@
     repeat (random_range(10, 30)) @(posedge clk_core);
     release_core_reset();
     reg_read(REG_ID, value);
-    if (value !== {16'h4442, 8'(beams), 8'h01}) fail("ID wrong after the core reset");
+    if (value !== {16'h4442, 8'(beams), VERSION}) fail("ID wrong after the core reset");
     check_reset_values();
   endtask
 
@@ -1693,7 +1718,7 @@
     repeat (2) @(posedge clk_scan);
     bus_read(REG_ID, value, error);
     if (error) fail({"ID read at the third scan edge after ", when, " ended with ERROR"});
-    if (value !== {16'h4442, 8'(beams), 8'h01}) fail($sformatf("ID reads 0x%08h after %s", value, when));
+    if (value !== {16'h4442, 8'(beams), VERSION}) fail($sformatf("ID reads 0x%08h after %s", value, when));
   endtask
 
   // Register and model accesses go through the core handshake, so they
@@ -1803,6 +1828,427 @@
     bus_release();
   endtask
 
+  // FAULT INTERRUPT
+  // The meet test times a FIFO reset against a STATUS write by core edges.
+  // Both take four core edges to reach the flags: from the fall of rst_smp_n
+  // through the FIFO reset synchronizer and the fault pulse, and from the
+  // handshake request, raised two fabric edges after the address phase,
+  // through the request synchronizer and the access state.
+  localparam int WRITE_EDGES = 4;
+  localparam int FIFO_RESET_EDGES = 4;
+  localparam logic [31:0] FAULT_CTRL = CTRL_ENABLE | CTRL_NH20 | CTRL_FAULT_IRQ_EN;
+
+  bit irq_hold_high = 1'b0;
+  bit irq_hold_low = 1'b0;
+  string irq_hold_reason = "";
+  bit irq_back = 1'b0;
+  longint fab_released_edge = 0;
+  realtime meet_reset_at = 0.0;
+  bit meet_reset_done = 1'b0;
+
+  always @(fab_sample) begin : irq_hold
+    if (monitor_on && rst_fab_n) begin
+      if (irq_hold_high && irq !== 1'b1) fail({"irq fell ", irq_hold_reason});
+      if (irq_hold_low && irq !== 1'b0) fail({"irq rose ", irq_hold_reason});
+    end
+  end
+
+  function automatic bit fault_test(input string name);
+    return name == "fault_irq" || name == "fault_irq_enable" || name == "fault_irq_meet" || name == "fault_irq_reset";
+  endfunction
+
+  function automatic realtime core_cycle();
+    return rate_shadow ? 2.0 * core_period : core_period;
+  endfunction
+
+  // Rising edge of clk_core, counted from the last one at or before a time.
+  function automatic realtime core_edge(input realtime origin, input int offset);
+    realtime first;
+    first = core_origin + core_period / 2.0;
+    return first + ($floor((origin - first) / core_period) + offset) * core_period;
+  endfunction
+
+  // irq as sampled before a fabric edge shows the level set at the edge before
+  // it, so the first sample past the limit must already show the new level.
+  task automatic expect_irq(input logic level, input realtime from, input realtime limit, input string what);
+    while (irq !== level) begin
+      if ($realtime > from + limit)
+        fail($sformatf("irq not %0b %0.1f ns after %s, the limit is %0.1f ns", level, $realtime - from, what, limit));
+      @(fab_sample);
+    end
+  endtask
+
+  function automatic realtime rise_limit();
+    return 4.0 * core_cycle() + 4.0 * FAB_PERIOD;
+  endfunction
+
+  // Polls STATUS until a flag shows. While the flags read clear irq must be
+  // low, and it must rise within the bound of the read that first shows one.
+  task automatic await_flags(input logic [4:0] flags, input bit rises, input int limit, input string cause);
+    logic [31:0] status;
+    logic irq_at_start;
+    for (int poll = 0; poll < limit; poll++) begin
+      irq_at_start = irq;
+      reg_read(REG_STATUS, status);
+      if (status[4:0] != 5'd0) begin
+        if (status[4:0] !== flags)
+          fail($sformatf("STATUS flags 0x%0h after %s, expected 0x%0h", status[4:0], cause, flags));
+        if (rises) expect_irq(1'b1, xfer_ended[0], rise_limit(), {"the STATUS read after ", cause});
+        return;
+      end
+      if (irq_at_start !== 1'b0) fail({"irq high with no STATUS flag set before ", cause});
+    end
+    fail({"no STATUS flag after ", cause});
+  endtask
+
+  task automatic clear_flags(input logic [4:0] flags, input logic [4:0] left, input string cause);
+    reg_write(REG_STATUS, 32'(flags));
+    if (left == 5'd0) expect_irq(1'b0, xfer_ended[0], 4.0 * FAB_PERIOD, {"the STATUS write that cleared ", cause});
+    expect_register(REG_STATUS, 32'h1F, 32'(left), {"STATUS after clearing ", cause});
+  endtask
+
+  task automatic wait_running(input string when);
+    poll_until(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, 2000, {"no run state ", when});
+  endtask
+
+  // Clears the epoch bit of the next strobe not yet launched.
+  function automatic void drop_strobe();
+    int index;
+    index = next_word + 8;
+    while ((index - SYNTHETIC_FIRST_STROBE) % synthetic_epoch != 0) index++;
+    words[index][128] = 1'b0;
+  endfunction
+
+  task automatic sample_reset_pulse();
+    @(posedge clk_smp);
+    #(random_time(0.5, sample_period() / 2.0 - 0.5));
+    rst_smp_n = 1'b0;
+    disturb();
+    repeat (random_range(2, 6)) @(posedge clk_smp);
+    release_smp_reset();
+  endtask
+
+  task automatic start_fault_stream();
+    int epochs;
+    synthetic_epoch = 40 * beams;
+    epochs = (MAX_WORDS - SYNTHETIC_FIRST_STROBE) / synthetic_epoch;
+    word_total = SYNTHETIC_FIRST_STROBE + epochs * synthetic_epoch;
+    for (int index = 0; index < word_total; index++) words[index] = synthetic_word(index);
+    check_model_memory();
+    reg_write(REG_EPOCH_WORDS, synthetic_epoch);
+    reg_write(REG_CTRL, FAULT_CTRL);
+    streaming = 1'b1;
+    wait_running("after ENABLE");
+    if (irq !== 1'b0) fail("irq high with no flag set");
+  endtask
+
+  // Every fault class raises irq through its own flag, and the write of 1
+  // that clears the flag drops it again.
+  task automatic check_fault_classes();
+    overflow_left = 24;
+    disturb();
+    await_flags(FLAG_OVERFLOW, 1'b1, 400, "a fast sample clock");
+    wait (overflow_left == 0);
+    wait_running("after the overflow");
+    clear_flags(FLAG_OVERFLOW, 5'd0, "OVERFLOW");
+
+    stall_left = 10;
+    disturb();
+    await_flags(FLAG_UNDERFLOW, 1'b1, 400, "a stopped sample clock");
+    wait_stall_end();
+    wait_running("after the underflow");
+    clear_flags(FLAG_UNDERFLOW, 5'd0, "UNDERFLOW");
+
+    drop_strobe();
+    await_flags(FLAG_EPOCH_ERROR, 1'b1, 1000, "a missing strobe");
+    clear_flags(FLAG_EPOCH_ERROR, 5'd0, "EPOCH_ERROR");
+
+    sample_reset_pulse();
+    await_flags(FLAG_FIFO_RESET, 1'b1, 400, "a sample reset");
+    wait_running("after the sample reset");
+    clear_flags(FLAG_FIFO_RESET, 5'd0, "FIFO_RESET");
+
+    // The core clock stops while the mux switches, so the flag may set after
+    // the CTRL write has ended.
+    reg_write(REG_CTRL, FAULT_CTRL | CTRL_RATE);
+    smp_rate_n = 1'b1;
+    disturb();
+    await_flags(FLAG_RESTART, 1'b1, 400, "a rate switch to N");
+    wait_running("in N");
+    clear_flags(FLAG_RESTART, 5'd0, "RESTART in N");
+    reg_write(REG_CTRL, FAULT_CTRL);
+    smp_rate_n = 1'b0;
+    disturb();
+    await_flags(FLAG_RESTART, 1'b1, 400, "a rate switch to W");
+    wait_running("back in W");
+    clear_flags(FLAG_RESTART, 5'd0, "RESTART in W");
+
+    reg_write(REG_CTRL, FAULT_CTRL & ~CTRL_ENABLE);
+    expect_irq(1'b1, xfer_ended[0], rise_limit(), "ENABLE cleared while running");
+    expect_register(REG_STATUS, STATUS_RUNNING | 32'h1F, 32'(FLAG_RESTART), "STATUS after ENABLE cleared");
+    reg_write(REG_CTRL, FAULT_CTRL);
+    wait_running("after ENABLE set again");
+    clear_flags(FLAG_RESTART, 5'd0, "RESTART after ENABLE cleared");
+
+    // two flags, cleared one at a time
+    drop_strobe();
+    await_flags(FLAG_EPOCH_ERROR, 1'b1, 1000, "a second missing strobe");
+    reg_write(REG_CTRL, FAULT_CTRL & ~CTRL_ENABLE);
+    expect_register(REG_STATUS, 32'h1F, 32'(FLAG_EPOCH_ERROR | FLAG_RESTART), "STATUS with two flags");
+    irq_hold_reason = "with RESTART still set";
+    irq_hold_high = 1'b1;
+    clear_flags(FLAG_EPOCH_ERROR, FLAG_RESTART, "EPOCH_ERROR alone");
+    wait_fabric(12);
+    irq_hold_high = 1'b0;
+    clear_flags(FLAG_RESTART, 5'd0, "the last flag");
+    reg_write(REG_CTRL, FAULT_CTRL);
+    wait_running("after two flags");
+  endtask
+
+  // With FAULT_IRQ_EN clear irq follows MAP_READY alone. Setting FAULT_IRQ_EN
+  // over a set flag raises irq, and clearing it drops irq again.
+  task automatic check_fault_enable();
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_NH20);
+    irq_hold_reason = "with a flag set and both interrupt enables clear";
+    irq_hold_low = 1'b1;
+    drop_strobe();
+    await_flags(FLAG_EPOCH_ERROR, 1'b0, 1000, "a missing strobe with FAULT_IRQ_EN clear");
+    wait_fabric(12);
+    irq_hold_low = 1'b0;
+
+    reg_write(REG_CTRL, FAULT_CTRL);
+    expect_irq(1'b1, xfer_ended[0], 4.0 * FAB_PERIOD, "FAULT_IRQ_EN set over a flag");
+    wait_fabric(4);
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_NH20);
+    expect_irq(1'b0, xfer_ended[0], 4.0 * FAB_PERIOD, "FAULT_IRQ_EN cleared over a flag");
+
+    // a map, with the flag still set
+    reg_write(REG_MAP_CFG, 32'h0000_0001);
+    loaded_beams = 32'hDF & beam_mask;
+    reg_write(REG_BEAM_UPDATE, loaded_beams);
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_NH20 | CTRL_IRQ_EN);
+    await_map("with a flag set and FAULT_IRQ_EN clear");
+    reg_write(REG_MAP_CFG, 32'h0000_0001);
+    reg_write(REG_MAP_RELEASE, 32'h1);
+    expect_irq(1'b0, xfer_ended[0], 4.0 * FAB_PERIOD, "MAP_RELEASE with a flag set and FAULT_IRQ_EN clear");
+    expect_register(REG_STATUS, STATUS_MAP_READY | 32'h1F, 32'(FLAG_EPOCH_ERROR), "STATUS after MAP_RELEASE");
+
+    // both sources: the flag holds irq over the next map and its release
+    reg_write(REG_CTRL, FAULT_CTRL | CTRL_IRQ_EN);
+    expect_irq(1'b1, xfer_ended[0], 4.0 * FAB_PERIOD, "FAULT_IRQ_EN set over a flag with IRQ_EN set");
+    irq_hold_reason = "with a flag set and FAULT_IRQ_EN set";
+    irq_hold_high = 1'b1;
+    poll_until(REG_STATUS, STATUS_MAP_READY, STATUS_MAP_READY, 3000, "no second map published");
+    reg_write(REG_MAP_CFG, 32'h0000_0001);
+    reg_write(REG_MAP_RELEASE, 32'h1);
+    wait_fabric(12);
+    irq_hold_high = 1'b0;
+    expect_register(REG_STATUS, STATUS_MAP_READY, 32'h0, "STATUS.MAP_READY after MAP_RELEASE");
+    clear_flags(FLAG_EPOCH_ERROR, 5'd0, "EPOCH_ERROR after the release");
+    reg_write(REG_CTRL, FAULT_CTRL);
+  endtask
+
+  // Polls STATUS until a map is ready. irq must stay low until then, and
+  // rise within the bound of the read that shows the map.
+  task automatic await_map(input string when);
+    logic [31:0] status;
+    logic irq_at_start;
+    for (int poll = 0; poll < 3000; poll++) begin
+      irq_at_start = irq;
+      reg_read(REG_STATUS, status);
+      if ((status & STATUS_MAP_READY) != 0) begin
+        expect_irq(1'b1, xfer_ended[0], rise_limit(), {"a map published ", when});
+        return;
+      end
+      if (irq_at_start !== 1'b0) fail({"irq high before a map was published ", when});
+    end
+    fail({"no map published ", when});
+  endtask
+
+  // A write of 1 to clear FIFO_RESET, with the flag set from the write's core
+  // edge minus three to plus three. From the write's own edge on the flag
+  // must stay set. Both sides are checked, so a wrong edge count fails too.
+  task automatic check_clear_meets_fault();
+    logic [31:0] status;
+    logic [31:0] faults;
+    realtime taken;
+    realtime request;
+    realtime flag_edge;
+    for (int offset = -3; offset <= 3; offset++) begin
+      reg_read(REG_FAULT_COUNT, faults);
+      wait_fabric(12);
+      @(posedge clk_fab);
+      #1;
+      taken = fab_last_edge + FAB_PERIOD;
+      request = taken + 2.0 * FAB_PERIOD;
+      flag_edge = core_edge(request, WRITE_EDGES + offset);
+      meet_reset_at = core_edge(request, WRITE_EDGES - FIFO_RESET_EDGES + offset) + core_period / 2.0;
+      meet_reset_done = 1'b0;
+      fork
+        begin
+          #(meet_reset_at - $realtime);
+          rst_smp_n = 1'b0;
+          disturb();
+          repeat (3) @(posedge clk_smp);
+          release_smp_reset();
+          meet_reset_done = 1'b1;
+        end
+      join_none
+      set_transfer(0, 1'b1, REG_STATUS, 32'(FLAG_FIFO_RESET));
+      batch_gaps = 1'b0;
+      ahb_batch(1);
+      batch_gaps = 1'b1;
+      if (batch_abandoned || xfer_error[0]) fail("STATUS write of the meet test did not complete");
+      if (xfer_taken[0] < taken - 0.01 || xfer_taken[0] > taken + 0.01)
+        fail($sformatf("STATUS write taken at %0.3f ns, planned for %0.3f ns", xfer_taken[0], taken));
+      if (offset >= 0) expect_irq(1'b1, (flag_edge > xfer_ended[0]) ? flag_edge : xfer_ended[0], rise_limit(),
+                                  $sformatf("FIFO_RESET set %0d core edges after its clearing write", offset));
+      else expect_irq(1'b0, xfer_ended[0], 4.0 * FAB_PERIOD,
+                      $sformatf("the write that cleared FIFO_RESET %0d core edges after it set", -offset));
+      wait (meet_reset_done);
+      reg_read(REG_STATUS, status);
+      if (offset >= 0 && status[4:0] !== FLAG_FIFO_RESET)
+        fail($sformatf("STATUS flags 0x%0h with FIFO_RESET set %0d core edges after its clearing write", status[4:0], offset));
+      if (offset < 0 && status[4:0] !== 5'd0)
+        fail($sformatf("STATUS flags 0x%0h with FIFO_RESET cleared %0d core edges after it set", status[4:0], -offset));
+      expect_register(REG_FAULT_COUNT, 32'hFFFF_FFFF, faults + 1, "FAULT_COUNT after the meet");
+      if (offset >= 0) clear_flags(FLAG_FIFO_RESET, 5'd0, "FIFO_RESET after the meet");
+      wait_running("after the meet");
+    end
+  endtask
+
+  // Each reset alone with a flag set, FAULT_IRQ_EN set and an access pending,
+  // then an access in the first fabric cycle after the release.
+  task automatic check_fault_resets();
+    logic [31:0] value;
+    bit error;
+    int errors;
+    drop_strobe();
+    await_flags(FLAG_EPOCH_ERROR, 1'b1, 1000, "a missing strobe");
+
+    // sample reset
+    irq_hold_reason = "in a sample reset with a flag set";
+    irq_hold_high = 1'b1;
+    start_probe(1'b0, REG_CTRL, '0);
+    @(posedge clk_smp);
+    #(random_time(0.5, sample_period() / 2.0 - 0.5));
+    rst_smp_n = 1'b0;
+    disturb();
+    wait (probe_finished);
+    if (xfer_rdata[0] !== FAULT_CTRL) fail($sformatf("CTRL reads 0x%08h during the sample reset", xfer_rdata[0]));
+    repeat (random_range(2, 6)) @(posedge clk_smp);
+    release_smp_reset();
+    bus_read(REG_CTRL, value, error);
+    if (error || value !== FAULT_CTRL) fail($sformatf("CTRL read after the sample reset: error %0b, 0x%08h", error, value));
+    expect_register(REG_STATUS, 32'h1F, 32'(FLAG_EPOCH_ERROR | FLAG_FIFO_RESET), "STATUS after the sample reset");
+    irq_hold_high = 1'b0;
+    wait_running("after the sample reset");
+
+    // fabric reset
+    start_probe(1'b0, REG_ID, '0);
+    assert_fab_reset();
+    wait (probe_finished);
+    repeat (random_range(3, 6)) @(posedge clk_fab);
+    if (irq !== 1'b0) fail("irq high in the fabric reset");
+    release_fab_reset();
+    fab_released_edge = fab_edges;
+    irq_back = 1'b0;
+    fork
+      begin
+        while (irq !== 1'b1) begin
+          if (fab_edges > fab_released_edge + 10) fail("irq did not return after the fabric reset with a flag set");
+          @(posedge clk_fab);
+        end
+        irq_back = 1'b1;
+      end
+    join_none
+    bus_read(REG_CTRL, value, error);
+    if (error || batch_abandoned || value !== FAULT_CTRL)
+      fail($sformatf("CTRL read in the first cycle after the fabric reset: error %0b, 0x%08h", error, value));
+    if (xfer_waits[0] == 0) fail("CTRL read after the fabric reset had no wait states");
+    wait (irq_back);
+    expect_register(REG_STATUS, 32'h1F, 32'(FLAG_EPOCH_ERROR | FLAG_FIFO_RESET), "STATUS after the fabric reset");
+
+    // core reset
+    start_probe(1'b0, REG_EPOCH_COUNT, '0);
+    assert_core_reset();
+    expect_irq(1'b0, core_assert_time, 6.0 * FAB_PERIOD, "the core reset");
+    wait (probe_finished);
+    if (!xfer_error[0]) fail("register read pending at the core reset completed");
+    repeat (random_range(10, 30)) @(posedge clk_core);
+    release_core_reset();
+    errors = 0;
+    forever begin
+      bus_read(REG_CTRL, value, error);
+      if (!error) break;
+      errors++;
+      if (errors > 20) fail("register reads refused long after the core reset");
+    end
+    if (errors == 0) fail("CTRL read in the first cycle after the core reset completed");
+    if (value !== 32'h0) fail($sformatf("CTRL reads 0x%08h after the core reset", value));
+    expect_register(REG_STATUS, 32'h1F, 32'h0, "STATUS after the core reset");
+    if (irq !== 1'b0) fail("irq high after the core reset");
+
+    // FAULT_IRQ_EN left clear by the reset
+    reg_write(REG_EPOCH_WORDS, synthetic_epoch);
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_NH20);
+    wait_running("after the core reset");
+    irq_hold_reason = "on a fault after the core reset";
+    irq_hold_low = 1'b1;
+    drop_strobe();
+    await_flags(FLAG_EPOCH_ERROR, 1'b0, 1000, "a missing strobe after the core reset");
+    wait_fabric(12);
+    irq_hold_low = 1'b0;
+  endtask
+
+  task automatic run_fault_test(input string name);
+    bus_acquire(1'b1);
+    start_fault_stream();
+    if (name == "fault_irq") check_fault_classes();
+    if (name == "fault_irq_enable") check_fault_enable();
+    if (name == "fault_irq_meet") check_clear_meets_fault();
+    if (name == "fault_irq_reset") check_fault_resets();
+    bus_release();
+  endtask
+
+  // The stream stops 16 sample periods ahead of the reset, because a strobe
+  // in the last cycles before a short core reset trips the lag units' check
+  // of dump_loaded after the release. Pending fault expectations are dropped
+  // with the shadows, as at the end of a run. The stream counters are cleared
+  // only after the reset, since a word counted at a sample edge is launched
+  // a few ns later.
+  task automatic restart_from_reset(input string name);
+    case_name = name;
+    streaming = 1'b0;
+    repeat (16) @(posedge clk_smp);
+    core_reset_shadows();
+    release_edge = -1000;
+    power_on_reset();
+
+    next_word = 0;
+    driven_index = -1;
+    stream_done = 1'b0;
+    strobes_driven = 0;
+    last_strobe_word = -1;
+    regular_gaps = 0;
+    last_disturb_word = -1000000;
+
+    bus_acquire(1'b1);
+    check_reset_values();
+    bus_release();
+  endtask
+
+  // The ahb run goes on with the fault tests, each from a reset of all three
+  // domains.
+  task automatic run_fault_tests();
+    string names [4];
+    names = '{"fault_irq", "fault_irq_enable", "fault_irq_meet", "fault_irq_reset"};
+    foreach (names[index]) begin
+      restart_from_reset(names[index]);
+      run_fault_test(names[index]);
+    end
+  endtask
+
   // SETUP
   function automatic bit file_exists(input string path);
     int handle;
@@ -1841,6 +2287,8 @@
   function automatic realtime watchdog_limit();
     realtime limit;
     limit = 200000.0;
+    if (fault_test(test_name)) limit = 500000.0;
+    if (test_name == "ahb") limit = 600000.0;
     if (!synthetic) begin
       limit = 100000.0 + 1.5 * word_total * 8.0 * core_period;
       for (int index = 0; index < command_total; index++)
@@ -1887,7 +2335,7 @@
       lags_failed[beam] = '0;
     end
 
-    if (test_name == "ahb" || test_name == "scan_entry") begin
+    if (test_name == "ahb" || test_name == "scan_entry" || fault_test(test_name)) begin
       synthetic = 1'b1;
       case_name = test_name;
     end else begin
@@ -1912,8 +2360,11 @@
 
     if (test_name == "scan_entry") begin
       run_scan_entry_test();
+    end else if (fault_test(test_name)) begin
+      run_fault_test(test_name);
     end else if (synthetic) begin
       run_ahb_test();
+      run_fault_tests();
     end else begin
       streaming = 1'b1;
       fork
