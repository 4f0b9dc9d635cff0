diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -81,8 +81,8 @@
       "+test=resets_together +seed=8",
       "+test=align +seed=9",
       "+test=ring +seed=10",
-      "+test=raw +seed=11",
-      "+test=raw_resets +seed=12"
+      "+test=raw,raw_status +seed=11",
+      "+test=raw_resets,raw_status_resets +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/bench_if.sv b/tb/bench_if.sv
--- a/tb/bench_if.sv
+++ b/tb/bench_if.sv
@@ -20,6 +20,10 @@
   bit check_forward = 1'b0;
   bit expect_quiet = 1'b0;
 
+  // the ring domain's reset alone, in a build that reaches it
+  logic ring_reset_force = 1'b0;
+  bit ring_reset_reach = 1'b0;
+
   // the byte taken at edge c is forwarded for edge c + 2
   function automatic void check_forwarded(int c);
     logic [8:0] taken;
diff -ruN a/tb/pwlc_tb.sv b/tb/pwlc_tb.sv
--- a/tb/pwlc_tb.sv
+++ b/tb/pwlc_tb.sv
@@ -48,6 +48,20 @@
     .scan_out       (scan_out)
   );
 
+`ifdef RING_RESET_FORCE
+  // White-box: the ring domain's synchronized reset held low alone, which
+  // no port can do. The sign-off bench does not reach inside the design, so
+  // this stays out of its build.
+  initial
+    bench.ring_reset_reach = 1'b1;
+
+  always @(bench.ring_reset_force)
+    if (bench.ring_reset_force)
+      force dut.ring_rst_n = 1'b0;
+    else
+      release dut.ring_rst_n;
+`endif
+
   lane_source #(.LANE(0)) u_lane0 (.fclk(fclk0), .data(lane0_data));
   lane_source #(.LANE(1)) u_lane1 (.fclk(fclk1), .data(lane1_data));
   lane_source #(.LANE(2)) u_lane2 (.fclk(fclk2), .data(lane2_data));
diff -ruN a/tb/pwlc_tb_pkg.sv b/tb/pwlc_tb_pkg.sv
--- a/tb/pwlc_tb_pkg.sv
+++ b/tb/pwlc_tb_pkg.sv
@@ -23,6 +23,9 @@
   localparam byte unsigned REG_TBL_RDATA_LO = 8'h14;
   localparam byte unsigned REG_TBL_RDATA_HI = 8'h15;
 
+  // release 1.5 on release 1.4's base layers
+  localparam int BLOCK_ID = 'h7032;
+
   localparam int CMD_POINT_WRITE = 1;
   localparam int CMD_POINT_READ = 2;
   localparam int CMD_WORD_READ = 3;
@@ -37,6 +40,7 @@
   localparam int ST_TBL_BUSY = 9;
   localparam int ST_DP_ACTIVE = 10;
   localparam int ST_REFUSED = 11;
+  localparam int ST_RAW_ACTIVE = 12;
 
   localparam int FRAME_SERVED = 0;
   localparam int FRAME_REFUSED = 1;
@@ -729,6 +733,7 @@
     raw_ctrl = 1'b0;
     raw_before = 1'b0;
     raw_change_time = -1.0;
+    status_reset();
   endfunction
 
   // 0 or 1 for a word loaded at edge m that must be corrected or raw, 2 for either
@@ -744,6 +749,75 @@
     return int'(raw_ctrl);
   endfunction
 
