diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,7 +80,9 @@
       "+test=reset_dp +seed=7",
       "+test=resets_together +seed=8",
       "+test=align +seed=9",
-      "+test=ring +seed=10"
+      "+test=ring +seed=10",
+      "+test=raw +seed=11",
+      "+test=raw_resets +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/pwlc_tb_pkg.sv b/tb/pwlc_tb_pkg.sv
--- a/tb/pwlc_tb_pkg.sv
+++ b/tb/pwlc_tb_pkg.sv
@@ -642,6 +642,45 @@
   int window_cycles = 0;
   int window_valid = 0;
 
+  // raw output (CTRL.raw)
+  // The bench follows CTRL.raw as the ring holds it. A word loaded at the
+  // 1st to 5th core edge after the ring edge at which CTRL.raw takes a new
+  // value follows the old value, one at the 6th edge either, and one at the
+  // 7th and later the new value; every word is wholly raw or wholly corrected.
+  bit raw_ctrl = 1'b0;
+  bit raw_before = 1'b0;
+  real raw_change_time = -1.0;
+  int raw_change_edge = 0;
+  bit raw_last_word = 1'b0;
+  bit raw_last_known = 1'b0;
+  int raw_first_edge [2][8];
+  int raw_words = 0;
+  int raw_ambiguous = 0;
+  int raw_clears = 0;
+  int raw_dropped = 0;
+
+  // Cells that the samples of raw words would have updated, read back by the raw tests.
+  typedef struct {
+    int phase;
+    int row;
+    int col;
+  } raw_cell_t;
+  raw_cell_t raw_cells [$];
+
+  // A taken sample's request is issued 10 output cycles later (at edge m + 11); a raw word before then
+  // drops it. The bench commits a sample to its tables after commit_delay cycles: 0 takes it at once, as
+  // the calibration runs always did, and the raw runs set 10.
+  typedef struct {
+    int n;
+    int m;
+    int phase;
+    grid_cell_t grid_cell;
+    point_delta_t delta;
+  } pending_sample_t;
+  pending_sample_t pending_samples [$];
+  int commit_delay = 0;
+  int updates_committed = 0;
+
   function automatic real time_of_edge(int edge_number);
     return edge_time[edge_number % EDGE_LOG];
   endfunction
@@ -675,6 +714,36 @@
     return -1;
   endfunction
 
+  // CTRL.raw took value at the ring edge at time ring_edge
+  function automatic void raw_written(bit value, real ring_edge);
+    if (value == raw_ctrl)
+      return;
+    raw_before = raw_ctrl;
+    raw_ctrl = value;
+    raw_change_time = ring_edge;
+    raw_change_edge = edge_at(ring_edge);
+  endfunction
+
+  // rst_n clears CTRL.raw
+  function automatic void raw_reset();
+    raw_ctrl = 1'b0;
+    raw_before = 1'b0;
+    raw_change_time = -1.0;
+  endfunction
+
+  // 0 or 1 for a word loaded at edge m that must be corrected or raw, 2 for either
+  function automatic int raw_expected(int m);
+    int k;
+    if (raw_change_time < 0.0)
+      return int'(raw_ctrl);
+    k = m - raw_change_edge;
+    if (k <= 5)
+      return int'(raw_before);
+    if (k == 6)
+      return 2;
+    return int'(raw_ctrl);
+  endfunction
+
   function automatic void start_epoch(int m);
     real first_read;
     epoch_edge = m;
@@ -686,6 +755,7 @@
       fail($sformatf("no marker on all lanes before the first read at %0.3f ns", first_read));
     if (cal_model)
       updater.clear();
+    raw_last_known = 1'b0;
     note($sformatf("aligned: output 0 at edge %0d carries sample word %0d", m, epoch_k));
   endfunction
 
@@ -809,6 +879,16 @@
       void'(update_log.pop_front());
   endfunction
 
+  // samples whose requests are issued by output limit go into the tables
+  function automatic void commit_pending(int limit);
+    while (pending_samples.size() > 0 && pending_samples[0].n + commit_delay <= limit) begin
+      if (pending_samples[0].delta.count > 0)
+        updates_committed++;
+      apply_update(pending_samples[0].m, pending_samples[0].phase, pending_samples[0].grid_cell, pending_samples[0].delta);
+      void'(pending_samples.pop_front());
+    end
+  endfunction
+
   function automatic void check_cycle(int m, int y [4], bit compare);
     int x [4];
     int reference [4];
