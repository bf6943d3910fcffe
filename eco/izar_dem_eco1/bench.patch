--- a/design.json
+++ b/design.json
@@ -109,13 +109,13 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=reset_core",
-      "+test=reset_axi",
-      "+test=reset_fe",
-      "+test=reset_tap",
-      "+test=conflict",
+      "+test=reset_core +then=win_reset_core",
+      "+test=reset_axi +then=win_reset_axi",
+      "+test=reset_fe +then=win_reset_fe",
+      "+test=reset_tap +then=win_lock",
+      "+test=conflict +then=win_enable_pulse",
       "+test=reuse",
-      "+test=overflow",
+      "+test=overflow +then=win_disable",
       "+test=bist",
       "+test=bist_fault +bist_fault=u_buf1:2:5:1001,u_lane1*u_surv:255:9:1,u_bank6:1000:33:0 +bist_expect=9:2",
       "+test=bist_fault +bist_fault=u_lane0*u_mdiff:3:0:1001,u_lane1*u_surv:3:0:1001,u_lane1*u_mdiff:3:0:1001 +bist_expect=11:3",
--- a/tb/izar_dem_tb.sv
+++ b/tb/izar_dem_tb.sv
@@ -20,8 +20,8 @@
   localparam logic [15:0] BLOCKS = 16'h02C;
   localparam logic [15:0] LANE0_STAT = 16'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h1A3D_0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A3D_E001;
+  localparam logic [31:0] ID_VALUE = 32'h1A3D_0002;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A3D_E001;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [31:0] IRQ_ALL = 32'h7F;
@@ -44,6 +44,7 @@
 
   realtime period_ns = 9.434;
   string test_name = "";
+  string then_tests = "";
 
   // ports
   logic        clk_core;
@@ -689,6 +690,7 @@
     read_register(DROPS0, drops_before[0]);
     read_register(DROPS1, drops_before[1]);
     write_register(IRQ_STATUS, IRQ_ALL);
+    write_register(CTRL, 0);
     foreach (tc.config_writes[i]) begin
       write_register(address_of(tc.config_writes[i].name), tc.config_writes[i].value);
     end
@@ -1776,9 +1778,9 @@
       number_base[c] += 2;
     end
     lane_stat = value;
+    write_register(CTRL, 0);
     write_register(WIN0, 156);
     write_register(WIN1, 156);
-    write_register(CTRL, 0);
     write_register(IRQ_STATUS, IRQ_ALL);
   endtask
 
@@ -1807,6 +1809,7 @@
     $display("[%0t] test mode: carrier %0d's run starts after a core reset", $time, carrier);
 
     // positions 0 and 1, then position 3
