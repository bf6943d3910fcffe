--- a/rtl/top/fe_wr.sv
+++ b/rtl/top/fe_wr.sv
@@ -29,6 +29,7 @@
   logic [23:0] sample_data;
 
   logic        enable_sync;
+  logic [7:0]  win_copy;
   logic        bist_sync;
   logic        bist_last;
   logic        idle_sync;
@@ -121,6 +122,16 @@
     .q(ack_sync)
   );
 
+  // Copy the window only while the synchronized enable is low, so that neither a write nor a reset
+  // of the AXI domain can change it under an enabled carrier
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      win_copy <= '0;
+    end else if (!enable_sync) begin
+      win_copy <= win;
+    end
+  end
+
   // Keep port A idle from the BIST copy's change until one cycle after it
   assign bist_block = bist_sync || bist_last;
 
@@ -145,7 +156,7 @@
   // Place the sample
   assign write_slot = accept ? free_slot : burst_slot;
   assign write_count = accept ? 8'd0 : burst_count;
-  assign write_win = accept ? win : slot_win[burst_slot];
+  assign write_win = accept ? win_copy : slot_win[burst_slot];
   assign count_next = write_count + 8'd1;
 
   // The slot bound stops a WIN above 170 from writing into the next slot
@@ -218,7 +229,7 @@
         end
         if (accept && free_slot == 2'(slot)) begin
           slot_num[slot] <= next_num;
-          slot_win[slot] <= win;
+          slot_win[slot] <= win_copy;
         end
       end
     end
--- a/rtl/top/regs.sv
+++ b/rtl/top/regs.sv
@@ -58,7 +58,7 @@
   localparam logic [15:0] ADDR_LANE2_STAT = 16'h048;
   localparam logic [15:0] ADDR_LANE3_STAT = 16'h04C;
 
-  localparam logic [31:0] ID_VALUE = 32'h1A3D0001;
+  localparam logic [31:0] ID_VALUE = 32'h1A3D0002;
   localparam logic [7:0] WIN_RESET = 8'd156;
 
   logic        accept_rst_n;
@@ -73,6 +73,7 @@
   logic        write_full;
   logic        write_mapped;
   logic        read_mapped;
+  logic        win_locked;
   logic [31:0] read_value;
   logic [6:0]  event_toggle;
   logic [6:0]  event_seen;
@@ -143,6 +144,10 @@
     endcase
   end
 
+  // A window is locked while its carrier is enabled
+  assign win_locked = (aw_addr == ADDR_WIN0 && carrier_enable[0])
+                   || (aw_addr == ADDR_WIN1 && carrier_enable[1]);
+
   // Configuration registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -154,8 +159,16 @@
     end else if (write_go && write_full) begin
       case (aw_addr)
         ADDR_CTRL: carrier_enable <= w_beat[1:0];
-        ADDR_WIN0: win0 <= w_beat[7:0];
-        ADDR_WIN1: win1 <= w_beat[7:0];
+        ADDR_WIN0: begin
+          if (!carrier_enable[0]) begin
+            win0 <= w_beat[7:0];
+          end
+        end
+        ADDR_WIN1: begin
+          if (!carrier_enable[1]) begin
+            win1 <= w_beat[7:0];
+          end
+        end
         ADDR_IRQ_ENABLE: irq_enable <= w_beat[6:0];
         ADDR_DESC0, ADDR_DESC1: desc_wdata <= w_beat[29:0];
         default: ;
@@ -212,14 +225,15 @@
     end
   end
 
-  // Write response, OKAY or SLVERR, so only bit 1 is stored
+  // Write response, OKAY or SLVERR, so only bit 1 is stored; a locked window answers SLVERR whatever
+  // its strobes
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       s_axi_bvalid <= 1'b0;
       s_axi_bresp[1] <= 1'b0;
     end else if (!s_axi_bvalid) begin
       s_axi_bvalid <= write_go;
-      s_axi_bresp[1] <= !write_mapped;
+      s_axi_bresp[1] <= !write_mapped || win_locked;
     end else if (s_axi_bready) begin
       s_axi_bvalid <= 1'b0;
     end
--- a/rtl/top/tap.sv
+++ b/rtl/top/tap.sv
@@ -41,7 +41,7 @@
   localparam logic [3:0] MBIST_CTRL = 4'b1001;
   localparam logic [3:0] MBIST_STATUS = 4'b1010;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A3DE001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A3DE001;
 
   tap_state_t        state;
   tap_state_t        next_state;