+  // STATUS.raw_active
+  // The bench follows the output word's raw flag as STATUS shows it, by the
+  // time of the ring edge after which a read takes bit 12: the old value
+  // before raw_active_from, the new one from raw_active_until and either in
+  // between. A value of 2 stands for either.
+  localparam real RING_PERIOD = 40.0;
+  int raw_active_old = 0;
+  int raw_active_new = 0;
+  real raw_active_from = 0.0;
+  real raw_active_until = 0.0;
+  bit ctrl_raw_model = 1'b0;
+  bit ctrl_dp_reset_model = 1'b0;
+  int raw_active_reads = 0;
+  int raw_active_window_reads = 0;
+  int raw_switch_edge = 0;
+
+  function automatic int raw_active_at(real moment);
+    if (moment < raw_active_from - 0.001)
+      return raw_active_old;
+    if (moment >= raw_active_until - 0.001)
+      return raw_active_new;
+    return 2;
+  endfunction
+
+  function automatic void raw_active_change(int value, real earliest, real latest, real moment);
+    raw_active_old = raw_active_at(moment);
+    raw_active_new = value;
+    raw_active_from = earliest;
+    raw_active_until = latest;
+  endfunction
+
+  // CTRL written at the ring edge at time ring_edge
+  // A raw change shows from the 2nd to the 4th ring edge after it. While a
+  // datapath reset is requested the flag may fall at any time, and after
+  // the clearing write it follows CTRL.raw within eight ring cycles; the
+  // raw tests check those two cases to the edge.
+  function automatic void status_ctrl_written(int value, real ring_edge);
+    if (value[2] && !ctrl_dp_reset_model)
+      raw_active_change(2, ring_edge + 2 * RING_PERIOD, ring_edge + 2 * RING_PERIOD, ring_edge);
+    else if (!value[2] && ctrl_dp_reset_model)
+      raw_active_change(int'(value[3]), ring_edge, ring_edge + 8 * RING_PERIOD, ring_edge);
+    else if (!value[2] && value[3] != ctrl_raw_model)
+      raw_active_change(int'(value[3]), ring_edge + 2 * RING_PERIOD, ring_edge + 4 * RING_PERIOD, ring_edge);
+    ctrl_raw_model = value[3];
+    ctrl_dp_reset_model = value[2];
+  endfunction
+
+  // rst_n or a reset of the ring domain
+  function automatic void status_reset();
+    ctrl_raw_model = 1'b0;
+    ctrl_dp_reset_model = 1'b0;
+    raw_active_old = 0;
+    raw_active_new = 0;
+    raw_active_from = 0.0;
+    raw_active_until = 0.0;
+  endfunction
+
+  // a STATUS read that took bit 12 after the ring edge at time sample
+  function automatic void check_raw_active(int value, real sample, string what);
+    int expected;
+    expected = raw_active_at(sample);
+    raw_active_reads++;
+    if (expected == 2)
+      raw_active_window_reads++;
+    else if (value[ST_RAW_ACTIVE] != expected[0])
+      fail($sformatf("%s: STATUS %04h, raw_active %0d expected (CTRL.raw %0d, dp_reset %0d)", what, value, expected,
+                     ctrl_raw_model, ctrl_dp_reset_model));
+  endfunction
+
   function automatic void start_epoch(int m);
     real first_read;
     epoch_edge = m;
@@ -961,6 +1035,7 @@
                        word_raw ? "raw" : "corrected", edge_after));
       else
         raw_first_edge[word_raw ? 0 : 1][edge_after]++;
+      raw_switch_edge = m;
       note($sformatf("first %s word (output %0d) loaded at core edge %0d after the ring edge at which CTRL.raw took %0d",
                      word_raw ? "raw" : "corrected", out_n, edge_after, raw_ctrl));
     end
diff -ruN a/tb/pwlc_tb_tests.sv b/tb/pwlc_tb_tests.sv
--- a/tb/pwlc_tb_tests.sv
+++ b/tb/pwlc_tb_tests.sv
@@ -13,6 +13,8 @@
     int frames_sent = 0;
     real free_at = -1.0;
     int dp_request_edge = 0;
+    int ring_start_offset = 0;
+    bit block_started = 1'b0;
 
     function new(virtual bench_if handle);
       bench = handle;
@@ -103,6 +105,10 @@
       if (status[7:3] != 0)
         fail($sformatf("ring: frame to register %02h came back with status %02h", address, status));
       result = {reply[3], reply[4]};
+      if (write && address == REG_CTRL && status[FRAME_SERVED])
+        status_ctrl_written(value, taken_time(last_start + 6));
+      if (!write && address == REG_STATUS && status[FRAME_SERVED])
+        check_raw_active(result, taken_time(last_start + 3), "STATUS read");
     endtask
 
     // ------------------------------------------------------------------
@@ -427,12 +433,13 @@
       bench.expect_quiet = 1'b0;
       bench.rst_n = 1'b1;
       scoring_armed = 1'b1;
+      block_started = 1'b1;
       ring_ready();
