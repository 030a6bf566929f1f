--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -51,7 +51,7 @@
   output logic             irq_level
 );
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [7:0] BEAM_COUNT = 8'(BEAMS);
   localparam logic [15:0] MIN_EPOCH_WORDS = 16'(40 * BEAMS);
 
@@ -63,6 +63,7 @@
   } handshake_state_t;
 
   logic             irq_en;
+  logic             fault_irq_en;
   handshake_state_t state;
   handshake_state_t state_next;
   logic             request;
@@ -168,6 +169,7 @@
       rate <= 1'b0;
       map_mode <= 1'b0;
       irq_en <= 1'b0;
+      fault_irq_en <= 1'b0;
       nh_sel <= 2'd0;
       epoch_words <= 16'd40920;
       map_blocks <= 12'd250;
@@ -191,6 +193,7 @@
             map_mode <= access_wdata[2];
             irq_en <= access_wdata[3];
             nh_sel <= access_wdata[5:4];
+            fault_irq_en <= access_wdata[6];
             rate_switch <= (access_wdata[1] != rate);
             map_cfg_change <= (access_wdata[2] != map_mode);
           end
@@ -246,7 +249,7 @@
     register_rdata = 32'd0;
     case (register_index)
       6'd0: register_rdata = {16'h4442, BEAM_COUNT, VERSION};
-      6'd1: register_rdata = {26'd0, nh_sel, irq_en, map_mode, rate, enable};
+      6'd1: register_rdata = {25'd0, fault_irq_en, nh_sel, irq_en, map_mode, rate, enable};
       6'd2: register_rdata = {16'd0, epoch_words};
       6'd3: register_rdata = {12'd0, map_shift, 4'd0, map_blocks};
       6'd4: register_rdata = 32'(update_pending);
@@ -267,7 +270,7 @@
     if (!rst_n) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= irq_en && map_ready;
+      irq_level <= (irq_en && map_ready) || (fault_irq_en && (|sticky));
     end
   end
 