+    write_register(CTRL, 0);
     write_register(carrier == 0 ? WIN0 : WIN1, 32'(window));
     write_register(CTRL, 32'(1) << carrier);
     for (int burst = 0; burst < 3; burst++) begin
@@ -2022,7 +2025,7 @@
     u_tap.shift(1, 4, 64'(IDCODE), data, 1);
     expect_equal("tap: IR capture with a pause", data[3:0], 4'b0001);
     u_tap.shift(0, 48, 64'h9C3B, data, 15);
-    expect_equal("tap: IDCODE with a pause", data[47:0], 48'h9C3B_1A3D_E001);
+    expect_equal("tap: IDCODE with a pause", data[47:0], 48'h9C3B_2A3D_E001);
 
     // shift through BYPASS
     u_tap.load_instruction(BYPASS);
@@ -2155,6 +2158,739 @@
     test_cases(0);
   endtask
 
+  // Window lock
+
+  // A write to WINn with CTRL bit n set must be answered SLVERR and leave WINn as it was, whatever its
+  // strobes; with the bit clear the strobe rule stands. Every line of that table is tried on both
+  // carriers with the other carrier's bit set and clear.
+  task automatic test_win_lock();
+    logic [3:0] strobes[5] = '{4'hF, 4'b1110, 4'b0111, 4'b0001, 4'b0000};
+    logic [1:0] response;
+    logic [1:0] expected;
+    logic [31:0] value;
+    bit done;
+    int base[2];
+    int next;
+    int written;
+    int ticket[3];
+
+    for (int carrier = 0; carrier < 2; carrier++) begin
+      for (int ctrl = 0; ctrl < 4; ctrl++) begin
+        foreach (strobes[s]) begin
+          // set both windows with the carriers disabled, then CTRL
+          base = '{150 + 2 * ctrl + s, 160 - ctrl - s};
+          write_register(CTRL, 0);
+          write_register(WIN0, base[0]);
+          write_register(WIN1, base[1]);
+          write_register(CTRL, ctrl);
+
+          // write the window and read it back
+          next = 148 + (7 * (4 * ctrl + s) + 5 * carrier) % 23;
+          if (next == base[carrier]) begin
+            next++;
+          end
+          u_axi.write(carrier == 0 ? WIN0 : WIN1, 32'hFFFF_FF00 | next, strobes[s], response, done);
+          expected = ctrl[carrier] ? SLVERR : OKAY;
+          written = (!ctrl[carrier] && strobes[s] == 4'hF) ? next : base[carrier];
+          expect_equal($sformatf("win_lock: WIN%0d write with CTRL %0d and strobes %b, response", carrier, ctrl,
+                                 strobes[s]), 64'({done, response}), 64'({1'b1, expected}));
+          expect_register($sformatf("win_lock: WIN%0d after a write with CTRL %0d and strobes %b", carrier, ctrl,
+                                    strobes[s]), carrier == 0 ? WIN0 : WIN1, written, 32'hFFFF_FFFF);
+          expect_register($sformatf("win_lock: WIN%0d after a write to WIN%0d with CTRL %0d", 1 - carrier,
+                                    carrier, ctrl), carrier == 0 ? WIN1 : WIN0, base[1 - carrier], 32'hFFFF_FFFF);
+          expect_register($sformatf("win_lock: CTRL after a write to WIN%0d with CTRL %0d", carrier, ctrl), CTRL,
+                          ctrl, 32'hFFFF_FFFF);
+        end
+
+        // an unmapped write stays SLVERR
+        u_axi.write(16'h03C, 32'(ctrl), 4'hF, response, done);
+        expect_equal($sformatf("win_lock: unmapped write with CTRL %0d, response", ctrl), 64'({done, response}),
+                     64'({1'b1, SLVERR}));
+      end
+    end
+
+    // The registers take one write at a time, so a WINn write right behind a CTRL write sees the new
+    // CTRL value. Both orders are posted back to back.
+    u_axi.valid_delay_max = 0;
+    for (int carrier = 0; carrier < 2; carrier++) begin
+      write_register(CTRL, 0);
+      write_register(carrier == 0 ? WIN0 : WIN1, 152);
+      ticket[0] = u_axi.post_write(CTRL, 32'(1) << carrier, 4'hF);
+      ticket[1] = u_axi.post_write(carrier == 0 ? WIN0 : WIN1, 166, 4'hF);
+      ticket[2] = u_axi.post_read(carrier == 0 ? WIN0 : WIN1);
+      u_axi.wait_write(ticket[0], response, done);
+      expect_equal($sformatf("win_lock: CTRL set ahead of a WIN%0d write, response", carrier),
+                   64'({done, response}), 64'({1'b1, OKAY}));
+      u_axi.wait_write(ticket[1], response, done);
+      expect_equal($sformatf("win_lock: WIN%0d write right behind the CTRL set, response", carrier),
+                   64'({done, response}), 64'({1'b1, SLVERR}));
+      u_axi.wait_read(ticket[2], value, response, done);
+      expect_equal($sformatf("win_lock: WIN%0d read behind the refused write", carrier),
+                   64'({done, response, value}), 64'({1'b1, OKAY, 32'd152}));
+
+      ticket[0] = u_axi.post_write(CTRL, 0, 4'hF);
+      ticket[1] = u_axi.post_write(carrier == 0 ? WIN0 : WIN1, 166, 4'hF);
+      u_axi.wait_write(ticket[0], response, done);
+      expect_equal($sformatf("win_lock: CTRL clear ahead of a WIN%0d write, response", carrier),
+                   64'({done, response}), 64'({1'b1, OKAY}));
+      u_axi.wait_write(ticket[1], response, done);
+      expect_equal($sformatf("win_lock: WIN%0d write right behind the CTRL clear, response", carrier),
+                   64'({done, response}), 64'({1'b1, OKAY}));
+      expect_register($sformatf("win_lock: WIN%0d written right behind the CTRL clear", carrier),
+                      carrier == 0 ? WIN0 : WIN1, 166, 32'hFFFF_FFFF);
+    end
+    u_axi.valid_delay_max = 3;
+
+    // the AXI reset clears CTRL, so the first write after it is taken
+    write_register(CTRL, 3);
+    pulse_axi_reset();
+    u_axi.write(WIN1, 149, 4'hF, response, done);
+    expect_equal("win_lock: WIN1 write in the first cycle after the AXI reset, response", 64'({done, response}),
+                 64'({1'b1, OKAY}));
+    expect_register("win_lock: WIN1 after the AXI reset and a write", WIN1, 149, 32'hFFFF_FFFF);
+    expect_register("win_lock: WIN0 after the AXI reset", WIN0, 156, 32'hFFFF_FFFF);
+  endtask
+
+  // The window trials below place one first-sample marker on a carrier around a change of CTRL, WINn
+  // or a reset, and judge it by what the ports show. Every taken burst must have the length that WINn
+  // held when the carrier was enabled, since the lock keeps it through each of these changes. A
+  // refused marker counts one drop at once. A taken burst of that length ends after that many
+  // samples and goes to a lane, whose status then carries the burst's number. A later marker on the
+  // disabled carrier is refused and also cuts a burst that is still open, so the drop counter then
+  // grows by two instead of one. A full trial sends the expected length in samples and finds a longer
+  // burst; a short trial sends one sample less and finds a shorter one.
+  localparam int WIN_PULSE = 0;
+  localparam int WIN_DISABLE = 1;
+  localparam int WIN_RESET_AXI = 2;
+  localparam int WIN_RESET_FE = 3;
+  localparam int WIN_RESET_CORE = 4;
+
+  localparam int MARK_REFUSE = 0;
+  localparam int MARK_ACCEPT = 1;
+  localparam int MARK_EITHER = 2;
+  localparam int MARK_RESET = 3;
+  localparam int MARK_LOST = 4;
+
+  localparam int SEEN_REFUSED = 0;
+  localparam int SEEN_COMPLETE = 1;
+  localparam int SEEN_CUT = 2;
+  localparam int SEEN_NONE = 3;
+  localparam int SEEN_ODD = 4;
+
+  // clk_fe rises and write landings
+  realtime fe_rises[$];
+  longint fe_rise_base = 0;
+  longint fe_rise_count = 0;
+  realtime fe_period = 19.231;
+  realtime write_lands[$];
+  realtime axi_edge_last = 0;
+  realtime axi_period = 18.868;
+  bit bvalid_last = 0;
+  bit bready_last = 0;
+
+  always @(posedge clk_fe) begin
+    if (fe_rises.size() > 0) begin
+      fe_period = $realtime - fe_rises[fe_rises.size() - 1];
+    end
+    fe_rises.push_back($realtime);
+    fe_rise_count++;
+    if (fe_rises.size() > 8192) begin
+      void'(fe_rises.pop_front());
+      fe_rise_base++;
+    end
+  end
+
+  // A write lands at the clk_axi edge at which its B beat rises, where the register takes it
+  always @(posedge clk_axi) begin
+    if (s_axi_bvalid === 1'b1 && (!bvalid_last || bready_last)) begin
+      write_lands.push_back(axi_edge_last);
+    end
+    bvalid_last = s_axi_bvalid === 1'b1;
+    bready_last = s_axi_bready === 1'b1;
+    if (axi_edge_last > 0) begin
+      axi_period = $realtime - axi_edge_last;
+    end
+    axi_edge_last = $realtime;
+  end
+
+  // time of a clk_fe rise by its number, predicted after the last one
+  function automatic realtime rise_time(longint number);
+    longint last;
+
+    last = fe_rise_count - 1;
+    if (number <= last) begin
+      return fe_rises[number - fe_rise_base];
+    end
+    return fe_rises[last - fe_rise_base] + (number - last) * fe_period;
+  endfunction
+
+  // number of the first clk_fe rise after a time
+  function automatic longint rise_after(realtime at);
+    longint number;
+    realtime last_time;
+
+    number = fe_rise_count - 1;
+    last_time = fe_rises[number - fe_rise_base];
+    if (at >= last_time) begin
+      return number + longint'($floor((at - last_time) / fe_period)) + 1;
+    end
+    while (number > fe_rise_base && fe_rises[number - 1 - fe_rise_base] > at) begin
+      number--;
+    end
+    return number;
+  endfunction
+
+  // CTRL history of the running trial
+  bit ctrl_first[2];
+  realtime ctrl_times[2][$];
+  bit ctrl_values[2][$];
+
+  // CTRL bit just before a clk_fe rise: 0, 1, or 2 when a change lands within 50 ps of it
+  function automatic int ctrl_before(int carrier, realtime rise);
+    int value;
+
+    value = ctrl_first[carrier];
+    foreach (ctrl_times[carrier][i]) begin
+      if (ctrl_times[carrier][i] < rise - 0.05) begin
+        value = ctrl_values[carrier][i];
+      end else if (ctrl_times[carrier][i] <= rise + 0.05) begin
+        return 2;
+      end
+    end
+    return value;
+  endfunction
+
+  // The synchronized enable that decides a marker at rise X is CTRL sampled at rise X - 2, or at
+  // rise X - 3 when the first flop resolves late
+  function automatic int enable_class(int carrier, longint rise);
+    int late;
+    int early;
+
+    late = ctrl_before(carrier, rise_time(rise - 2));
+    early = ctrl_before(carrier, rise_time(rise - 3));
+    if (late == 1 && early == 1) begin
+      return MARK_ACCEPT;
+    end
+    if (late == 0 && early == 0) begin
+      return MARK_REFUSE;
+    end
+    return MARK_EITHER;
+  endfunction
+
+  // run state
+  int win_old[2] = '{148, 170};
+  int win_new[2] = '{170, 148};
+  int burst_next[2] = '{0, 0};
+  int write_latency = 3;
+  int window_trials = 0;
+  int late_accepts[2] = '{0, 0};
+  int seen_count[5] = '{0, 0, 0, 0, 0};
+
+  // set the AXI master's timing and measure the cycles from posting a write to its landing
+  task automatic window_start();
+    int ticket;
+    logic [1:0] response;
+    bit done;
+    realtime posted;
+
+    u_axi.valid_delay_max = 0;
+    u_axi.ready_percent = 100;
+    @(posedge clk_axi);
+    #2;
+    write_lands.delete();
+    posted = axi_edge_last;
+    ticket = u_axi.post_write(IRQ_ENABLE, 0, 4'hF);
+    u_axi.wait_write(ticket, response, done);
+    write_latency = int'((write_lands[0] - posted) / axi_period);
+    $display("[%0t] window: a write posted after a clk_axi edge lands %0d cycles later", $time, write_latency);
+  endtask
+
+  // a sample with I and Q within +-amplitude
+  function automatic logic [23:0] window_sample(int amplitude);
+    return {12'($urandom_range(2 * amplitude) - amplitude), 12'($urandom_range(2 * amplitude) - amplitude)};
+  endfunction
+
+  // Drive a marker that the front end takes at clk_fe rise `rise`, then the rest of the samples
+  task automatic window_stream(int carrier, longint rise, int samples, int amplitude, output longint taken);
+    while (fe_rise_count - 1 < rise - 3) begin
+      @(posedge clk_fe);
+      #0.5;
+    end
+    stream_beat(carrier, 1, 1, window_sample(amplitude));
+    taken = fe_rise_count - 1 + 2;
+    for (int i = 1; i < samples; i++) begin
+      stream_beat(carrier, 1, 0, window_sample(amplitude));
+    end
+    stream_beat(carrier, 0, 0, 24'd0);
+  endtask
+
+  // a marker on a disabled carrier
+  task automatic window_close(bit active[2]);
+    fork
+      if (active[0]) begin
+        stream_beat(0, 1, 1, window_sample(100));
+        stream_beat(0, 0, 0, 24'd0);
+      end
+      if (active[1]) begin
+        stream_beat(1, 1, 1, window_sample(100));
+        stream_beat(1, 0, 0, 24'd0);
+      end
+    join
+  endtask
+
+  // descriptor of a burst that streams nothing
+  task automatic window_descriptors(int carrier, int number);
+    for (int k = 0; k < 2; k++) begin
+      write_register(carrier == 0 ? DESC0 : DESC1,
+                     {2'b00, 4'(number + k), 2'd0, 1'b0, 6'd43, 6'd42, 2'd1, 4'd0, 2'd0, 3'd0});
+    end
+  endtask
+
+  // Wait for a lane of each carrier to report a new status with the given tag
+  task automatic window_status(bit wanted[2], int tags[2], logic [31:0] previous[4], realtime limit,
+                               output bit seen[2]);
+    logic [31:0] value;
+    realtime start;
+    bit waiting;
+
+    seen = '{0, 0};
+    start = $realtime;
+    do begin
+      waiting = 0;
+      for (int c = 0; c < 2; c++) begin
+        for (int k = 0; k < 2 && wanted[c] && !seen[c]; k++) begin
+          read_register(LANE0_STAT + 16'(4 * (2 * c + k)), value);
+          if (value[31] && value != previous[2 * c + k] && int'(value[25:22]) == tags[c] % 16) begin
+            seen[c] = 1;
+          end
+        end
+        waiting |= wanted[c] && !seen[c];
+      end
+      if (waiting) begin
+        repeat (16) @(posedge clk_axi);
+      end
+    end while (waiting && $realtime - start < limit);
+  endtask
+
+  // names for the log
+  function automatic string window_event(int kind);
+    case (kind)
+      WIN_PULSE: return "the CTRL set";
+      WIN_DISABLE: return "the CTRL clear";
+      WIN_RESET_AXI: return "the assertion of rst_axi_n";
+      WIN_RESET_FE: return "the assertion of rst_fe_n";
+      default: return "the assertion of rst_core_n";
+    endcase
+  endfunction
+
+  function automatic string class_text(int mark);
+    case (mark)
+      MARK_REFUSE: return "must be refused";
+      MARK_ACCEPT: return "must be taken";
+      MARK_EITHER: return "may be taken or refused";
+      MARK_RESET: return "may be lost to the reset, refused or taken";
+      default: return "taken before the reset, so lost";
+    endcase
+  endfunction
+
+  function automatic string seen_text(int seen, int samples);
+    case (seen)
+      SEEN_REFUSED: return "refused";
+      SEEN_COMPLETE: return $sformatf("taken, and ended within %0d samples", samples);
+      SEEN_CUT: return $sformatf("taken, and still open after %0d samples", samples);
+      SEEN_NONE: return "neither refused nor ended";
+      default: return "counted as more drops than one marker and one burst make";
+    endcase
+  endfunction
+
+  // One trial. The kind's change is placed against clk_fe so that the marker of each active
+  // carrier is taken offset rises after the reference rise: the first after the CTRL set
+  // (WIN_PULSE), after the CTRL clear (WIN_DISABLE) or after the reset's assertion. lead picks
+  // where that change lands ahead of the next clk_fe rise.
+  task automatic window_trial(string run, int kind, int offset, int lead, bit active[2], bit full[2],
+                              output bit placed);
+    realtime windows[3][2] = '{'{18.65, 19.05}, '{9.4, 9.8}, '{2.8, 3.2}};
+    logic [31:0] drops_before[2];
+    logic [31:0] drops_taken[2];
+    logic [31:0] drops_closed[2];
+    logic [31:0] status_before[4];
+    logic [1:0] response;
+    bit done;
+    bit wanted[2];
+    bit status_seen[2];
+    int tags[2];
+    int expected[2];
+    int samples[2];
+    int amplitude;
+    int cycles;
+    int mark;
+    int seen;
+    int ok_taken;
+    longint reference;
+    longint rise[2];
+    longint taken[2];
+    realtime reset_start;
+    realtime reset_end;
+    realtime changed;
+    realtime land;
+    bit reset_kind;
+    realtime posted;
+    realtime started;
+    realtime aimed;
+    string event_name;
+    string change_name;
+
+    reset_kind = kind == WIN_RESET_FE || kind == WIN_RESET_CORE;
+    event_name = window_event(kind);
+    change_name = kind == WIN_RESET_AXI ? "the reset" : (reset_kind ? "the refused write" : "the WIN write");
+    amplitude = 200 + 37 * (window_trials % 45);
+    window_trials++;
+
+    // windows with the carriers disabled, then the enables that the kind starts from
+    write_register(CTRL, 0);
+    for (int c = 0; c < 2; c++) begin
+      if (active[c]) begin
+        write_register(c == 0 ? WIN0 : WIN1, win_old[c]);
+        expected[c] = win_old[c];
+        samples[c] = full[c] ? win_old[c] : win_old[c] - 1;
+      end
+    end
+    if (kind != WIN_PULSE) begin
+      write_register(CTRL, {30'd0, active[1], active[0]});
+    end
+    repeat (8) @(posedge clk_fe);
+    for (int c = 0; c < 2; c++) begin
+      if (active[c] && !reset_kind) begin
+        window_descriptors(c, burst_next[c]);
+      end
+      read_register(c == 0 ? DROPS0 : DROPS1, drops_before[c]);
+      ctrl_first[c] = kind != WIN_PULSE && active[c];
+      ctrl_times[c].delete();
+      ctrl_values[c].delete();
+    end
+    for (int l = 0; l < 4; l++) begin
+      read_register(LANE0_STAT + 16'(4 * l), status_before[l]);
+    end
+
+    // place the change
+    @(posedge clk_axi);
+    #2;
+    cycles = 0;
+    if (kind == WIN_PULSE || kind == WIN_DISABLE) begin
+      cycles = -1;
+      for (int m = 8; m < 90 && cycles < 0; m++) begin
+        land = axi_edge_last + (m + write_latency + (kind == WIN_PULSE ? 2 : 0)) * axi_period;
+        if (rise_time(rise_after(land)) - land >= windows[lead][0] &&
+            rise_time(rise_after(land)) - land <= windows[lead][1]) begin
+          cycles = m;
+        end
+      end
+      land = axi_edge_last + (cycles + write_latency) * axi_period;
+      reference = rise_after(land);
+      reset_start = 0;
+      reset_end = 0;
+    end else begin
+      reference = fe_rise_count + 8;
+      reset_start = rise_time(reference - 1) + fe_period - windows[lead][0];
+      reset_end = reset_start + (kind == WIN_RESET_AXI ? 3.0 * axi_period : 4.0 * fe_period);
+    end
+    for (int c = 0; c < 2; c++) begin
+      rise[c] = reference + offset - 1;
+    end
+    write_lands.delete();
+
+    fork
+      // the change
+      begin
+        case (kind)
+          WIN_PULSE, WIN_DISABLE: begin
+            int ticket[3];
+
+            repeat (cycles) @(posedge clk_axi);
+            #2;
+            posted = axi_edge_last;
+            for (int c = 0; c < 2; c++) begin
+              if (active[c]) begin
+                if (kind == WIN_PULSE) begin
+                  ticket[0] = u_axi.post_write(CTRL, 32'(1) << c, 4'hF);
+                end
+                ticket[1] = u_axi.post_write(CTRL, 0, 4'hF);
+                ticket[2] = u_axi.post_write(c == 0 ? WIN0 : WIN1, win_new[c], 4'hF);
+              end
+            end
+            for (int k = (kind == WIN_PULSE ? 0 : 1); k < 3; k++) begin
+              u_axi.wait_write(ticket[k], response, done);
+              expect_equal($sformatf("%s: response to write %0d of the change", run, k), 64'({done, response}),
+                           64'({1'b1, OKAY}));
+            end
+            for (int c = 0; c < 2; c++) begin
+              if (active[c] && write_lands.size() == (kind == WIN_PULSE ? 3 : 2)) begin
+                if (kind == WIN_PULSE) begin
+                  ctrl_times[c].push_back(write_lands[0]);
+                  ctrl_values[c].push_back(1);
+                end
+                ctrl_times[c].push_back(write_lands[write_lands.size() - 2]);
+                ctrl_values[c].push_back(0);
+                changed = write_lands[write_lands.size() - 1];
+              end
+            end
+          end
+          WIN_RESET_AXI: begin
+            #(reset_start - $realtime);
+            rst_axi_n = 0;
+            changed = $realtime;
+            for (int c = 0; c < 2; c++) begin
+              ctrl_times[c].push_back($realtime);
+              ctrl_values[c].push_back(0);
+            end
+            #(reset_end - $realtime);
+            rst_axi_n = 1;
+
+            // restore the windows in the first cycle after the reset
+            for (int c = 0; c < 2; c++) begin
+              if (active[c]) begin
+                u_axi.write(c == 0 ? WIN0 : WIN1, win_old[c], 4'hF, response, done);
+                expect_equal($sformatf("%s: WIN%0d write right after the AXI reset, response", run, c),
+                             64'({done, response}), 64'({1'b1, OKAY}));
+              end
+            end
+          end
+          default: begin
+            int ticket[2];
+
+            #(reset_start - $realtime);
+            if (kind == WIN_RESET_FE) begin
+              rst_fe_n = 0;
+            end else begin
+              rst_core_n = 0;
+            end
+
+            // try a new window while the carrier stays enabled; the core reset holds it until its end
+            for (int c = 0; c < 2; c++) begin
+              if (active[c]) begin
+                ticket[c] = u_axi.post_write(c == 0 ? WIN0 : WIN1, win_new[c], 4'hF);
+              end
+            end
+            #(reset_end - $realtime);
+            rst_fe_n = 1;
+            rst_core_n = 1;
+            changed = $realtime;
+            for (int c = 0; c < 2; c++) begin
+              if (active[c]) begin
+                u_axi.wait_write(ticket[c], response, done);
+                expect_equal($sformatf("%s: WIN%0d write with the carrier enabled around the reset, response",
+                                       run, c), 64'({done, response}), 64'({1'b1, SLVERR}));
+                changed = write_lands.size() > 0 ? write_lands[write_lands.size() - 1] : changed;
+              end
+            end
+
+            // burst numbers restart, and the queues are empty
+            repeat (10) @(posedge clk_fe);
+            for (int c = 0; c < 2; c++) begin
+              if (active[c]) begin
+                window_descriptors(c, 0);
+              end
+              if (kind == WIN_RESET_CORE) begin
+                drops_before[c] = 0;
+              end
+            end
+            for (int l = 0; l < 4; l++) begin
+              read_register(LANE0_STAT + 16'(4 * l), status_before[l]);
+            end
+          end
+        endcase
+      end
+
+      // the markers
+      if (active[0]) begin
+        window_stream(0, rise[0], samples[0], amplitude, taken[0]);
+      end
+      if (active[1]) begin
+        window_stream(1, rise[1], samples[1], amplitude, taken[1]);
+      end
+    join
+
+    // Where the change landed. The cycles from posting a write to its landing vary with the AXI
+    // master's state, so each trial's landing corrects the next trial's aim.
+    placed = 1;
+    started = reset_start;
+    if (kind == WIN_PULSE || kind == WIN_DISABLE) begin
+      started = write_lands[0];
+      aimed = write_lands[kind == WIN_PULSE ? 1 : 0];
+      write_latency = int'((started - posted) / axi_period);
+      placed = rise_time(rise_after(aimed)) - aimed >= windows[lead][0] - 0.05 &&
+               rise_time(rise_after(aimed)) - aimed <= windows[lead][1] + 0.05;
+    end
+    reference = rise_after(started);
+
+    // a refused marker counts at once
+    repeat (12) @(posedge clk_fe);
+    for (int c = 0; c < 2; c++) begin
+      read_register(c == 0 ? DROPS0 : DROPS1, drops_taken[c]);
+    end
+
+    // close with the carriers disabled
+    if (reset_kind) begin
+      write_register(CTRL, 0);
+      repeat (6) @(posedge clk_fe);
+    end
+    window_close(active);
+    repeat (20) @(posedge clk_fe);
+    for (int c = 0; c < 2; c++) begin
+      read_register(c == 0 ? DROPS0 : DROPS1, drops_closed[c]);
+    end
+
+    // wait for the status of a burst that may have ended
+    for (int c = 0; c < 2; c++) begin
+      wanted[c] = active[c] && drops_taken[c] == drops_before[c] && drops_closed[c] == drops_taken[c] + 1;
+      tags[c] = reset_kind ? 0 : burst_next[c];
+    end
+    window_status(wanted, tags, status_before, reset_kind ? 15_000 : 80_000, status_seen);
+
+    // judge each marker
+    for (int c = 0; c < 2; c++) begin
+      if (!active[c]) begin
+        continue;
+      end
+      if (drops_taken[c] == drops_before[c] + 1 && drops_closed[c] == drops_taken[c] + 1) begin
+        seen = SEEN_REFUSED;
+      end else if (drops_taken[c] == drops_before[c] && drops_closed[c] == drops_taken[c] + 2) begin
+        seen = SEEN_CUT;
+      end else if (drops_taken[c] == drops_before[c] && drops_closed[c] == drops_taken[c] + 1) begin
+        seen = status_seen[c] ? SEEN_COMPLETE : SEEN_NONE;
+      end else begin
+        seen = SEEN_ODD;
+      end
+      seen_count[seen]++;
+
+      if (reset_kind && rise_time(taken[c]) < reset_start - 0.05) begin
+        mark = MARK_LOST;
+      end else if (reset_kind && rise_time(taken[c]) <= rise_time(rise_after(reset_end) + 40)) begin
+        mark = MARK_RESET;
+      end else begin
+        mark = enable_class(c, taken[c]);
+      end
+      ok_taken = full[c] ? SEEN_COMPLETE : SEEN_CUT;
+      if (seen == ok_taken && mark == MARK_ACCEPT && rise_time(taken[c]) > changed) begin
+        late_accepts[c]++;
+      end
+
+      if ((mark == MARK_REFUSE && seen == SEEN_REFUSED) || (mark == MARK_ACCEPT && seen == ok_taken) ||
+          (mark == MARK_EITHER && (seen == SEEN_REFUSED || seen == ok_taken)) ||
+          (mark == MARK_RESET && (seen == SEEN_NONE || seen == SEEN_REFUSED || seen == ok_taken)) ||
+          (mark == MARK_LOST && seen == SEEN_NONE)) begin
+        pass();
+      end else begin
+        fail($sformatf("%s: carrier %0d, marker at clk_fe rise %0d after %s (%s), window %0d: %s", run, c,
+                       taken[c] - reference + 1, event_name, class_text(mark), expected[c],
+                       seen_text(seen, samples[c])));
+      end
+      $display("[%0t] %s: carrier %0d, marker at clk_fe rise %0d after %s, %0.3f ns after %s, %s: %s", $time, run,
+               c, taken[c] - reference + 1, event_name, rise_time(taken[c]) - changed, change_name, class_text(mark),
+               seen_text(seen, samples[c]));
+
+      // number the next markers
+      if (reset_kind) begin
+        burst_next[c] = 0;
+      end else begin
+        burst_next[c] += 2;
+      end
+    end
+  endtask
+
+  // sweep markers over a change of each carrier alone or of both
+  task automatic test_window(string run, int kind);
+    int first;
+    int last;
+    int leads;
+    bit active[2];
+    bit full[2];
+    bit placed;
+
+    window_start();
+    case (kind)
+      WIN_PULSE: begin
+        first = 0;
+        last = 8;
+        leads = 3;
+      end
+      WIN_DISABLE: begin
+        first = 0;
+        last = 6;
+        leads = 3;
+      end
+      WIN_RESET_AXI: begin
+        first = 0;
+        last = 9;
+        leads = 2;
+      end
+      default: begin
+        first = -1;
+        last = 14;
+        leads = 1;
+      end
+    endcase
+    for (int lead = 0; lead < leads; lead++) begin
+      for (int offset = first; offset <= last + (kind >= WIN_RESET_FE ? 1 : 0); offset++) begin
+        for (int type_index = 0; type_index < 2; type_index++) begin
+          if (kind == WIN_PULSE || kind == WIN_DISABLE) begin
+            for (int c = 0; c < 2; c++) begin
+              active = '{c == 0, c == 1};
+              full = '{type_index == 0, type_index == 0};
+              placed = 0;
+              for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
+                window_trial(run, kind, offset, lead, active, full, placed);
+              end
+            end
+          end else begin
+            active = '{1, 1};
+            full = '{type_index == 0, type_index == 1};
+            window_trial(run, kind, offset > last ? offset + 60 : offset, lead, active, full, placed);
+          end
+        end
+      end
+    end
+
+    // the sweep must have reached the case that it is for
+    for (int c = 0; c < 2; c++) begin
+      if (late_accepts[c] == 0) begin
+        fail($sformatf("%s: no marker on carrier %0d that must be taken came after %s changed WIN%0d", run, c,
+                       kind == WIN_RESET_AXI ? "the reset" : "a write", c));
+      end
+    end
+    $display("[%0t] %s: %0d trials, markers refused %0d, ended %0d, cut %0d, lost %0d, odd %0d", $time, run,
+             window_trials, seen_count[SEEN_REFUSED], seen_count[SEEN_COMPLETE], seen_count[SEEN_CUT],
+             seen_count[SEEN_NONE], seen_count[SEEN_ODD]);
+    $display("[%0t] %s: %0d and %0d markers that must be taken came after the window change", $time, run,
+             late_accepts[0], late_accepts[1]);
+  endtask
+
+  // one named test
+  task automatic run_test(string name);
+    $display("[%0t] izar_dem_tb: running %s", $time, name);
+    case (name)
+      "workload": test_workload();
+      "reset_core": test_reset_core();
+      "reset_axi": test_reset_axi();
+      "reset_fe": test_reset_fe();
+      "reset_tap": test_reset_tap();
+      "overflow": test_overflow();
+      "conflict": test_conflict();
+      "reuse", "fresh", "gmsk", "forced": test_case_named(name);
+      "cases": test_cases(1);
+      "bist": test_bist();
+      "bist_fault": test_bist_fault();
+      "access": test_access();
+      "win_lock": test_win_lock();
+      "win_enable_pulse": test_window(name, WIN_PULSE);
+      "win_disable": test_window(name, WIN_DISABLE);
+      "win_reset_axi": test_window(name, WIN_RESET_AXI);
+      "win_reset_fe": test_window(name, WIN_RESET_FE);
+      "win_reset_core": test_window(name, WIN_RESET_CORE);
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // main
 
   initial begin
@@ -2162,15 +2898,20 @@
 
     $timeformat(-9, 1, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_tests));
     void'($value$plusargs("period_ns=%f", period_ns));
     $display("izar_dem_tb: test %s, clk_core period %0.3f ns", test_name, period_ns);
 
     case (test_name)
       "workload", "overflow": limit = 900_000;
       "access": limit = 1_300_000;
+      "win_enable_pulse", "win_disable", "win_reset_axi", "win_reset_fe", "win_reset_core": limit = 3_000_000;
       "bist", "bist_fault": limit = 600_000;
       default: limit = 700_000;
     endcase
+    if (then_tests != "") begin
+      limit += 3_000_000;
+    end
     fork
       watchdog(limit);
     join_none
@@ -2182,21 +2923,19 @@
     power_up();
     expect_register("ID", ID, ID_VALUE, '1);
 
-    case (test_name)
-      "workload": test_workload();
-      "reset_core": test_reset_core();
-      "reset_axi": test_reset_axi();
-      "reset_fe": test_reset_fe();
-      "reset_tap": test_reset_tap();
-      "overflow": test_overflow();
-      "conflict": test_conflict();
-      "reuse", "fresh", "gmsk", "forced": test_case_named(test_name);
-      "cases": test_cases(1);
-      "bist": test_bist();
-      "bist_fault": test_bist_fault();
-      "access": test_access();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    run_test(test_name);
+
+    // Window runs that follow in the same run after a fresh power-up, as the sign-off command takes at
+    // most 12 runs
+    for (int start = 0, index = 0; index <= then_tests.len(); index++) begin
+      if (index == then_tests.len() || then_tests[index] == ",") begin
+        if (index > start) begin
+          power_up();
+          run_test(then_tests.substr(start, index - 1));
+        end
+        start = index + 1;
+      end
+    end
 
     // check for missing beats
     if (u_dec.missing() > 0) begin
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -45,13 +45,13 @@
 if [ ${#runs[@]} -eq 0 ]; then
   runs=(
     "+test=workload"
-    "+test=reset_core"
-    "+test=reset_axi"
-    "+test=reset_fe"
-    "+test=reset_tap"
-    "+test=conflict"
+    "+test=reset_core +then=win_reset_core"
+    "+test=reset_axi +then=win_reset_axi"
+    "+test=reset_fe +then=win_reset_fe"
+    "+test=reset_tap +then=win_lock"
+    "+test=conflict +then=win_enable_pulse"
     "+test=reuse"
-    "+test=overflow"
+    "+test=overflow +then=win_disable"
     "+test=bist"
     "+test=bist_fault +bist_fault=u_buf1:2:5:1001,u_lane1*u_surv:255:9:1,u_bank6:1000:33:0 +bist_expect=9:2"
     "+test=bist_fault +bist_fault=u_lane0*u_mdiff:3:0:1001,u_lane1*u_surv:3:0:1001,u_lane1*u_mdiff:3:0:1001 +bist_expect=11:3"
@@ -66,7 +66,7 @@
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 
 # checks that watch nets inside the design, which the sign-off's bench leaves out
-echo tb/tb_test_mode_check.sv > "$out/inside.f"
+printf '%s\n' tb/tb_test_mode_check.sv tb/tb_win_copy_check.sv > "$out/inside.f"
 
 # build
 period=9.434
--- a/tb/tb_win_copy_check.sv
+++ b/tb/tb_win_copy_check.sv
@@ -0,0 +1,39 @@
+// Window copy check
+
+module tb_win_copy_check (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       enable_sync,
+  input logic [7:0] win_copy
+);
+
+  import tb_report_pkg::*;
+
+  logic [7:0] held;
+  bit         holding = 0;
+
+  // Each edge reads the values from before it, so the copy seen here must equal the one seen at the
+  // previous edge whenever the synchronized enable was high there. A reset between the two edges
+  // clears the copy and ends the hold.
+  always @(posedge clk or negedge rst_n) begin
+    if (rst_n !== 1'b1) begin
+      holding = 0;
+    end else begin
+      if (holding && win_copy !== held) begin
+        fail($sformatf("window copy: %m changed from %0d to %0d while enable_sync was high", held, win_copy));
+      end
+      holding = enable_sync === 1'b1;
+      held = win_copy;
+    end
+  end
+
+endmodule
+
+// Watch each front end's window copy. The copy exists only from release 1.2 on, and only in the
+// RTL, so the bench script alone builds this file.
+bind fe_wr tb_win_copy_check u_win_copy_check (
+  .clk(clk),
+  .rst_n(rst_n),
+  .enable_sync(enable_sync),
+  .win_copy(win_copy)
+);
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -112,7 +112,7 @@
   // Reset the model to the register reset values
   task automatic model_reset();
     model.delete();
-    model[16'h000] = 32'h1A3D0001;
+    model[16'h000] = 32'h1A3D0002;
     model[16'h004] = 0;
     model[16'h008] = 156;
     model[16'h00C] = 156;
@@ -135,6 +135,10 @@
     bit mapped;
     mapped = model.exists(addr) || addr == 16'h010;
     resp = mapped ? 2'b00 : 2'b10;
+    if ((addr == 16'h008 && model[16'h004][0]) || (addr == 16'h00C && model[16'h004][1])) begin
+      resp = 2'b10;
+      return;
+    end
     if (!mapped || strb != 4'hF) begin
       return;
     end
--- a/tests/unit/tap_tb.sv
+++ b/tests/unit/tap_tb.sv
@@ -127,9 +127,9 @@
 
     // IDCODE after reset, without an instruction scan
     scan(1'b0, 32, 32'hFFFF_FFFF, captured);
-    expect_value("IDCODE after trst_n", captured, 32'h1A3DE001);
+    expect_value("IDCODE after trst_n", captured, 32'h2A3DE001);
     scan(1'b0, 32, 32'h0, captured);
-    expect_value("IDCODE again", captured, 32'h1A3DE001);
+    expect_value("IDCODE again", captured, 32'h2A3DE001);
 
     // BYPASS delays TDI by one bit after a captured 0
     load_instruction(4'b1111);
@@ -142,11 +142,11 @@
     // IDCODE by instruction, then Test-Logic-Reset reloads it
     load_instruction(4'b0001);
     scan(1'b0, 32, '0, captured);
-    expect_value("IDCODE", captured, 32'h1A3DE001);
+    expect_value("IDCODE", captured, 32'h2A3DE001);
     load_instruction(4'b1111);
     reset_by_tms();
     scan(1'b0, 32, '0, captured);
-    expect_value("IDCODE after Test-Logic-Reset", captured, 32'h1A3DE001);
+    expect_value("IDCODE after Test-Logic-Reset", captured, 32'h2A3DE001);
     $display("identification and bypass: %0d checks, %0d errors", checks, errors);
 
     // TEST_MODE sets and reads back