-      expect_register(REG_ID, 'hFFFF, 'h7031, "ID");
+      expect_register(REG_ID, 'hFFFF, BLOCK_ID, "ID");
     endtask
 
     task check_reset_values(input string what, input bit lanes_idle);
-      expect_register(REG_ID, 'hFFFF, 'h7031, what);
+      expect_register(REG_ID, 'hFFFF, BLOCK_ID, what);
       expect_register(REG_CTRL, 'hFFFF, 'h0000, what);
       expect_register(REG_STATUS, lanes_idle ? 'hFFFF : 'hFFFE, 'h0000, what);
       if (lanes_idle)
@@ -1073,6 +1080,7 @@
             bench.expect_quiet = 1'b0;
           bench.rst_n = 1'b1;
           scoring_armed = 1'b1;
+          block_started = 1'b1;
           release_cycle = bench.cycle;
         end
       join
@@ -1089,6 +1097,7 @@
           if (reply[i] != 9'h111)
             fail($sformatf("ring: byte %0d after the reset came out as %03h", i, reply[i]));
       end
+      ring_start_offset = offset;
       note($sformatf("ring node works from the %0d. ring edge after rst_n is released", offset));
       ring_ready();
     endtask
@@ -1123,7 +1132,7 @@
       send(frame, reply, 1'b0);
       if (last_start != release_cycle + offset)
         fail("ring: the first frame after the reset left at the wrong edge");
-      if (reply[5] != 8'h01 || reply[3] != 8'h70 || reply[4] != 8'h31)
+      if (reply[5] != 8'h01 || {reply[3], reply[4]} != 16'(BLOCK_ID))
         fail($sformatf("ring: a frame starting in the first cycle after rst_n came back as %02h %02h %02h %02h %02h %02h",
                        reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]));
       else
@@ -1585,7 +1594,7 @@
       int phase;
       int row;
       int col;
-      expect_register(REG_ID, 'hFFFF, 'h7031, what);
+      expect_register(REG_ID, 'hFFFF, BLOCK_ID, what);
       ensure_traffic(what);
       wait_outputs(40);
       phase = rand_range(0, 3);
@@ -1976,7 +1985,7 @@
 
       // writes of read-only registers
       access(1'b1, REG_ID, 'h1234, result, status);
-      expect_register(REG_ID, 'hFFFF, 'h7031, "ID after a write");
+      expect_register(REG_ID, 'hFFFF, BLOCK_ID, "ID after a write");
       access(1'b1, REG_LATENCY, 'h0055, result, status);
       expect_register(REG_LATENCY, 'hFFFF, 0, "LATENCY after a write");
 
@@ -2048,7 +2057,7 @@
         data[i] = frame[i];
       end
       send_cycles(valid, data, replies);
-      if (replies[5] != 9'h101 || replies[3][7:0] != 8'h70 || replies[4][7:0] != 8'h31)
+      if (replies[5] != 9'h101 || {replies[3][7:0], replies[4][7:0]} != 16'(BLOCK_ID))
         fail("the first of two frames one cycle apart was not served");
       if (replies[12] != 9'h101 || replies[10][7:0] != 8'h04 || replies[11][7:0] != 8'h00)
         fail("the second of two frames one cycle apart was not served");
@@ -2363,6 +2372,7 @@
           wait (frames_started > starts);
           wait (bench.cycle >= last_start + 6);
           raw_written(ctrl_value[3], taken_time(last_start + 6));
+          status_ctrl_written(ctrl_value, taken_time(last_start + 6));
           if (edges > 0) begin
             repeat (edges) @(posedge bench.core_clk);
             #1.0;
@@ -2410,6 +2420,7 @@
                        first_write ? "write" : "read", reply[5]));
       if (first_write) begin
         raw_written(first_value[3], taken_time(last_start + 6));
+        status_ctrl_written(first_value, taken_time(last_start + 6));
         note($sformatf("%s: the CTRL write of %04h in the first ring cycle after rst_n was served", what, first_value));
       end else if ({reply[3], reply[4]} != 16'h0000)
         fail($sformatf("%s: CTRL reads %02h%02h in the first ring cycle after rst_n", what, reply[3], reply[4]));
@@ -2448,6 +2459,8 @@
       start = last_start;
       raw_written(clear_value[3], taken_time(start + 6));
       raw_written(next_value[3], taken_time(start + 13));
+      status_ctrl_written(clear_value, taken_time(start + 6));
+      status_ctrl_written(next_value, taken_time(start + 13));
       if (replies[5][7:0] != 8'h01 || replies[12][7:0] != 8'h01)
         fail($sformatf("%s: the CTRL writes that end the datapath reset and follow it came back with status %02h and %02h",
                        what, replies[5][7:0], replies[12][7:0]));
@@ -2591,9 +2604,466 @@
     endtask
 
     // ------------------------------------------------------------------
+    // STATUS.raw_active
 
+    // power-up when the run starts with this test, rst_n when it follows another
+    task start_block();
+      if (!block_started) begin
+        power_up(160.0);
+        random_fill();
+        random_points(30);
+        return;
+      end
+      void'(stream_switch(SEG_IDLE));
+      chip_reset(160.0);
+      ring_ready();
+      expect_register(REG_ID, 'hFFFF, BLOCK_ID, "ID after rst_n");
+    endtask
+
+    int raw_active_first_read [8];
+    int raw_active_early_reads = 0;
+
+    // first ring edge at or after a past moment, or strictly after it
+    function int ring_edge_after(real moment, bit strictly);
+      int c;
+      c = bench.cycle;
+      while (c > 1 && (strictly ? taken_time(c - 1) > moment : taken_time(c - 1) >= moment))
+        c--;
+      return c;
+    endfunction
+
+    // Reads that took bit 12 after ring edge samples[i], against a flag change at the core edge at time
+    // flag_time: the synchronizer's first stage takes it at the first or second ring edge after that core
+    // edge, so STATUS shows it from the second or third.
+    function void check_flag_reads(real flag_time, bit value, int samples [$], int values [$], string what);
+      int earliest;
+      int latest;
+      earliest = ring_edge_after(flag_time, 1'b0) + 1;
+      latest = ring_edge_after(flag_time, 1'b1) + 2;
+      foreach (samples[i]) begin
+        if (samples[i] < earliest && values[i] == value)
+          fail($sformatf("%s: raw_active shows %0d at ring edge %0d, before ring edge %0d, the earliest after the flag changed",
+                         what, value, samples[i], earliest));
+        if (samples[i] >= latest && values[i] != value)
+          fail($sformatf("%s: raw_active still %0d at ring edge %0d, later than ring edge %0d", what, values[i], samples[i],
+                         latest));
+        if (samples[i] < earliest)
+          raw_active_early_reads++;
+      end
+    endfunction
+
+    // CTRL write that switches raw during traffic, with a STATUS read just before and reads after it until
+    // raw_active shows the new value
+    task raw_switch(input int value, input string what);
+      int status;
+      int write_edge;
+      int after;
+      bit old_value;
+      bit new_value;
+      int samples [$];
+      int values [$];
+
+      old_value = raw_ctrl;
+      new_value = value[3];
+      if (old_value == new_value)
+        fail($sformatf("%s: CTRL.raw does not change", what));
+      read_status(status);
+      samples.push_back(last_start + 3);
+      values.push_back(status[ST_RAW_ACTIVE]);
+      if (status[ST_RAW_ACTIVE] != old_value)
+        fail($sformatf("%s: STATUS %04h just before the write, raw_active %0d expected", what, status, old_value));
+      ctrl_write(value);
+      write_edge = last_start + 6;
+      if (rand_range(0, 1) == 1)
+        ring_cycles(rand_range(1, 4));
+      for (int poll = 0; poll < 6; poll++) begin
+        read_status(status);
+        after = last_start + 3 - write_edge;
+        samples.push_back(last_start + 3);
+        values.push_back(status[ST_RAW_ACTIVE]);
+        if (status[ST_RAW_ACTIVE] == new_value && after < 2)
+          fail($sformatf("%s: raw_active %0d at ring edge %0d after the write, before its window", what, new_value, after));
+        if (status[ST_RAW_ACTIVE] != new_value && after >= 4)
+          fail($sformatf("%s: raw_active still %0d at ring edge %0d after the write, later than the 4th", what, old_value,
+                         after));
+        if (status[ST_RAW_ACTIVE] == new_value) begin
+          raw_active_first_read[(after < 7) ? after : 7]++;
+          break;
+        end
+      end
+      if (!aligned_now || raw_switch_edge <= raw_change_edge)
+        fail($sformatf("%s: no output word with CTRL.raw %0d to time raw_active against", what, new_value));
+      else
+        check_flag_reads(time_of_edge(raw_switch_edge), new_value, samples, values, what);
+    endtask
+
+    task raw_active_summary();
+      note($sformatf("raw_active: %0d STATUS reads checked, %0d in a window; switches first seen at the read taken after ring edge 4: %0d, 5: %0d, 6: %0d, later: %0d; %0d reads before the window of a flag change",
+                     raw_active_reads, raw_active_window_reads, raw_active_first_read[4], raw_active_first_read[5],
+                     raw_active_first_read[6], raw_active_first_read[7], raw_active_early_reads));
+    endtask
+
+    // raw set and cleared during traffic, and writes that leave it as it is
+    task test_raw_status();
+      int ctrl;
+      int status;
+
+      start_block();
+      ctrl = (rand_range(0, 1) << 4) | (rand_range(5, 8) << 8);
+      ctrl_write(ctrl);
+      align_then(SEG_RANDOM, 3000, "raw_active traffic");
+      wait_outputs(40);
+      read_status(status);
+      if (status[ST_RAW_ACTIVE])
+        fail($sformatf("STATUS %04h with corrected words", status));
+
+      for (int round = 0; round < 14; round++) begin
+        raw_switch(ctrl | ((round % 2 == 0) ? 8 : 0), $sformatf("%s in switch %0d", (round % 2 == 0) ? "raw set" : "raw cleared",
+                                                                round));
+        wait_outputs(rand_range(4, 60));
+
+        // writes that keep raw, of CTRL and of STATUS
+        if (round % 4 == 1) begin
+          ctrl_write(ctrl | (raw_ctrl ? 8 : 0));
+          reg_write(REG_STATUS, raw_ctrl ? 'h0000 : 'h1000);
+          read_status(status);
+          if (status[ST_RAW_ACTIVE] != raw_ctrl)
+            fail($sformatf("STATUS %04h after writes that keep CTRL.raw %0d", status, raw_ctrl));
+        end
+      end
+      ctrl_write(ctrl);
+      wait_outputs(40);
+      raw_active_summary();
+      raw_summary();
+    endtask
+
+    // Datapath reset with raw words passing, polled by STATUS reads until raw_active falls. A fill in
+    // progress holds the reset back, so that reads before the flag falls come too.
+    task dp_reset_polled(input int ctrl, input bit behind_fill, input string what);
+      int status;
+      int start_edge;
+      int start;
+      int samples [$];
+      int values [$];
+      bit [15:0] value;
+      bit valid [];
+      byte unsigned data [];
+      logic [8:0] replies [];
+      byte unsigned clear_frame [];
+      byte unsigned read_frame [];
+
+      if (!raw_ctrl || !raw_last_word)
+        fail($sformatf("%s: no raw words before the reset", what));
+      void'(stream_switch(SEG_SYNC));
+      drop_allowed = 1'b1;
+      start_edge = edge_count;
+      if (behind_fill) begin
+        value = 16'(rand32());
+        reg_write(REG_TBL_WDATA, int'(value));
+        table_start(REG_TBL_CMD, CMD_FILL);
+      end
+      ctrl_write(ctrl | 8 | 4);
+      for (int poll = 0; poll < 16; poll++) begin
+        read_status(status);
+        samples.push_back(last_start + 3);
+        values.push_back(status[ST_RAW_ACTIVE]);
+        if (!status[ST_RAW_ACTIVE])
+          break;
+      end
+      if (status[ST_RAW_ACTIVE])
+        fail($sformatf("%s: raw_active stays set in the datapath reset", what));
+      if (last_drop_edge < start_edge)
+        fail($sformatf("%s: dec_valid did not fall", what));
+      else
+        check_flag_reads(time_of_edge(last_drop_edge), 1'b0, samples, values, what);
+      if (behind_fill) begin
+        logic_table.fill(value);
+        view_table.fill(value);
+        host_writes.delete();
+        close_host_writes();
+      end
+
+      // the write that ends the reset, and a read in the next ring cycle
+      access_frame(REG_CTRL, ctrl | 8, clear_frame);
+      read_frame = '{NODE, 8'h00, REG_STATUS, 8'h00, 8'h00, 8'h00};
+      valid = new[13];
+      data = new[13];
+      foreach (valid[i]) begin
+        valid[i] = (i != 6);
+        data[i] = (i < 6) ? clear_frame[i] : ((i > 6) ? read_frame[i - 7] : 8'h00);
+      end
+      send_cycles(valid, data, replies);
+      start = last_start;
+      status_ctrl_written(ctrl | 8, taken_time(start + 6));
+      status = {replies[10][7:0], replies[11][7:0]};
+      if (replies[5][7:0] != 8'h01 || replies[12][7:0] != 8'h01)
+        fail($sformatf("%s: the clearing write and the read after it came back with status %02h and %02h", what,
+                       replies[5][7:0], replies[12][7:0]));
+      if (!status[ST_RAW_ACTIVE] || status[ST_REFUSED])
+        fail($sformatf("%s: STATUS %04h in the first ring cycle after the write that clears dp_reset, raw_active 1 expected",
+                       what, status));
+      for (int poll = 0; poll < 100; poll++) begin
+        read_status(status);
+        if (!status[ST_DP_ACTIVE])
+          break;
+      end
+      wait_aligned(3000, {what, ", realignment"});
+      start_data(SEG_RANDOM);
+      wait_outputs(40);
+      if (!raw_last_word)
+        fail($sformatf("%s: corrected words after the reset with raw set", what));
+      read_status(status);
+      if (!status[ST_RAW_ACTIVE])
+        fail($sformatf("%s: STATUS %04h with raw words after the reset", what, status));
+    endtask
+
+    // A release within 1 ns of a ring edge waits 2 ns more, so that the edge it follows is known.
+    task release_clear_of_edge();
+      if ($realtime > taken_time(bench.cycle) + RING_PERIOD - 1.0 || $realtime < taken_time(bench.cycle) + 1.0)
+        #2.0;
+    endtask
+
+    // Resets at their minimum length from the state the block is in: a datapath reset set by one frame and
+    // cleared by the next, rst_n low for 160 ns and the ring domain's reset for 170 to 210 ns, alone or
+    // together.
+    // A STATUS read starts in the first ring cycle in which all have ended.
+    task resets_then_status(input int ctrl, input bit dp, input bit chip, input bit ring, input int offset_ps,
+                            output int status, input string what);
+      bit valid [];
+      byte unsigned data [];
+      logic [8:0] replies [];
+      byte unsigned set_frame [];
+      byte unsigned clear_frame [];
+      byte unsigned read_frame [];
+      byte unsigned reply [];
+      int start;
+      int chip_cycle;
+      int ring_cycle;
+      int first;
+      real force_time;
+      int mask;
+      int expected;
+
+      drop_allowed = 1'b1;
+      read_frame = '{NODE, 8'h00, REG_STATUS, 8'h00, 8'h00, 8'h00};
+      ctrl = ctrl | (raw_ctrl ? 8 : 0);
+
+      // datapath reset alone: set, clear and read in three frames one idle cycle apart
+      if (dp && !chip && !ring) begin
+        access_frame(REG_CTRL, ctrl | 4, set_frame);
+        access_frame(REG_CTRL, ctrl, clear_frame);
+        valid = new[20];
+        data = new[20];
+        foreach (valid[i]) begin
+          valid[i] = (i != 6) && (i != 13);
+          data[i] = (i < 6) ? set_frame[i] : ((i > 6 && i < 13) ? clear_frame[i - 7] : ((i > 13) ? read_frame[i - 14] : 8'h00));
+        end
+        send_cycles(valid, data, replies);
+        start = last_start;
+        status_ctrl_written(ctrl | 4, taken_time(start + 6));
+        status_ctrl_written(ctrl, taken_time(start + 13));
+        if (replies[5][7:0] != 8'h01 || replies[12][7:0] != 8'h01 || replies[19][7:0] != 8'h01)
+          fail($sformatf("%s: frames came back with status %02h %02h %02h", what, replies[5][7:0], replies[12][7:0],
+                         replies[19][7:0]));
+        status = {replies[17][7:0], replies[18][7:0]};
+        expected = raw_ctrl ? 'h1000 : 'h0000;
+        if ((status & 'h1800) != expected)
+          fail($sformatf("%s: STATUS %04h in the first ring cycle after the write that clears dp_reset, raw_active %0d expected",
+                         what, status, raw_ctrl));
+        for (int poll = 0; poll < 100; poll++) begin
+          read_status(status);
+          if (!status[ST_DP_ACTIVE])
+            break;
+        end
+        return;
+      end
+
+      if (dp)
+        ctrl_write(ctrl | 4);
+      #(real'(offset_ps) / 1000.0);
+      bench.check_forward = 1'b0;
+      chip_cycle = 0;
+      ring_cycle = 0;
+      force_time = $realtime;
+      fork
+        if (chip) begin
+          bench.rst_n = 1'b0;
+          #1.0;
+          bench.expect_quiet = 1'b1;
+          #159.0;
+          release_clear_of_edge();
+          bench.rst_n = 1'b1;
+          chip_cycle = bench.cycle + ring_start_offset;
+        end
+        if (ring) begin
+          if (chip)
+            #(real'(rand_range(0, 60000)) / 1000.0);
+          force_time = $realtime;
+          bench.ring_reset_force = 1'b1;
+          if (!chip)
+            raw_written(1'b0, force_time);
+          #1.0;
+          bench.expect_quiet = 1'b1;
+          #159.0;
+
+          // The node works from the next ring edge, so the release comes early in a ring cycle, where the
+          // bench can still start a frame for that edge.
+          @(posedge bench.ring_clk);
+          #10.0;
+          bench.ring_reset_force = 1'b0;
+          ring_cycle = bench.cycle + 1;
+        end
+      join
+      bench.expect_quiet = 1'b0;
+      first = (chip_cycle > ring_cycle) ? chip_cycle : ring_cycle;
+
+      // bench state after the resets
+      shadow_phase = 0;
+      shadow_row = 0;
+      shadow_col = 0;
+      access_count = 0;
+      cal_model = 1'b0;
+      view_queue.delete();
+      if (chip) begin
+        host_writes.delete();
+        raw_reset();
+      end else begin
+        status_reset();
+      end
+
+      if (bench.cycle > first - 1)
+        fail($sformatf("%s: the first ring cycle after the resets has passed", what));
+      wait (bench.cycle >= first - 1);
+      send(read_frame, reply, 1'b0);
+      if (last_start != first)
+        fail($sformatf("%s: the STATUS read left at ring edge %0d, not %0d", what, last_start, first));
+      status = {reply[3], reply[4]};
+      mask = chip ? 'h1E00 : 'h1800;
+      if (reply[5] != 8'h01 || (status & mask) != 0)
+        fail($sformatf("%s: STATUS %04h (frame status %02h) in the first ring cycle after the reset, raw_active 0 expected",
+                       what, status, reply[5]));
+      ring_ready();
+    endtask
+
+    // a random start for the resets: CTRL.raw, and lanes idle, aligning or passing data
+    task random_start(input int ctrl, input int traffic);
+      ctrl_write(ctrl | (rand_range(0, 1) << 3));
+      case (traffic)
+        0: ;
+        1: begin
+          void'(stream_switch(SEG_SYNC));
+          valid_expected = 1'b1;
+          core_cycles(rand_range(0, 60));
+        end
+        default: ensure_traffic("random start");
+      endcase
+      if (raw_ctrl || rand_range(0, 1) == 1)
+        ring_cycles(rand_range(0, 9));
+    endtask
+
+    task test_raw_status_resets();
+      int ctrl;
+      int status;
+      bit ring_wanted;
+      bit dp;
+      bit chip;
+      bit ring;
+      int kind;
+      string what;
+
+      ring_wanted = $test$plusargs("ring_reset");
+      if (ring_wanted && !bench.ring_reset_reach)
+        fail("+ring_reset needs the bench built with +define+RING_RESET_FORCE, which reaches the ring domain's reset");
+      if (!ring_wanted)
+        note("the ring domain's reset alone is left out of this run; +ring_reset adds it");
+      if (!block_started) begin
+        measure_ring_start(ring_start_offset);
+        random_fill();
+        random_points(30);
+      end else begin
+        start_block();
+      end
+
+      ctrl = (rand_range(0, 1) << 4) | (rand_range(5, 8) << 8);
+      ctrl_write(ctrl | 8);
+      align_then(SEG_RANDOM, 3000, "raw words before the resets");
+      wait_outputs(40);
+
+      // each reset alone with raw words passing
+      for (int round = 0; round < 4; round++) begin
+        dp_reset_polled(ctrl, round % 2 == 1, $sformatf("datapath reset %0d with raw words passing", round));
+        wait_outputs(rand_range(10, 40));
+      end
+
+      for (int round = 0; round < 3; round++) begin
+        what = $sformatf("rst_n %0d with raw words passing", round);
+        resets_then_status(ctrl, 1'b0, 1'b1, 1'b0, rand_range(0, 40000), status, what);
+        expect_register(REG_ID, 'hFFFF, BLOCK_ID, what);
+        expect_register(REG_CTRL, 'hFFFF, 0, what);
+        ctrl_write(ctrl);
+        ensure_traffic(what);
+        raw_switch(ctrl | 8, {what, ", raw set again"});
+        wait_outputs(40);
+      end
+
+      if (ring_wanted)
+        for (int round = 0; round < 3; round++) begin
+          what = $sformatf("ring domain reset %0d with raw words passing", round);
+          resets_then_status(ctrl, 1'b0, 1'b0, 1'b1, rand_range(0, 40000), status, what);
+          expect_register(REG_CTRL, 'hFFFF, 0, what);
+          wait_outputs(20);
+          if (raw_last_word)
+            fail($sformatf("%s: raw words after the reset cleared CTRL.raw", what));
+          ctrl_write(ctrl);
+          ensure_traffic(what);
+          raw_switch(ctrl | 8, {what, ", raw set again"});
+          wait_outputs(40);
+        end
+
+      // minimum lengths, alone and together, from random starts
+      for (int round = 0; round < 21; round++) begin
+        kind = round % 7;
+        dp = (kind == 0) || (kind == 3) || (kind == 5) || (kind == 6);
+        chip = (kind == 1) || (kind == 3) || (kind == 4) || (kind == 6);
+        ring = (kind == 2) || (kind == 4) || (kind == 5) || (kind == 6);
+        if (ring && !ring_wanted)
+          continue;
+        random_start(ctrl, rand_range(0, 2));
+        what = $sformatf("round %0d:%s%s%s from CTRL.raw %0d, lanes %s", round, dp ? " datapath reset" : "",
+                         chip ? " rst_n" : "", ring ? " ring domain reset" : "", raw_ctrl,
+                         aligned_now ? "aligned" : "not aligned");
+        resets_then_status(ctrl, dp, chip, ring, rand_range(0, 60000), status, what);
+        note($sformatf("%s: STATUS %04h in the first ring cycle after", what, status));
+        if (chip || ring)
+          expect_register(REG_CTRL, 'hFFFF, 0, what);
+      end
+
+      ctrl_write(ctrl);
+      ensure_traffic("after the resets");
+      check_random_words(12, "table after the resets with raw_active");
+      raw_active_summary();
+    endtask
+
+    // ------------------------------------------------------------------
+
+    // Tests run in the order given, separated by commas. The ones after the first begin with rst_n.
     task run_test();
-      case (test_name)
+      string name;
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          name = test_name.substr(first, i - 1);
+          if (first > 0 && name != "raw_status" && name != "raw_status_resets")
+            fail($sformatf("test %s runs only first", name));
+          else
+            run_one(name);
+          first = i + 1;
+        end
+    endtask
+
+    task run_one(input string name);
+      case (name)
         "workload": test_workload();
         "table": test_table();
         "cal_edges": test_cal_edges();
@@ -2606,7 +3076,9 @@
         "ring": test_ring();
         "raw": test_raw();
         "raw_resets": test_raw_resets();
-        default: fail($sformatf("unknown test %s", test_name));
+        "raw_status": test_raw_status();
+        "raw_status_resets": test_raw_status_resets();
+        default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
 