@@ -819,6 +899,15 @@
     bit [55:0] expect_word;
     point_delta_t delta;
     int p;
+    bit corrected_ok [4];
+    bit raw_ok [4];
+    bit all_corrected;
+    bit all_raw;
+    int expect_raw;
+    bit word_raw;
+    int edge_after;
+    pending_sample_t sample;
+    raw_cell_t raw_cell;
 
     apply_view_writes(m);
     if (epoch_k < 0)
@@ -837,7 +926,53 @@
         if (landed_now[i] == index[0] || landed_now[i] == index[2])
           same_edge_reads++;
       reference[lane] = predict(lane, x[lane], grid_cell[lane], y[lane], matched);
-      if (compare && out_n < expected_count) begin
+      corrected_ok[lane] = matched;
+      raw_ok[lane] = (y[lane] == 4 * x[lane]);
+    end
+
+    // raw or corrected word
+    all_corrected = corrected_ok[0] && corrected_ok[1] && corrected_ok[2] && corrected_ok[3];
+    all_raw = raw_ok[0] && raw_ok[1] && raw_ok[2] && raw_ok[3];
+    expect_raw = raw_expected(m);
+    if (expect_raw == 2) begin
+      if (all_raw && !all_corrected)
+        word_raw = 1'b1;
+      else if (all_corrected && !all_raw)
+        word_raw = 1'b0;
+      else begin
+        // Where both fit, the first stage took the value at the first edge; where neither fits, the word
+        // mixes raw and corrected phases or is wrong.
+        word_raw = raw_ctrl;
+        if (all_raw && all_corrected)
+          raw_ambiguous++;
+        else if (compare)
+          fail($sformatf("output %0d, loaded at the 6th core edge after CTRL.raw changed to %0d, is neither wholly raw nor wholly corrected: %0d %0d %0d %0d for x %0d %0d %0d %0d",
+                         out_n, raw_ctrl, y[0], y[1], y[2], y[3], x[0], x[1], x[2], x[3]));
+      end
+    end else begin
+      word_raw = expect_raw[0];
+    end
+    if (word_raw)
+      raw_words++;
+    if (raw_last_known && word_raw != raw_last_word) begin
+      edge_after = m - raw_change_edge;
+      if (raw_change_time < 0.0 || edge_after < 6 || edge_after > 7)
+        fail($sformatf("output %0d is the first %s word, %0d core edges after CTRL.raw last changed", out_n,
+                       word_raw ? "raw" : "corrected", edge_after));
+      else
+        raw_first_edge[word_raw ? 0 : 1][edge_after]++;
+      note($sformatf("first %s word (output %0d) loaded at core edge %0d after the ring edge at which CTRL.raw took %0d",
+                     word_raw ? "raw" : "corrected", out_n, edge_after, raw_ctrl));
+    end
+    raw_last_word = word_raw;
+    raw_last_known = 1'b1;
+
+    for (int lane = 0; lane < 4; lane++) begin
+      if (word_raw) begin
+        reference[lane] = 4 * x[lane];
+        if (compare && !raw_ok[lane])
+          fail($sformatf("raw output %0d phase %0d: %0d, expected 4x = %0d", out_n, lane, y[lane], 4 * x[lane]));
+      end else if (compare && out_n < expected_count) begin
         expect_word = expected[out_n];
         if (y[lane] != sext(int'(expect_word[14 * lane +: 14]), 14)) begin
           fail($sformatf("output %0d phase %0d: %0d, expected.hex has %0d (x %0d)", out_n, lane, y[lane],
@@ -849,7 +984,7 @@
             fail($sformatf("bench reference %0d differs from expected.hex %0d at output %0d phase %0d",
                            reference[lane], sext(int'(expect_word[14 * lane +: 14]), 14), out_n, lane));
         end
-      end else if (compare && !matched) begin
+      end else if (compare && !corrected_ok[lane]) begin
         fail($sformatf("output %0d phase %0d: %0d, reference %0d (x %0d, previous %0d, row %0d col %0d fa %0d fs %0d)",
                        out_n, lane, y[lane], reference[lane], x[lane], (lane == 0) ? previous : x[lane - 1],
                        grid_cell[lane].row, grid_cell[lane].col, grid_cell[lane].fa, grid_cell[lane].fs));
@@ -863,11 +998,36 @@
         snapshot.copy_from(logic_table);
         snapshot_taken = 1'b1;
       end
-      if (out_n % 4 == 0) begin
-        p = (out_n >> 2) % 4;
-        delta = updater.take(out_n, p, x[p], reference[p], grid_cell[p]);
-        apply_update(m, p, grid_cell[p], delta);
+      if (word_raw) begin
+        // a raw word counts as a word with cal_en clear
+        if (updater.taken > 0 || pending_samples.size() > 0)
+          raw_clears++;
+        raw_dropped += pending_samples.size();
+        pending_samples.delete();
+        updater.clear();
+        if (out_n % 4 == 0 && raw_cells.size() < 64) begin
+          p = (out_n >> 2) % 4;
+          raw_cell.phase = p;
+          raw_cell.row = grid_cell[p].row;
+          raw_cell.col = grid_cell[p].col;
+          raw_cells.push_back(raw_cell);
+        end
+      end else begin
+        commit_pending(out_n);
+        if (out_n % 4 == 0) begin
+          p = (out_n >> 2) % 4;
+          delta = updater.take(out_n, p, x[p], reference[p], grid_cell[p]);
+          sample.n = out_n;
+          sample.m = m;
+          sample.phase = p;
+          sample.grid_cell = grid_cell[p];
+          sample.delta = delta;
+          pending_samples.push_back(sample);
+          commit_pending(out_n);
+        end
       end
+    end else begin
+      commit_pending(OPEN);
     end
   endfunction
 
@@ -897,6 +1057,7 @@
       if (aligned_now) begin
         aligned_now = 1'b0;
         last_drop_edge = m;
+        commit_pending(OPEN);
         if (!drop_allowed)
           fail($sformatf("dec_valid fell after output %0d without a reset", out_n));
       end
diff -ruN a/tb/pwlc_tb_tests.sv b/tb/pwlc_tb_tests.sv
--- a/tb/pwlc_tb_tests.sv
+++ b/tb/pwlc_tb_tests.sv
@@ -330,6 +330,7 @@
       cal_model = 1'b0;
       host_writes.delete();
       view_queue.delete();
+      raw_reset();
     endtask
 
     task ring_ready();
@@ -449,11 +450,13 @@
     // calibration settings, written while cal_en is 0
     task configure_cal(input int unsigned freq, input int ampl, input int settle, input int ctrl);
       reg_write(REG_CTRL, ctrl & 'h0FF0);
+      raw_written(1'b0, taken_time(last_start + 6));
       reg_write(REG_FREQ_LO, freq & 'hFFFF);
       reg_write(REG_FREQ_HI, freq >> 16);
       reg_write(REG_AMPL, ampl);
       reg_write(REG_SETTLE, settle);
       reg_write(REG_CTRL, ctrl);
+      raw_written(ctrl[3], taken_time(last_start + 6));
       updater.configure(freq, ampl, settle, ctrl);
       cal_model = ctrl[0];
     endtask
@@ -2140,6 +2143,454 @@
     endtask
 
     // ------------------------------------------------------------------
+    // raw output (CTRL.raw)
+
+    // CTRL write; the bench follows CTRL.raw from the ring edge after byte 5
+    task ctrl_write(input int value);
+      reg_write(REG_CTRL, value);
+      raw_written(value[3], taken_time(last_start + 6));
+    endtask
+
+    task expect_settled(input bit expected, input string what);
+      int value;
+      read_status(value);
+      if (value[ST_SETTLED] != expected || !value[ST_ALIGNED])
+        fail($sformatf("%s: STATUS %04h, settled %0d expected (%0d samples since the updater was cleared)", what,
+                       value, expected, updater.taken));
+    endtask
+
+    // The words of the cells that the samples of raw words would have updated, and those of the latest
+    // updates, read back while raw words pass. Nothing may have written them since the bench's last update.
+    task check_words_in_raw(input string what);
+      int indices [$];
+      int index;
+      int phase;
+      int row;
+      int col;
+      bit [31:0] word;
+      int count;
+      bit seen;
+      foreach (raw_cells[i])
+        if (i < 6)
+          for (int c = raw_cells[i].col - 1; c <= raw_cells[i].col + 1; c++)
+            if (c >= 0 && c <= 15)
+              indices.push_back(word_index(raw_cells[i].phase, raw_cells[i].row, c));
+      for (int i = update_log.size() - 1; i >= 0 && i >= update_log.size() - 3; i--)
+        for (int w = 0; w < update_log[i].count; w++)
+          indices.push_back(update_log[i].index[w]);
+      count = 0;
+      for (int i = 0; i < indices.size(); i++) begin
+        seen = 1'b0;
+        for (int j = 0; j < i; j++)
+          if (indices[j] == indices[i])
+            seen = 1'b1;
+        if (!seen) begin
+          index = indices[i];
+          word_place(index, phase, row, col);
+          word_read(phase, row, col, word);
+          count = count + 1;
+          if (word != logic_table.word[index])
+            fail($sformatf("%s: word %0d (phase %0d row %0d column %0d) reads %08h while raw words pass, expected %08h",
+                           what, index, phase, row, col, word, logic_table.word[index]));
+        end
+      end
+      note($sformatf("%s: %0d words read back while raw words pass, %0d cells of raw samples among them", what, count,
+                     raw_cells.size()));
+      raw_cells.delete();
+    endtask
+
+    // calibration settings written while raw words pass, each CTRL write keeping raw
+    task configure_cal_raw(input int unsigned freq, input int ampl, input int settle, input int ctrl);
+      if (!raw_ctrl || !raw_last_word)
+        fail("configure_cal_raw without raw words");
+      ctrl_write((ctrl & 'h0FF0) | 8);
+      cal_model = 1'b0;
+      reg_write(REG_FREQ_LO, freq & 'hFFFF);
+      reg_write(REG_FREQ_HI, freq >> 16);
+      reg_write(REG_AMPL, ampl);
+      reg_write(REG_SETTLE, settle);
+      ctrl_write(ctrl | 8);
+      updater.configure(freq, ampl, settle, ctrl);
+      cal_model = ctrl[0];
+    endtask
+
+    task throughput_window(input int count, input string what);
+      real per_cycle;
+      window_cycles = 0;
+      window_valid = 0;
+      window_on = 1'b1;
+      wait_outputs(count);
+      window_on = 1'b0;
+      per_cycle = (window_cycles > 0) ? 4.0 * real'(window_valid) / real'(window_cycles) : 0.0;
+      if (per_cycle != 4.0 || window_cycles < count)
+        fail($sformatf("%s: %0.3f samples per cycle over %0d cycles", what, per_cycle, window_cycles));
+    endtask
+
+    task raw_summary();
+      note($sformatf("raw: %0d raw words checked; first raw word at core edge 6: %0d times, 7: %0d times; first corrected word at 6: %0d, 7: %0d; %0d words fit both; updater cleared %0d times, %0d samples dropped",
+                     raw_words, raw_first_edge[0][6], raw_first_edge[0][7], raw_first_edge[1][6], raw_first_edge[1][7],
+                     raw_ambiguous, raw_clears, raw_dropped));
+    endtask
+
+    // Raw set and cleared in mid-traffic with calibration on: whole raw words from the sixth or seventh
+    // core edge, throughput and latency kept, the updater cleared and no table write while raw words pass,
+    // SETTLE again from the first corrected sample.
+    task test_raw();
+      int ctrl;
+      int settle;
+      int value;
+      int updates_before;
+      int latency;
+      int unsigned freq;
+      int ampl;
+      bit [15:0] point;
+      int phase;
+      int row;
+      int col;
+
+      commit_delay = 10;
+      power_up(160.0);
+      random_fill();
+      random_points(40);
+      settle = rand_range(24, 32);
+      ctrl = 3 | (rand_range(0, 1) << 4) | (rand_range(5, 8) << 8);
+      freq = rand32();
+      ampl = rand_range(1500, 3000);
+      configure_cal(freq, ampl, settle, ctrl);
+      expect_register(REG_CTRL, 'hFFFF, ctrl, "CTRL with calibration");
+      align_then(SEG_RANDOM, 3000, "raw traffic");
+      throughput_window(4 * settle + 100, "corrected words");
+      expect_settled(1'b1, "calibration before raw");
+
+      for (int round = 0; round < 4; round++) begin
+        updates_before = updates_committed;
+
+        // raw on
+        ctrl_write(ctrl | 8);
+        expect_register(REG_CTRL, 'hFFFF, ctrl | 8, $sformatf("CTRL with raw, round %0d", round));
+        if (!raw_last_word)
+          fail($sformatf("round %0d: no raw word 40 cycles after CTRL.raw was set", round));
+        throughput_window(rand_range(60, 160), $sformatf("raw words, round %0d", round));
+        expect_settled(1'b0, $sformatf("raw words, round %0d", round));
+        reg_read(REG_LATENCY, latency);
+        if (latency != 12)
+          fail($sformatf("round %0d: LATENCY reads %0d while raw words pass", round, latency));
+        if (round == 1) begin
+          // cal_en cleared and set again by writes that keep raw
+          ctrl_write((ctrl & ~1) | 8);
+          cal_model = 1'b0;
+          wait_outputs(20);
+          ctrl_write(ctrl | 8);
+          cal_model = 1'b1;
+        end
+        if (round == 2) begin
+          // host point write while raw is set, used by the corrected words after
+          phase = rand_range(0, 3);
+          row = rand_range(4, 27);
+          col = rand_range(1, 14);
+          point = 16'(rand32());
+          point_write(phase, row, col, point);
+          check_point_copies(phase, row, col, point, "point written while raw is set");
+        end
+        check_words_in_raw($sformatf("round %0d", round));
+        expect_settled(1'b0, $sformatf("raw words after the host accesses, round %0d", round));
+        if (!raw_last_word)
+          fail($sformatf("round %0d: corrected words while raw is set", round));
+
+        // raw off
+        updates_before = updates_committed;
+        ctrl_write(ctrl);
+        read_status(value);
+        if (value[ST_SETTLED] || updater.taken >= settle)
+          fail($sformatf("round %0d: STATUS %04h just after raw was cleared, %0d samples taken", round, value,
+                         updater.taken));
+        expect_register(REG_CTRL, 'hFFFF, ctrl, $sformatf("CTRL without raw, round %0d", round));
+        if (raw_last_word)
+          fail($sformatf("round %0d: raw words 40 cycles after CTRL.raw was cleared", round));
+        throughput_window(4 * settle + rand_range(40, 160), $sformatf("corrected words, round %0d", round));
+        if (updates_committed == updates_before)
+          fail($sformatf("round %0d: no table update after SETTLE samples again", round));
+        expect_settled(1'b1, $sformatf("corrected words, round %0d", round));
+        note($sformatf("round %0d: %0d updates after raw was cleared and SETTLE %0d samples taken again", round,
+                       updates_committed - updates_before, settle));
+      end
+
+      // the updates after the last raw stretch, read back under raw words
+      ctrl_write(ctrl | 8);
+      wait_outputs(40);
+      check_words_in_raw("after the last corrected stretch");
+
+      // SETTLE 0, written under raw words: settled reads 0 only while raw words pass
+      configure_cal_raw(freq, ampl, 0, ctrl);
+      wait_outputs(40);
+      expect_settled(1'b0, "raw words with SETTLE 0");
+      updates_before = updates_committed;
+      ctrl_write(ctrl);
+      expect_settled(1'b1, "corrected words with SETTLE 0");
+      wait_outputs(120);
+      if (updates_committed == updates_before)
+        fail("no table update after raw was cleared with SETTLE 0");
+      ctrl_write(ctrl | 8);
+      wait_outputs(40);
+      expect_settled(1'b0, "raw words again with SETTLE 0");
+      check_words_in_raw("updates with SETTLE 0");
+      ctrl_write(ctrl & 'h0FF0);
+      cal_model = 1'b0;
+      wait_outputs(40);
+      check_random_words(12, "table after raw operation");
+      raw_summary();
+      if (raw_first_edge[0][6] + raw_first_edge[0][7] < 5 || raw_first_edge[1][6] + raw_first_edge[1][7] < 5)
+        fail("raw: fewer transitions measured than made");
+    endtask
+
+    // rst_n at a core edge after the write that sets raw, edges 0 meaning a random moment; the first frame
+    // after the reset starts in the first ring cycle in which the node works
+    task raw_rst(input int ctrl_value, input int edges, input int ring_offset, input bit first_write,
+                 input int first_value, input string what);
+      byte unsigned frame [];
+      byte unsigned reply [];
+      int starts;
+      int release_cycle;
+      int value;
+      int tears;
+
+      access_frame(REG_CTRL, ctrl_value, frame);
+      drop_allowed = 1'b1;
+      starts = frames_started;
+      fork
+        send(frame, reply, 1'b0);
+        begin
+          wait (frames_started > starts);
+          wait (bench.cycle >= last_start + 6);
+          raw_written(ctrl_value[3], taken_time(last_start + 6));
+          if (edges > 0) begin
+            repeat (edges) @(posedge bench.core_clk);
+            #1.0;
+          end else begin
+            #(real'(rand_range(100, 9999)) / 1000.0);
+          end
+          void'(stream_switch(SEG_IDLE));
+          bench.check_forward = 1'b0;
+          bench.rst_n = 1'b0;
+          #1.0;
+          bench.expect_quiet = 1'b1;
+          #159.0;
+          bench.expect_quiet = 1'b0;
+          bench.rst_n = 1'b1;
+          release_cycle = bench.cycle;
+        end
+      join
+      if (edges > 0)
+        note($sformatf("%s: dec_valid fell at core edge %0d after the ring edge that set raw, %0d raw words before",
+                       what, last_drop_edge - raw_change_edge, (last_drop_edge - raw_change_edge > 6) ?
+                       last_drop_edge - raw_change_edge - 6 : 0));
+      shadow_phase = 0;
+      shadow_row = 0;
+      shadow_col = 0;
+      access_count = 0;
+      cal_model = 1'b0;
+      host_writes.delete();
+      view_queue.delete();
+      raw_reset();
+
+      // the first frame after the reset
+      if (bench.cycle > release_cycle + ring_offset - 2)
+        fail($sformatf("%s: the first ring cycle after the reset has passed", what));
+      wait (bench.cycle >= release_cycle + ring_offset - 1);
+      if (first_write)
+        access_frame(REG_CTRL, first_value, frame);
+      else
+        frame = '{NODE, 8'h00, REG_CTRL, 8'h00, 8'h00, 8'h00};
+      send(frame, reply, 1'b0);
+      if (last_start != release_cycle + ring_offset)
+        fail($sformatf("%s: the first frame after rst_n left at ring edge %0d, not %0d", what, last_start - release_cycle,
+                       ring_offset));
+      if (reply[5] != 8'h01)
+        fail($sformatf("%s: the CTRL %s in the first ring cycle after rst_n came back with status %02h", what,
+                       first_write ? "write" : "read", reply[5]));
+      if (first_write) begin
+        raw_written(first_value[3], taken_time(last_start + 6));
+        note($sformatf("%s: the CTRL write of %04h in the first ring cycle after rst_n was served", what, first_value));
+      end else if ({reply[3], reply[4]} != 16'h0000)
+        fail($sformatf("%s: CTRL reads %02h%02h in the first ring cycle after rst_n", what, reply[3], reply[4]));
+      ring_ready();
+      if (first_write)
+        expect_register(REG_CTRL, 'hFFFF, first_value, what);
+      else
+        check_reset_values(what, 1'b1);
+      reconcile_updates(last_drop_edge - 3, 1'b0, what, tears);
+    endtask
+
+    // datapath reset at its minimum length, set by one frame and cleared by the next, and a CTRL write in
+    // the ring cycle after the clearing frame
+    task raw_dp_reset(input int set_value, input int clear_value, input int next_value, input string what,
+                      output int set_edge);
+      bit valid [];
+      byte unsigned data [];
+      logic [8:0] replies [];
+      byte unsigned clear_frame [];
+      byte unsigned next_frame [];
+      int value;
+      int start;
+
+      drop_allowed = 1'b1;
+      ctrl_write(set_value);
+      set_edge = edge_at(taken_time(last_start + 6));
+      access_frame(REG_CTRL, clear_value, clear_frame);
+      access_frame(REG_CTRL, next_value, next_frame);
+      valid = new[13];
+      data = new[13];
+      foreach (valid[i]) begin
+        valid[i] = (i != 6);
+        data[i] = (i < 6) ? clear_frame[i] : ((i > 6) ? next_frame[i - 7] : 8'h00);
+      end
+      send_cycles(valid, data, replies);
+      start = last_start;
+      raw_written(clear_value[3], taken_time(start + 6));
+      raw_written(next_value[3], taken_time(start + 13));
+      if (replies[5][7:0] != 8'h01 || replies[12][7:0] != 8'h01)
+        fail($sformatf("%s: the CTRL writes that end the datapath reset and follow it came back with status %02h and %02h",
+                       what, replies[5][7:0], replies[12][7:0]));
+      for (int poll = 0; poll < 100; poll++) begin
+        read_status(value);
+        if (!value[ST_DP_ACTIVE])
+          break;
+      end
+      if (value[ST_DP_ACTIVE])
+        fail($sformatf("%s: STATUS.dp_active stays set", what));
+      expect_register(REG_CTRL, 'hFFFF, next_value, what);
+    endtask
+
+    task test_raw_resets();
+      int ring_offset;
+      int ctrl;
+      int settle;
+      int tears;
+      int value;
+      int first_write_value;
+      int start_edge;
+      int set_edge;
+      string what;
+
+      commit_delay = 10;
+      measure_ring_start(ring_offset);
+      check_reset_values("after power-up", 1'b1);
+      random_fill();
+      random_points(30);
+
+      // rst_n at each core edge of the raw transfer (1 to 7), then with raw words passing
+      for (int round = 0; round < 8; round++) begin
+        settle = rand_range(1, 4);
+        ctrl = 3 | (rand_range(0, 1) << 4) | (rand_range(5, 8) << 8);
+        configure_cal(rand32(), rand_range(1500, 3000), settle, ctrl);
+        align_then(SEG_RANDOM, 3000, "before rst_n with raw");
+        wait_outputs(rand_range(40, 90));
+        first_write_value = (round % 2 == 0) ? 'h0000 : (rand_range(0, 255) << 4);
+        if (round == 7) begin
+          ctrl_write(ctrl | 8);
+          wait_outputs(rand_range(30, 60));
+          what = "rst_n with raw words passing";
+          first_write_value = 'h0008;
+          raw_rst(ctrl | 8, 0, ring_offset, 1'b1, first_write_value, what);
+        end else begin
+          what = $sformatf("rst_n %0d core edges after CTRL.raw was set", round + 1);
+          raw_rst(ctrl | 8, round + 1, ring_offset, round % 2 == 1, first_write_value, what);
+        end
+        // The words after rst_n, corrected, are checked by the next round's traffic. Raw set in the first
+        // ring cycle after rst_n gives raw words from the first dec_valid.
+        if (raw_ctrl) begin
+          align_then(SEG_RANDOM, 3000, {what, ", after"});
+          check_latency({what, ", raw from the first word"});
+          wait_outputs(60);
+          if (!raw_last_word)
+            fail($sformatf("%s: corrected words after raw was set in the first frame", what));
+        end
+      end
+
+      // Calibration set up under raw words. The tone's phase reference counts FREQ from the alignment, so
+      // the datapath reset that follows starts it afresh.
+      settle = rand_range(2, 6);
+      ctrl = 3 | (rand_range(0, 1) << 4) | (rand_range(5, 8) << 8);
+      configure_cal_raw(rand32(), rand_range(1500, 3000), settle, ctrl);
+      wait_outputs(rand_range(30, 60));
+
+      // datapath reset with raw words passing, its end followed by a CTRL write
+      void'(stream_switch(SEG_SYNC));
+      start_edge = edge_count;
+      raw_dp_reset(ctrl | 8 | 4, ctrl | 8, ctrl | 8, "datapath reset with raw words passing", set_edge);
+      if (last_drop_edge < start_edge)
+        fail("dec_valid did not fall for the datapath reset with raw set");
+      wait_aligned(3000, "after a datapath reset with raw set");
+      start_data(SEG_RANDOM);
+      check_latency("after a datapath reset with raw set");
+      if (!raw_last_word)
+        fail("corrected words after a datapath reset with raw set");
+      throughput_window(80, "raw words after a datapath reset");
+      expect_settled(1'b0, "raw words after a datapath reset");
+      reconcile_updates(last_drop_edge - 40, 1'b1, "datapath reset with raw words passing", tears);
+
+      // raw set by the frame that clears dp_reset: raw crosses while the core is in reset
+      ctrl_write(ctrl);
+      wait_outputs(4 * settle + 80);
+      expect_settled(1'b1, "corrected words before a datapath reset cleared by the raw write");
+      void'(stream_switch(SEG_IDLE));
+      start_edge = edge_count;
+      raw_dp_reset(ctrl | 4, ctrl | 8, ctrl | 8, "datapath reset cleared by the write that sets raw", set_edge);
+      if (last_drop_edge < start_edge)
+        fail("dec_valid did not fall for the datapath reset cleared by the raw write");
+      reconcile_updates(last_drop_edge - 40, 1'b1, "datapath reset cleared by the raw write", tears);
+      if (tears > 0)
+        fail("a datapath reset left a point with unequal copies");
+      align_then(SEG_RANDOM, 3000, "after the datapath reset cleared by the raw write");
+      check_latency("after the datapath reset cleared by the raw write");
+      wait_outputs(40);
+      if (!raw_last_word)
+        fail("corrected words after the datapath reset cleared by the raw write");
+
+      // raw set by the frame that sets dp_reset, during calibration at several offsets of the update
+      // sequence, so that the core reset starts at several edges after the raw transfer
+      // The lanes stay idle after the reset until the updates in flight have been read back, so that no
+      // host access meets calibration.
+      ctrl_write(ctrl);
+      for (int round = 0; round < 6; round++) begin
+        align_then(SEG_RANDOM, 3000, "corrected words before a datapath reset that sets raw");
+        wait_outputs(4 * settle + rand_range(40, 80));
+        if (raw_last_word)
+          fail("raw words before the datapath reset that sets raw");
+        wait_for_request_offset((3 * round) % 16);
+        void'(stream_switch(SEG_IDLE));
+        start_edge = edge_count;
+        raw_dp_reset(ctrl | 8 | 4, ctrl | 8, (round % 2 == 0) ? (ctrl | 8) : ctrl,
+                     $sformatf("datapath reset in the frame that sets raw, round %0d", round), set_edge);
+        if (last_drop_edge < start_edge)
+          fail("dec_valid did not fall for the datapath reset that sets raw");
+        note($sformatf("datapath reset in the frame that sets raw, round %0d: dec_valid fell at core edge %0d after the ring edge that set raw",
+                       round, last_drop_edge - set_edge));
+        reconcile_updates(last_drop_edge - 40, 1'b1, $sformatf("datapath reset that sets raw, round %0d", round), tears);
+        if (tears > 0)
+          fail("a datapath reset left a point with unequal copies");
+        align_then(SEG_RANDOM, 3000, "after the datapath reset that sets raw");
+        wait_outputs(4 * settle + 60);
+        if (raw_last_word != raw_ctrl)
+          fail($sformatf("round %0d: words after the datapath reset do not follow CTRL.raw %0d", round, raw_ctrl));
+        if (raw_ctrl) begin
+          expect_settled(1'b0, "raw words after the datapath reset that sets raw");
+          ctrl_write(ctrl);
+          wait_outputs(4 * settle + 60);
+        end
+        expect_settled(1'b1, "corrected words after the datapath reset that sets raw");
+      end
+
+      ctrl_write(ctrl | 8);
+      wait_outputs(40);
+      ctrl_write(ctrl & 'h0FF0);
+      cal_model = 1'b0;
+      wait_outputs(40);
+      check_random_words(12, "table after the resets with raw");
+      raw_summary();
+    endtask
+
+    // ------------------------------------------------------------------
 
     task run_test();
       case (test_name)
@@ -2153,6 +2604,8 @@
         "resets_together": test_resets_together();
         "align": test_align();
         "ring": test_ring();
+        "raw": test_raw();
+        "raw_resets": test_raw_resets();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
diff -ruN a/tb/reset/control_registers.txt b/tb/reset/control_registers.txt
--- a/tb/reset/control_registers.txt
+++ b/tb/reset/control_registers.txt
@@ -52,6 +52,7 @@
 u_ring.ctrl_cal_en
 u_ring.ctrl_tbl_en
 u_ring.ctrl_dp_reset
+u_ring.ctrl_raw
 u_ring.refused
 u_ring.dp_req
 u_ring.u_status_sync.meta
@@ -90,3 +91,11 @@
 u_bank{0..3}.pin_men
 u_bank{0..3}.pin_wen
 u_bank{0..3}.host_ack
+
+# raw output: synchronizer and the flags behind it
+u_ring.u_raw_sync.meta
+u_ring.u_raw_sync.q
+u_interp{0..3}.raw_9
+u_interp0.raw_10
+u_interp0.raw_11
+u_interp0.y_raw
