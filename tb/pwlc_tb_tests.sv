// host tasks and test sequences of the pwlc testbench
package pwlc_tb_tests_pkg;
  import pwlc_tb_pkg::*;

  class pwlc_test;
    virtual bench_if bench;
    string test_name;
    real core_phase;
    real ring_phase;

    int last_start = 0;
    int frames_started = 0;
    int frames_sent = 0;
    real free_at = -1.0;
    int dp_request_edge = 0;

    function new(virtual bench_if handle);
      bench = handle;
    endfunction

    // ------------------------------------------------------------------
    // ring frames

    // raw frame and its reply
    task send(input byte unsigned bytes [], output byte unsigned reply [], input bit checked = 1'b1);
      int start;
      int length;
      logic [8:0] returned;
      length = bytes.size();
      if ($realtime != free_at)
        @(negedge bench.ring_clk);
      start = bench.cycle + 1;
      last_start = start;
      frames_started++;
      foreach (bytes[i]) begin
        bench.ring_in_valid = 1'b1;
        bench.ring_in_data = bytes[i];
        @(negedge bench.ring_clk);
      end
      bench.ring_in_valid = 1'b0;
      bench.ring_in_data = '0;

      // One idle cycle later the last byte is on ring_out, so the next frame can start now.
      @(negedge bench.ring_clk);
      reply = new[length];
      foreach (reply[i]) begin
        returned = (i == length - 1) ? {bench.ring_out_valid, bench.ring_out_data} : bench.seen[(start + i + 2) % bench.LOG];
        if (checked && !returned[8])
          fail($sformatf("ring: byte %0d of a frame did not come back", i));
        reply[i] = returned[7:0];
      end
      free_at = $realtime;
      frames_sent++;
    endtask

    // any valid pattern, with {valid, data} as forwarded
    task send_cycles(input bit valid [], input byte unsigned data [], output logic [8:0] reply []);
      int start;
      int length;
      length = valid.size();
      @(negedge bench.ring_clk);
      start = bench.cycle + 1;
      last_start = start;
      frames_started++;
      foreach (valid[i]) begin
        bench.ring_in_valid = valid[i];
        bench.ring_in_data = valid[i] ? data[i] : 8'h00;
        @(negedge bench.ring_clk);
      end
      bench.ring_in_valid = 1'b0;
      bench.ring_in_data = '0;
      wait (bench.cycle >= start + length + 1);
      reply = new[length];
      foreach (reply[i])
        reply[i] = bench.seen[(start + i + 2) % bench.LOG];
    endtask

    function real taken_time(int c);
      return bench.taken_at[c % bench.LOG];
    endfunction

    // register access
    task access(input bit write, input byte unsigned address, input int value,
                output int result, output byte unsigned status);
      byte unsigned frame [];
      byte unsigned reply [];
      frame = new[6];
      frame[0] = NODE;
      frame[1] = {7'd0, write};
      frame[2] = address;
      frame[3] = 8'(value >> 8);
      frame[4] = 8'(value);
      frame[5] = 8'h00;
      send(frame, reply);
      for (int i = 0; i < 3; i++)
        if (reply[i] != frame[i])
          fail($sformatf("ring: header byte %0d of the frame to register %02h came back as %02h", i, address, reply[i]));
      if (write && (reply[3] != frame[3] || reply[4] != frame[4]))
        fail($sformatf("ring: write data to register %02h came back as %02h%02h", address, reply[3], reply[4]));
      status = reply[5];
      if (!status[FRAME_SERVED])
        fail($sformatf("ring: frame to register %02h not served (status %02h)", address, status));
      if (status[7:3] != 0)
        fail($sformatf("ring: frame to register %02h came back with status %02h", address, status));
      result = {reply[3], reply[4]};
    endtask

    // ------------------------------------------------------------------
    // host side

    int shadow_phase = 0;
    int shadow_row = 0;
    int shadow_col = 0;
    int access_count = 0;
    int refusals = 0;

    task reg_write(input byte unsigned address, input int value);
      int result;
      byte unsigned status;
      access(1'b1, address, value, result, status);
      if (status[FRAME_REFUSED] || status[FRAME_BAD_ADDRESS])
        fail($sformatf("write of register %02h came back with status %02h", address, status));
    endtask

    task reg_read(input byte unsigned address, output int value);
      byte unsigned status;
      access(1'b0, address, 0, value, status);
      if (status[FRAME_REFUSED] || status[FRAME_BAD_ADDRESS])
        fail($sformatf("read of register %02h came back with status %02h", address, status));
    endtask

    task expect_register(input byte unsigned address, input int mask, input int value, input string what);
      int result;
      reg_read(address, result);
      if ((result & mask) != (value & mask))
        fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, address, result, value, mask));
    endtask

    function int table_address(int phase, int row, int col);
      return (phase << 12) | (row << 4) | col;
    endfunction

    function void advance_shadow();
      shadow_col++;
      if (shadow_col == 16) begin
        shadow_col = 0;
        shadow_row++;
        if (shadow_row == 32) begin
          shadow_row = 0;
          shadow_phase = (shadow_phase + 1) % 4;
        end
      end
    endfunction

    task goto_point(input int phase, input int row, input int col);
      if (phase != shadow_phase || row != shadow_row || col != shadow_col) begin
        reg_write(REG_TBL_ADDR, table_address(phase, row, col));
        shadow_phase = phase;
        shadow_row = row;
        shadow_col = col;
      end
    endtask

    // The accesses behind the first count pending writes have ended.
    function void close_host_writes(input int count = OPEN);
      foreach (host_writes[i])
        if (i < count && host_writes[i].visible_by == OPEN)
          host_writes[i].visible_by = edge_count + 14;
    endfunction

    // table access, sent again while refused
    task table_start(input byte unsigned address, input int value);
      int result;
      byte unsigned status;
      int earlier;
      earlier = host_writes.size();
      for (int attempt = 0; attempt < 400; attempt++) begin
        access(1'b1, address, value, result, status);
        if (status[FRAME_BAD_ADDRESS])
          fail($sformatf("table register %02h reported as a bad address", address));
        if (!status[FRAME_REFUSED]) begin
          close_host_writes(earlier);
          access_count++;
          return;
        end
        refusals++;
      end
      fail($sformatf("table access to register %02h refused 400 times", address));
    endtask

    task table_wait();
      int value;
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(REG_STATUS, value);
        if (!value[ST_TBL_BUSY]) begin
          close_host_writes();
          return;
        end
      end
      fail("STATUS.tbl_busy stays set");
    endtask

    task point_write(input int phase, input int row, input int col, input bit [15:0] value, input bit wait_end = 1'b1);
      host_write_t write;
      goto_point(phase, row, col);
      table_start(REG_TBL_WDATA_GO, int'(value));
      write.phase = phase;
      write.row = row;
      write.col = col;
      write.value = value;
      write.visible_by = OPEN;
      host_writes.push_back(write);
      logic_table.set_point(phase, row, col, value);
      advance_shadow();
      if (wait_end)
        table_wait();
    endtask

    task word_read(input int phase, input int row, input int col, output bit [31:0] word, input bit increment = 1'b0);
      int low;
      int high;
      goto_point(phase, row, col);
      table_start(REG_TBL_CMD, CMD_WORD_READ | (increment ? CMD_INCREMENT : 0));
      if (increment)
        advance_shadow();
      table_wait();
      reg_read(REG_TBL_RDATA_LO, low);
      reg_read(REG_TBL_RDATA_HI, high);
      word = {high[15:0], low[15:0]};
    endtask

    task point_read(input int phase, input int row, input int col, output bit [15:0] point);
      int low;
      goto_point(phase, row, col);
      table_start(REG_TBL_CMD, CMD_POINT_READ);
      table_wait();
      reg_read(REG_TBL_RDATA_LO, low);
      point = low[15:0];
    endtask

    task table_fill(input bit [15:0] value);
      reg_write(REG_TBL_WDATA, int'(value));
      table_start(REG_TBL_CMD, CMD_FILL);
      table_wait();
      logic_table.fill(value);
      view_table.fill(value);
      host_writes.delete();
    endtask

    // word index to table address
    function void word_place(int index, output int phase, output int row, output int col);
      int address;
      phase = index / 512;
      address = index % 256;
      row = 2 * (address / 16) + (index / 256) % 2;
      col = address % 16;
    endfunction

    task read_word_at(input int index, output bit [31:0] word);
      int phase;
      int row;
      int col;
      word_place(index, phase, row, col);
      word_read(phase, row, col, word);
    endtask

    // Words are read in address order, so that most reads follow on by increment.
    task read_words(table_image image, input bit wanted [2048]);
      bit [31:0] word;
      int index;
      for (int phase = 0; phase < 4; phase++)
        for (int row = 0; row < 32; row++)
          for (int col = 0; col < 16; col++) begin
            index = word_index(phase, row, col);
            if (wanted[index]) begin
              word_read(phase, row, col, word, 1'b1);
              image.word[index] = word;
            end
          end
    endtask

    task read_all_words(table_image image);
      bit wanted [2048];
      foreach (wanted[i])
        wanted[i] = 1'b1;
      read_words(image, wanted);
    endtask

    task verify_all_words(input string what);
      int mismatches = 0;
      read_all_words(readback);
      foreach (readback.word[i])
        if (readback.word[i] != logic_table.word[i]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: word %0d reads %08h, expected %08h", what, i, readback.word[i], logic_table.word[i]));
        end
      if (mismatches > 0)
        fail($sformatf("%s: %0d of 2048 words differ", what, mismatches));
      else
        note($sformatf("%s: all 2048 words as expected", what));
    endtask

    // ------------------------------------------------------------------
    // resets, alignment and waiting

    task core_cycles(input int count);
      repeat (count) @(posedge bench.core_clk);
    endtask

    task ring_cycles(input int count);
      repeat (count) @(posedge bench.ring_clk);
    endtask

    // rst_n pulse at a random moment
    task chip_reset(input real length);
      #(real'(rand_range(0, 9999)) / 1000.0);
      drop_allowed = 1'b1;
      bench.check_forward = 1'b0;
      bench.rst_n = 1'b0;
      #1.0;
      bench.expect_quiet = 1'b1;
      #(length - 1.0);
      bench.expect_quiet = 1'b0;
      bench.rst_n = 1'b1;
      shadow_phase = 0;
      shadow_row = 0;
      shadow_col = 0;
      access_count = 0;
      cal_model = 1'b0;
      host_writes.delete();
      view_queue.delete();
    endtask

    task ring_ready();
      ring_cycles(8);
      bench.check_forward = 1'b1;
    endtask

    task wait_aligned(input int limit_cycles, input string what);
      for (int i = 0; i < limit_cycles && !aligned_now; i++)
        @(posedge bench.core_clk);
      if (!aligned_now)
        fail($sformatf("%s: no dec_valid within %0d cycles", what, limit_cycles));
      else
        drop_allowed = 1'b0;
    endtask

    task wait_outputs(input int count);
      int target;
      target = out_n + count;
      while (aligned_now && out_n < target)
        @(posedge bench.core_clk);
    endtask

    // data from the next pattern boundary
    task start_data(input int kind);
      int start;
      if (epoch_k < 0)
        return;
      start = epoch_k + 32;
      while (start <= stream_top)
        start += 32;
      void'(stream_switch(kind, start));
    endtask

    task align_then(input int kind, input int limit_cycles, input string what);
      void'(stream_switch(SEG_SYNC));
      valid_expected = 1'b1;
      wait_aligned(limit_cycles, what);
      if (aligned_now)
        start_data(kind);
    endtask

    // datapath reset pulse
    task datapath_reset(input int ctrl_value);
      int value;
      drop_allowed = 1'b1;
      reg_write(REG_CTRL, ctrl_value | 4);
      dp_request_edge = edge_at(taken_time(last_start + 4));
      reg_write(REG_CTRL, ctrl_value);
      for (int poll = 0; poll < 100; poll++) begin
        reg_read(REG_STATUS, value);
        if (!value[ST_DP_ACTIVE])
          return;
      end
      fail("STATUS.dp_active stays set after the datapath reset was cleared");
    endtask

    task watchdog(input real limit_ns);
      #(limit_ns);
      fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
      finish_run();
    endtask

    task finish_run();
      note($sformatf("%0d outputs checked, %0d table accesses, %0d refusals, %0d ring frames",
                     outputs_checked, access_count, refusals, frames_sent));
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ------------------------------------------------------------------
    // common steps

    // time when every clock runs
    function real all_clocks_running();
      real start;
      start = (core_phase > ring_phase) ? core_phase : ring_phase;
      for (int lane = 0; lane < 4; lane++)
        if (lane_phase[lane] > start)
          start = lane_phase[lane];
      return clocks_start + start;
    endfunction

    // power-up reset release
    task power_up(input real length);
      drop_allowed = 1'b1;
      bench.expect_quiet = 1'b1;
      #(all_clocks_running() + length - $realtime);
      bench.expect_quiet = 1'b0;
      bench.rst_n = 1'b1;
      scoring_armed = 1'b1;
      ring_ready();
      expect_register(REG_ID, 'hFFFF, 'h7031, "ID");
    endtask

    task check_reset_values(input string what, input bit lanes_idle);
      expect_register(REG_ID, 'hFFFF, 'h7031, what);
      expect_register(REG_CTRL, 'hFFFF, 'h0000, what);
      expect_register(REG_STATUS, lanes_idle ? 'hFFFF : 'hFFFE, 'h0000, what);
      if (lanes_idle)
        expect_register(REG_LATENCY, 'hFFFF, 'h0000, what);
      expect_register(REG_FREQ_LO, 'hFFFF, 'h0000, what);
      expect_register(REG_FREQ_HI, 'hFFFF, 'h0000, what);
      expect_register(REG_AMPL, 'hFFFF, 'h0000, what);
      expect_register(REG_SETTLE, 'hFFFF, 'h0400, what);
      expect_register(REG_TBL_ADDR, 'hFFFF, 'h0000, what);
      expect_register(REG_TBL_WDATA, 'hFFFF, 'h0000, what);
      expect_register(REG_TBL_RDATA_LO, 'hFFFF, 'h0000, what);
      expect_register(REG_TBL_RDATA_HI, 'hFFFF, 'h0000, what);
    endtask

    // calibration settings, written while cal_en is 0
    task configure_cal(input int unsigned freq, input int ampl, input int settle, input int ctrl);
      reg_write(REG_CTRL, ctrl & 'h0FF0);
      reg_write(REG_FREQ_LO, freq & 'hFFFF);
      reg_write(REG_FREQ_HI, freq >> 16);
      reg_write(REG_AMPL, ampl);
      reg_write(REG_SETTLE, settle);
      reg_write(REG_CTRL, ctrl);
      updater.configure(freq, ampl, settle, ctrl);
      cal_model = ctrl[0];
    endtask

    task random_fill();
      table_fill(make_point(rand_range(-40, 40), rand_range(-100, 100)));
    endtask

    // random points over the fill
    task random_points(input int count);
      for (int i = 0; i < count; i++)
        point_write(rand_range(0, 3), rand_range(0, 31), rand_range(0, 15), 16'(rand32()), 1'b0);
      table_wait();
    endtask

    task read_status(output int value);
      reg_read(REG_STATUS, value);
    endtask

    task check_random_words(input int count, input string what);
      bit [31:0] word;
      int index;
      for (int i = 0; i < count; i++) begin
        index = rand_range(0, 2047);
        read_word_at(index, word);
        if (word != logic_table.word[index])
          fail($sformatf("%s: word %0d reads %08h, expected %08h", what, index, word, logic_table.word[index]));
      end
    endtask

    task check_point_copies(input int phase, input int row, input int col, input bit [15:0] value, input string what);
      bit [31:0] word;
      int index;
      bit high;
      for (int copy = 0; copy < copy_count(col); copy++) begin
        copy_place(phase, row, col, copy, index, high);
        read_word_at(index, word);
        if ((high ? word[31:16] : word[15:0]) != value)
          fail($sformatf("%s: copy %0d of point %0d/%0d/%0d reads %04h, expected %04h", what, copy, phase, row, col,
                         high ? word[31:16] : word[15:0], value));
      end
    endtask

    // rewrite of a point with unequal copies
    task repair_point(input int phase, input int row, input int col, input string what);
      bit [15:0] value;
      bit clash;
      int index;
      bit high;
      do begin
        value = 16'(rand32());
        clash = 1'b0;
        for (int copy = 0; copy < copy_count(col); copy++) begin
          copy_place(phase, row, col, copy, index, high);
          if (logic_table.half(index, high) == value)
            clash = 1'b1;
        end
      end while (clash);
      point_write(phase, row, col, value);
      view_table.set_point(phase, row, col, value);
      host_writes.delete();
      check_point_copies(phase, row, col, value, what);
    endtask

    // Updates in flight at a reset are read back, checked and taken over. With atomic set the words must
    // show the table after some prefix of those updates, otherwise each word may hold any value it had
    // along them.
    task reconcile_updates(input int from_edge, input bit atomic, input string what, output int tears);
      int entries [$];
      int words [$];
      bit [31:0] value;
      bit [31:0] state [2048];
      bit present [2048];
      bit allowed;
      bit match;
      int chosen;
      tears = 0;
      foreach (present[i])
        present[i] = 1'b0;
      foreach (update_log[i])
        if (update_log[i].taken_edge + (atomic ? 12 : 19) >= from_edge)
          entries.push_back(i);
      foreach (entries[e])
        for (int w = 0; w < update_log[entries[e]].count; w++) begin
          int index;
          index = update_log[entries[e]].index[w];
          if (!present[index]) begin
            present[index] = 1'b1;
            state[index] = update_log[entries[e]].old_word[w];
            words.push_back(index);
          end
        end
      foreach (words[i]) begin
        read_word_at(words[i], value);
        readback.word[words[i]] = value;
      end

      if (atomic) begin
        chosen = -1;
        for (int j = 0; j <= entries.size(); j++) begin
          match = 1'b1;
          foreach (words[i])
            if (readback.word[words[i]] != state[words[i]])
              match = 1'b0;
          if (match) begin
            chosen = j;
            break;
          end
          if (j < entries.size())
            for (int w = 0; w < update_log[entries[j]].count; w++)
              state[update_log[entries[j]].index[w]] = update_log[entries[j]].new_word[w];
        end
        if (chosen < 0)
          fail($sformatf("%s: the %0d words of the %0d updates in flight show no whole prefix of them", what,
                         words.size(), entries.size()));
        else
          note($sformatf("%s: %0d of %0d updates in flight were made, each whole", what, chosen, entries.size()));
      end else begin
        foreach (words[i]) begin
          allowed = (readback.word[words[i]] == state[words[i]]);
          foreach (entries[e])
            for (int w = 0; w < update_log[entries[e]].count; w++)
              if (update_log[entries[e]].index[w] == words[i] && update_log[entries[e]].new_word[w] == readback.word[words[i]])
                allowed = 1'b1;
          if (!allowed)
            fail($sformatf("%s: word %0d reads %08h, a value no update in flight wrote", what, words[i], readback.word[words[i]]));
        end
      end

      foreach (words[i]) begin
        logic_table.word[words[i]] = readback.word[words[i]];
        view_table.word[words[i]] = readback.word[words[i]];
      end
      view_queue.delete();

      // torn points
      foreach (words[i]) begin
        int phase;
        int row;
        int col;
        word_place(words[i], phase, row, col);
        for (int c = col; c <= col + 1 && c <= 15; c++)
          if (!logic_table.copies_equal(phase, row, c)) begin
            tears++;
            note($sformatf("%s: copies of point %0d/%0d/%0d differ after the reset", what, phase, row, c));
            repair_point(phase, row, c, what);
          end
      end
    endtask

    // ------------------------------------------------------------------
    // calibration cases

    int unsigned case_freq;
    int case_ampl;
    int case_settle;
    int case_ctrl;
    int case_fill;
    int case_periods;
    int case_cycles;
    bit [31:0] final_words [2048];

    task load_case(input string name);
      bit [31:0] config_words [8];
      string folder;
      folder = {"tests/cases/", name, "/"};
      foreach (config_words[i])
        config_words[i] = 32'hDEAD_BEEF;
      $readmemh({folder, "config.hex"}, config_words);
      if (config_words[7] != 0 || config_words[6] == 32'hDEAD_BEEF)
        fail($sformatf("%sconfig.hex is missing or has not 8 lines", folder));
      case_freq = config_words[0];
      case_ampl = int'(config_words[1] & 'hFFFF);
      case_settle = int'(config_words[2] & 'hFFFF);
      case_ctrl = int'(config_words[3] & 'hFFFF);
      case_fill = int'(config_words[4] & 'hFFFF);
      case_periods = int'(config_words[5] & 'hFFFF);
      case_cycles = int'(config_words[6]);
      if (case_cycles < 1 || case_periods < 1 || 32 * case_periods + case_cycles > 8192) begin
        fail($sformatf("%s: %0d periods and %0d data cycles do not fit the bench", name, case_periods, case_cycles));
        case_cycles = 1;
        case_periods = 1;
      end
      if (case_ctrl[2])
        fail($sformatf("%s: CTRL value %04h sets dp_reset", name, case_ctrl));

      file_input[case_cycles - 1] = 48'hA5A5_5A5A_C3C3;
      $readmemh({folder, "input.hex"}, file_input);
      if (file_input[case_cycles - 1] == 48'hA5A5_5A5A_C3C3)
        fail($sformatf("%sinput.hex is missing or shorter than %0d lines", folder, case_cycles));
      file_length = case_cycles;

      expected_count = 32 * case_periods + case_cycles;
      expected[expected_count - 1] = 56'hA5_A5A5_5A5A_C3C3;
      $readmemh({folder, "expected.hex"}, expected);
      if (expected[expected_count - 1] == 56'hA5_A5A5_5A5A_C3C3)
        fail($sformatf("%sexpected.hex is missing or shorter than %0d lines", folder, expected_count));

      final_words[2047] = 32'hA5A5_5A5A;
      $readmemh({folder, "final_words.hex"}, final_words);
      if (final_words[2047] == 32'hA5A5_5A5A)
        fail($sformatf("%sfinal_words.hex is missing or shorter than 2048 lines", folder));

      note($sformatf("case %s: FREQ %08h AMPL %0d SETTLE %0d CTRL %04h fill %04h, %0d periods, %0d data cycles",
                     name, case_freq, case_ampl, case_settle, case_ctrl, case_fill, case_periods, case_cycles));
    endtask

    // Words that no later update wrote are compared with the final words directly. The few updates made
    // until cal_en was seen cleared are checked through the bench model.
    task check_final(input int stop_edge, input bit wanted [2048], input string name);
      int tail [$];
      bit touched [2048];
      int certain;
      int mismatches;
      int chosen;
      int compared;
      int later;
      bit match;
      table_image image;
      image = new;

      if (!snapshot_taken) begin
        fail($sformatf("%s: the case did not run to its end", name));
        return;
      end
      mismatches = 0;
      foreach (final_words[i])
        if (snapshot.word[i] != final_words[i]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: bench model word %0d is %08h at the end of the case, final_words.hex has %08h", name, i,
                           snapshot.word[i], final_words[i]));
        end
      if (mismatches > 0)
        fail($sformatf("%s: the bench model differs from final_words.hex in %0d words", name, mismatches));

      foreach (touched[i])
        touched[i] = 1'b0;
      certain = 0;
      foreach (update_log[i])
        if (update_log[i].taken_edge >= epoch_edge + snapshot_n) begin
          tail.push_back(i);
          if (update_log[i].taken_edge < stop_edge)
            certain++;
          for (int w = 0; w < update_log[i].count; w++)
            touched[update_log[i].index[w]] = 1'b1;
        end

      mismatches = 0;
      compared = 0;
      later = 0;
      foreach (final_words[i])
        if (wanted[i] && touched[i])
          later++;
        else if (wanted[i]) begin
          compared++;
          if (readback.word[i] != final_words[i]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s: word %0d (phase %0d macro %0d address %0d) reads %08h, final_words.hex has %08h", name,
                             i, i / 512, (i / 256) % 2, i % 256, readback.word[i], final_words[i]));
          end
        end
      if (mismatches > 0)
        fail($sformatf("%s: %0d words differ from final_words.hex", name, mismatches));

      image.copy_from(snapshot);
      chosen = -1;
      for (int j = 0; j <= tail.size(); j++) begin
        match = 1'b1;
        foreach (touched[i])
          if (touched[i] && readback.word[i] != image.word[i])
            match = 1'b0;
        if (match && j >= certain) begin
          chosen = j;
          break;
        end
        if (j < tail.size())
          for (int w = 0; w < update_log[tail[j]].count; w++)
            image.word[update_log[tail[j]].index[w]] = update_log[tail[j]].new_word[w];
      end
      if (chosen < 0)
        fail($sformatf("%s: the words written after the case match no number of the %0d later updates", name, tail.size()));
      else
        note($sformatf("%s: %0d words read equal final_words.hex, %0d more hold %0d updates made after the case",
                       name, compared, later, chosen));

      // every point of the rows read whole
      mismatches = 0;
      for (int phase = 0; phase < 4; phase++)
        for (int row = 0; row < 32; row++)
          if (row_touched[phase * 32 + row])
            for (int col = 0; col < 16; col++)
              if (!readback.copies_equal(phase, row, col)) begin
                mismatches++;
                if (mismatches <= 4)
                  fail($sformatf("%s: copies of point %0d/%0d/%0d differ", name, phase, row, col));
              end
    endtask

    task run_case(input string name, input bit figures);
      bit wanted [2048];
      int latency;
      int data_start;
      int stop_edge;
      int value;
      real per_cycle;

      load_case(name);
      foreach (row_touched[i])
        row_touched[i] = 1'b0;
      power_up(160.0);
      table_fill(16'(case_fill));
      configure_cal(case_freq, case_ampl, case_settle, case_ctrl);
      snapshot_n = expected_count;
      snapshot_taken = 1'b0;

      // the lanes take the first marker sent
      void'(stream_switch(SEG_SYNC));
      wait_aligned(3000, name);
      if (!aligned_now || epoch_k < 0)
        return;
      data_start = epoch_k + 32 * case_periods;
      if (stream_switch(SEG_FILE, data_start) != data_start)
        fail($sformatf("%s: the lanes passed the data start before the block aligned", name));
      void'(stream_switch(SEG_SYNC, data_start + case_cycles));

      reg_read(REG_LATENCY, latency);
      if (figures)
        $display("FIGURE latency_cycles %0d", latency);
      if (latency != 12)
        fail($sformatf("%s: LATENCY reads %0d", name, latency));

      wait (out_n >= 32 * case_periods || !aligned_now);
      window_cycles = 0;
      window_valid = 0;
      window_on = 1'b1;
      wait (out_n >= expected_count - 1 || !aligned_now);
      window_on = 1'b0;
      if (out_n < expected_count - 1)
        fail($sformatf("%s: dec_valid fell after output %0d of %0d", name, out_n, expected_count));
      per_cycle = (window_cycles > 0) ? 4.0 * real'(window_valid) / real'(window_cycles) : 0.0;
      if (figures)
        $display("FIGURE samples_per_cycle %0.3f", per_cycle);
      if (per_cycle != 4.0)
        fail($sformatf("%s: %0.3f samples per cycle over %0d cycles", name, per_cycle, window_cycles));

      // stop calibration, then read every word back
      read_status(value);
      if (value[ST_SETTLED] != (case_ctrl[0] && out_n / 4 >= case_settle))
        fail($sformatf("%s: STATUS %04h after %0d samples with SETTLE %0d", name, value, out_n / 4, case_settle));
      wait_outputs(8);
      stop_edge = edge_count;
      score_on = 1'b0;
      reg_write(REG_CTRL, case_ctrl & 'h0FF0);
      cal_model = 1'b0;
      core_cycles(64);
      read_status(value);
      if (value[3:0] != 4'b0001 || value[ST_SETTLED])
        fail($sformatf("%s: STATUS %04h at the end", name, value));

      // rows the case wrote, and a sample of the others
      foreach (wanted[i])
        wanted[i] = row_touched[i / 512 * 32 + 2 * (i % 256 / 16) + i / 256 % 2];
      for (int i = 0; i < 64; i++)
        wanted[rand_range(0, 2047)] = 1'b1;
      read_words(readback, wanted);
      check_final(stop_edge, wanted, name);
      note($sformatf("%s: %0d updates at row 31, %0d at column 0, %0d at column 15, %0d reads of a word written at the same edge",
                     name, edge_updates[0], edge_updates[1], edge_updates[2], same_edge_reads));
    endtask

    task test_workload();
      run_case("cal_tone", 1'b1);
    endtask

    task test_cal_edges();
      run_case("cal_edges", 1'b0);
      if (edge_updates[0] == 0 || edge_updates[1] == 0 || edge_updates[2] == 0)
        fail("cal_edges did not update row 31 and columns 0 and 15");
    endtask

    task test_collide();
      run_case("cal_dc", 1'b0);
      if (same_edge_reads == 0)
        fail("cal_dc never read a word at the edge it was written");
    endtask

    // ------------------------------------------------------------------
    // table load, read-back and host writes during traffic

    task test_table();
      bit [15:0] point;
      bit [31:0] word;
      int rows [3] = '{0, 30, 31};
      int cols [4] = '{0, 1, 14, 15};
      int phase;
      int row;
      int col;
      int index;
      bit high;
      bit written_words [2048];

      power_up(200.0);

      // every point by TBL_WDATA_GO
      goto_point(0, 0, 0);
      for (int i = 0; i < 2048; i++)
        point_write(shadow_phase, shadow_row, shadow_col, 16'(rand32()), 1'b0);
      table_wait();
      view_table.copy_from(logic_table);
      host_writes.delete();
      expect_register(REG_TBL_ADDR, 'hFFFF, 'h0000, "TBL_ADDR after 2048 increments");
      verify_all_words("full table load");

      for (int i = 0; i < 32; i++) begin
        phase = rand_range(0, 3);
        row = rand_range(0, 31);
        col = rand_range(0, 15);
        point_read(phase, row, col, point);
        if (point != logic_table.point(phase, row, col))
          fail($sformatf("point read %0d/%0d/%0d gives %04h, expected %04h", phase, row, col, point,
                         logic_table.point(phase, row, col)));
      end

      // point writes at the grid edges during traffic
      align_then(SEG_RANDOM, 3000, "table traffic");
      wait_outputs(300);
      foreach (written_words[i])
        written_words[i] = 1'b0;
      for (int p = 0; p < 4; p++)
        foreach (rows[r])
          foreach (cols[c]) begin
            point_write(p, rows[r], cols[c], 16'(rand32()));
            for (int copy = 0; copy < copy_count(cols[c]); copy++) begin
              copy_place(p, rows[r], cols[c], copy, index, high);
              written_words[index] = 1'b1;
            end
            wait_outputs(rand_range(5, 40));
          end
      wait_outputs(200);

      foreach (written_words[i])
        if (written_words[i]) begin
          read_word_at(i, word);
          if (word != logic_table.word[i])
            fail($sformatf("after writes in traffic: word %0d reads %08h, expected %08h", i, word, logic_table.word[i]));
        end
      expect_register(REG_STATUS, 'h000F, 'h0001, "STATUS after traffic");
      wait_outputs(50);
      host_reads_during_cal();
    endtask

    // Host reads of phase 0 during calibration hold some of its update requests back, and each of those
    // updates must still be made. Phase 0 takes its samples at four fixed cells in turn and has all its
    // other samples in row 0, so no output reads a word while an update of it waits.
    task host_reads_during_cal();
      int rows [4] = '{6, 12, 18, 24};
      int cols [4] = '{5, 7, 9, 11};
      int x [4];
      int previous;
      int slope;
      int length;
      int data_n;
      int ctrl;
      int reads;
      int tears;
      int row;
      bit [15:0] point;
      bit [31:0] word;
      int index;

      length = 4096;
      for (int i = 0; i < length; i++) begin
        for (int p = 1; p < 4; p++)
          x[p] = rand_range(-2048, 2047);
        if (i % 16 == 0) begin
          x[0] = 128 * rows[(i / 16) % 4] - 2048 + rand_range(0, 127);
          do begin
            slope = 512 * cols[(i / 16) % 4] - 4096 + rand_range(0, 511);
            previous = x[0] - slope;
          end while (previous < -2048 || previous > 2047);
          if (i > 0)
            file_input[i - 1][47:36] = 12'(previous);
        end else begin
          x[0] = rand_range(-2048, -1921);
        end
        file_input[i] = {12'(x[3]), 12'(x[2]), 12'(x[1]), 12'(x[0])};
      end
      file_length = length;

      void'(stream_switch(SEG_IDLE));
      core_cycles(40);
      datapath_reset(0);
      ctrl = 3 | (rand_range(0, 1) << 4) | (rand_range(4, 8) << 8);
      configure_cal(rand32(), rand_range(1500, 3000), 0, ctrl);
      align_then(SEG_FILE, 3000, "host reads during calibration");
      data_n = segments[segments.size() - 1].start - epoch_k;

      // point reads of rows that no update writes
      wait_outputs(data_n + 64 - out_n);
      reads = 0;
      while (aligned_now && out_n < data_n + length - 400) begin
        row = rand_range(28, 31);
        point_read(0, row, shadow_col, point);
        if (point != logic_table.point(0, row, shadow_col))
          fail($sformatf("point read 0/%0d/%0d during calibration gives %04h, expected %04h", row, shadow_col, point,
                         logic_table.point(0, row, shadow_col)));
        reads++;
      end

      void'(stream_switch(SEG_IDLE));
      datapath_reset(ctrl);
      reg_write(REG_CTRL, 0);
      cal_model = 1'b0;
      reconcile_updates(last_drop_edge - 40, 1'b1, "datapath reset after host reads", tears);
      for (int site = 0; site < 4; site++)
        for (int r = rows[site]; r <= rows[site] + 1; r++)
          for (int c = cols[site] - 1; c <= cols[site] + 1; c++) begin
            index = word_index(0, r, c);
            read_word_at(index, word);
            if (word != logic_table.word[index])
              fail($sformatf("after %0d host reads during calibration: word %0d reads %08h, expected %08h", reads,
                             index, word, logic_table.word[index]));
          end
      note($sformatf("%0d host reads during calibration, updates of phase 0 all made", reads));
    endtask

    // ------------------------------------------------------------------
    // latency

    task check_latency(input string what);
      int latency;
      real second;
      real first_read;
      real when;
      reg_read(REG_LATENCY, latency);
      if (latency != 12)
        fail($sformatf("%s: LATENCY reads %0d", what, latency));
      if (epoch_k < 0)
        return;
      second = 0.0;
      for (int lane = 0; lane < 4; lane++) begin
        when = captured_at(lane, epoch_k + 1);
        if (when > second)
          second = when;
      end
      first_read = time_of_edge(first_valid_edge - 11);
      note($sformatf("%s: LATENCY %0d, first dec_valid %0.2f cycles after the last lane took the word after the marker",
                     what, latency, (time_of_edge(first_valid_edge) - second) / clock_period));
      if (first_read <= second)
        fail($sformatf("%s: dec_valid came less than 12 cycles after the FIFOs could first be read", what));
      if (first_read - second > 6.0 * clock_period)
        fail($sformatf("%s: the first read came %0.2f cycles after the second word reached every lane", what,
                       (first_read - second) / clock_period));
      if (last_output[0] == 0 && out_n == 0)
        fail($sformatf("%s: the first output is not the marker", what));
    endtask

    task test_latency();
      power_up(200.0);
      expect_register(REG_LATENCY, 'hFFFF, 'h0000, "LATENCY before alignment");
      random_fill();
      random_points(40);

      align_then(SEG_RANDOM, 3000, "latency");
      check_latency("first alignment");
      wait_outputs(100);

      // again with lanes skewed by whole words
      void'(stream_switch(SEG_IDLE));
      datapath_reset(0);
      lane_skew = '{0, 1, 1, 0};
      align_then(SEG_RANDOM, 3000, "latency, skewed lanes");
      check_latency("skewed lanes");
      wait_outputs(100);

      void'(stream_switch(SEG_IDLE));
      datapath_reset(0);
      lane_skew = '{1, 0, 1, 0};
      align_then(SEG_RANDOM, 3000, "latency, skewed lanes");
      check_latency("skewed lanes, other order");
      wait_outputs(100);
    endtask

    // ------------------------------------------------------------------
    // rst_n

    // With bytes for another node streaming past, the first byte forwarded after the release tells at
    // which ring edge the node starts to work.
    task measure_ring_start(output int offset);
      int release_cycle;
      bit valid [];
      byte unsigned data [];
      logic [8:0] reply [];
      int first;

      drop_allowed = 1'b1;
      bench.expect_quiet = 1'b1;
      #(all_clocks_running() + 120.0 - $realtime);
      valid = new[24];
      data = new[24];
      foreach (valid[i]) begin
        valid[i] = 1'b1;
        data[i] = 8'h11;
      end
      release_cycle = 0;
      fork
        send_cycles(valid, data, reply);
        begin
          @(posedge bench.ring_clk);
          @(posedge bench.ring_clk);
          #10.0;
            bench.expect_quiet = 1'b0;
          bench.rst_n = 1'b1;
          scoring_armed = 1'b1;
          release_cycle = bench.cycle;
        end
      join
      first = -1;
      foreach (reply[i])
        if (first < 0 && reply[i][8])
          first = i;
      if (first < 0) begin
        fail("ring: nothing forwarded after rst_n was released");
        offset = 4;
      end else begin
        offset = last_start + first - release_cycle;
        for (int i = first; i < 24; i++)
          if (reply[i] != 9'h111)
            fail($sformatf("ring: byte %0d after the reset came out as %03h", i, reply[i]));
      end
      note($sformatf("ring node works from the %0d. ring edge after rst_n is released", offset));
      ring_ready();
    endtask

    // rst_n released 10 ns after a ring edge, then a frame at the first working edge
    task reset_with_first_frame(input int offset);
      int release_cycle;
      byte unsigned frame [];
      byte unsigned reply [];
      drop_allowed = 1'b1;
      bench.check_forward = 1'b0;
      #(real'(rand_range(0, 9999)) / 1000.0);
      bench.rst_n = 1'b0;
      #1.0;
      bench.expect_quiet = 1'b1;
      #160.0;
      @(posedge bench.ring_clk);
      #10.0;
      bench.expect_quiet = 1'b0;
      bench.rst_n = 1'b1;
      release_cycle = bench.cycle;
      shadow_phase = 0;
      shadow_row = 0;
      shadow_col = 0;
      access_count = 0;
      cal_model = 1'b0;
      host_writes.delete();
      view_queue.delete();
      wait (bench.cycle >= release_cycle + offset - 1);
      frame = new[6];
      frame = '{NODE, 8'h00, REG_ID, 8'h00, 8'h00, 8'h00};
      send(frame, reply, 1'b0);
      if (last_start != release_cycle + offset)
        fail("ring: the first frame after the reset left at the wrong edge");
      if (reply[5] != 8'h01 || reply[3] != 8'h70 || reply[4] != 8'h31)
        fail($sformatf("ring: a frame starting in the first cycle after rst_n came back as %02h %02h %02h %02h %02h %02h",
                       reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]));
      else
        note("ring: the frame starting in the first cycle after rst_n was served");
      ring_ready();
    endtask

    // TBL_WDATA_GO with rst_n falling just after the given number of core edges from the ring edge that
    // takes the request
    task cut_point_write(input int phase, input int row, input int col, input bit [15:0] value, input int edges);
      byte unsigned frame [];
      byte unsigned reply [];
      int starts;
      goto_point(phase, row, col);
      access_frame(REG_TBL_WDATA_GO, value, frame);
      drop_allowed = 1'b1;
      starts = frames_started;
      fork
        send(frame, reply, 1'b0);
        begin
          wait (frames_started > starts);
          wait (bench.cycle >= last_start + 6);
          repeat (edges) @(posedge bench.core_clk);
          #1.0;
          bench.check_forward = 1'b0;
          bench.rst_n = 1'b0;
          #1.0;
          bench.expect_quiet = 1'b1;
          #159.0;
          bench.expect_quiet = 1'b0;
          bench.rst_n = 1'b1;
        end
      join
      shadow_phase = 0;
      shadow_row = 0;
      shadow_col = 0;
      access_count = 0;
      cal_model = 1'b0;
      host_writes.delete();
      view_queue.delete();
      ring_ready();
    endtask

    // Point col of phase 3 row 0 is left with unequal copies. rst_n cuts its write between word col-1
    // and word col, at a core edge found by trying each in turn.
    task tear_point(input int col, output bit torn);
      bit [31:0] below;
      bit [31:0] at;
      bit [15:0] old;
      bit [15:0] value;
      int index_below;
      int index_at;
      index_below = word_index(3, 0, col - 1);
      index_at = word_index(3, 0, col);
      torn = 1'b0;
      for (int edges = 4; edges < 10 && !torn; edges++) begin
        old = logic_table.point(3, 0, col);
        value = old ^ 16'(rand_range(1, 65535));
        cut_point_write(3, 0, col, value, edges);
        read_word_at(index_below, below);
        read_word_at(index_at, at);
        if (below[15:0] != logic_table.word[index_below][15:0] || at[31:16] != logic_table.word[index_at][31:16]
            || (below[31:16] != old && below[31:16] != value) || (at[15:0] != old && at[15:0] != value))
          fail($sformatf("rst_n %0d core edges into a point write: words %08h %08h, point %04h or %04h expected", edges,
                         below, at, old, value));
        logic_table.word[index_below] = below;
        logic_table.word[index_at] = at;
        view_table.word[index_below] = below;
        view_table.word[index_at] = at;
        torn = below[31:16] != at[15:0];
        if (torn)
          note($sformatf("rst_n %0d core edges into the write of point 3/0/%0d left copies %04h and %04h", edges, col,
                         at[15:0], below[31:16]));
      end
    endtask

    // Updates of row 31 use only the odd macro, so they must leave the unequal copies of a point in
    // row 0 as they are. Phase 3 takes every sample in row 31 at the torn column.
    task torn_copies_kept();
      int col;
      bit torn;
      int x [4];
      int ctrl;
      int start_edge;
      int updates;
      int tears;
      bit [31:0] word;

      col = rand_range(8, 14);
      tear_point(col, torn);
      if (!torn) begin
        fail($sformatf("no rst_n timing left point 3/0/%0d with unequal copies", col));
        return;
      end

      for (int i = 0; i < 256; i++) begin
        x[3] = rand_range(1920, 2047);
        x[2] = x[3] - (512 * col - 4096 + rand_range(0, 511));
        x[1] = rand_range(-2048, 2047);
        x[0] = rand_range(-2048, 2047);
        file_input[i] = {12'(x[3]), 12'(x[2]), 12'(x[1]), 12'(x[0])};
      end
      file_length = 256;
      ctrl = 3 | (rand_range(0, 1) << 4) | (rand_range(4, 8) << 8);
      configure_cal(rand32(), rand_range(1500, 3000), 0, ctrl);
      start_edge = edge_count;
      align_then(SEG_FILE, 3000, "row 31 updates");
      wait_outputs(300);
      void'(stream_switch(SEG_IDLE));
      chip_reset(160.0);
      ring_ready();
      reconcile_updates(last_drop_edge - 3, 1'b0, "rst_n after row 31 updates", tears);

      updates = 0;
      foreach (update_log[i])
        if (update_log[i].taken_edge > start_edge && update_log[i].index[0] == word_index(3, 31, col - 1))
          updates++;
      if (updates == 0)
        fail($sformatf("no update of row 31 column %0d in phase 3", col));
      for (int c = col - 1; c <= col; c++) begin
        read_word_at(word_index(3, 0, c), word);
        if (word != logic_table.word[word_index(3, 0, c)])
          fail($sformatf("word %0d of phase 3 row 0 reads %08h after %0d updates of row 31, expected %08h", c, word,
                         updates, logic_table.word[word_index(3, 0, c)]));
      end
      note($sformatf("point 3/0/%0d kept its unequal copies through %0d updates of row 31", col, updates));
      repair_point(3, 0, col, "torn point in row 0");
    endtask

    task test_reset_rst();
      int ring_offset;
      int tears;
      int total_tears;
      int ctrl;

      measure_ring_start(ring_offset);
      check_reset_values("after power-up", 1'b1);
      random_fill();
      random_points(40);
      total_tears = 0;

      for (int round = 0; round < 6; round++) begin
        if (round != 2) begin
          ctrl = 3 | (rand_range(0, 1) << 4) | (rand_range(4, 8) << 8);
          configure_cal(rand32(), rand_range(1500, 3000), 1, ctrl);
        end
        align_then(SEG_RANDOM, 3000, "before rst_n");
        wait_outputs(rand_range(60, 400));
        void'(stream_switch(SEG_IDLE));
        if (round == 1)
          reset_with_first_frame(ring_offset);
        else begin
          chip_reset(160.0);
          ring_ready();
        end
        check_reset_values($sformatf("after rst_n in round %0d", round), 1'b1);
        reconcile_updates(last_drop_edge - 3, 1'b0, $sformatf("rst_n in round %0d", round), tears);
        total_tears += tears;
        check_random_words(24, $sformatf("words after rst_n in round %0d", round));
      end
      note($sformatf("%0d points were left with unequal copies and written again", total_tears));
      torn_copies_kept();

      align_then(SEG_RANDOM, 3000, "after the last rst_n");
      wait_outputs(200);
    endtask

    // ------------------------------------------------------------------
    // datapath reset

    task check_kept(input int ctrl, input int unsigned freq, input int ampl, input int settle, input string what);
      expect_register(REG_CTRL, 'hFFFF, ctrl, what);
      expect_register(REG_FREQ_LO, 'hFFFF, freq & 'hFFFF, what);
      expect_register(REG_FREQ_HI, 'hFFFF, freq >> 16, what);
      expect_register(REG_AMPL, 'hFFFF, ampl, what);
      expect_register(REG_SETTLE, 'hFFFF, settle, what);
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(shadow_phase, shadow_row, shadow_col), what);
    endtask

    // wait until a frame started now takes byte 4 at an offset of the update sequence
    task wait_for_request_offset(input int target);
      real next_fall;
      real byte4;
      int predicted;
      for (int i = 0; i < 400; i++) begin
        next_fall = ring_phase + 20.0 + 40.0 * $ceil(($realtime - ring_phase - 20.0) / 40.0);
        if (next_fall <= $realtime)
          next_fall += 40.0;
        byte4 = next_fall + 180.0;
        predicted = edge_count + int'($floor((byte4 - time_of_edge(edge_count)) / clock_period));
        if ((predicted - epoch_edge) % 16 == target)
          return;
        @(posedge bench.core_clk);
      end
    endtask

    task test_reset_dp();
      int unsigned freq;
      int ampl;
      int settle;
      int ctrl;
      int value;
      int start_edge;
      int tears;
      int offset_seen [16];
      int covered;
      int first_written;
      bit [15:0] point;
      bit [15:0] next_point;
      bit [15:0] go_value;
      int result;
      byte unsigned status;
      int phase;
      int row;
      int col;
      real fill_time;
      real drop_time;

      power_up(200.0);
      random_fill();
      random_points(40);

      // in mid-traffic, without calibration
      freq = rand32();
      ampl = rand_range(1000, 4000);
      settle = rand_range(1, 30);
      configure_cal(freq, ampl, settle, 'h0410);
      reg_write(REG_TBL_WDATA, 'h1234);
      align_then(SEG_RANDOM, 3000, "traffic");
      wait_outputs(150);
      void'(stream_switch(SEG_SYNC));
      start_edge = edge_count;
      datapath_reset('h0410);
      if (last_drop_edge < start_edge)
        fail("dec_valid did not fall for the datapath reset");
      check_kept('h0410, freq, ampl, settle, "after a datapath reset");
      expect_register(REG_TBL_WDATA, 'hFFFF, 'h1234, "after a datapath reset");
      wait_aligned(3000, "realignment after the datapath reset");
      start_data(SEG_RANDOM);
      wait_outputs(150);
      check_random_words(16, "words after the datapath reset");

      // during calibration, at each offset of the update sequence
      void'(stream_switch(SEG_IDLE));
      datapath_reset('h0410);
      ctrl = 3 | (0 << 4) | (6 << 8);
      configure_cal(freq, ampl, 1, ctrl);
      foreach (offset_seen[i])
        offset_seen[i] = 0;
      for (int round = 0; round < 16; round++) begin
        align_then(SEG_RANDOM, 3000, "calibration before the datapath reset");
        wait_outputs(rand_range(40, 120));
        wait_for_request_offset(round % 16);
        void'(stream_switch(SEG_IDLE));
        start_edge = edge_count;
        datapath_reset(ctrl);
        if (last_drop_edge < start_edge)
          fail("dec_valid did not fall for the datapath reset");
        offset_seen[(dp_request_edge - epoch_edge) % 16]++;
        read_status(value);
        if (value[7:1] != 0 || value[0])
          fail($sformatf("STATUS %04h after the datapath reset", value));
        check_kept(ctrl, freq, ampl, 1, $sformatf("datapath reset %0d", round));
        reconcile_updates(last_drop_edge - 40, 1'b1, $sformatf("datapath reset %0d", round), tears);
        if (tears > 0)
          fail("a datapath reset left a point with unequal copies");
      end
      covered = 0;
      foreach (offset_seen[i])
        if (offset_seen[i] > 0)
          covered++;
      note($sformatf("datapath reset requests came at %0d of the 16 offsets of the update sequence", covered));

      // calibration off, lanes idle
      reg_write(REG_CTRL, 0);
      cal_model = 1'b0;

      // odd number of accesses, then a datapath reset
      phase = rand_range(0, 3);
      row = rand_range(0, 31);
      col = rand_range(0, 12);
      goto_point(phase, row, col);
      first_written = 0;
      while (first_written < 3 || access_count % 2 == 0) begin
        point_write(shadow_phase, shadow_row, shadow_col, 16'(rand32()));
        first_written++;
      end
      next_point = logic_table.point(shadow_phase, shadow_row, shadow_col);
      go_value = next_point ^ 16'h5A5A;
      reg_write(REG_TBL_WDATA, go_value);
      datapath_reset(0);
      core_cycles(60);
      check_kept(0, freq, ampl, 1, "after an odd number of accesses and a datapath reset");
      expect_register(REG_TBL_WDATA, 'hFFFF, go_value, "TBL_WDATA after the datapath reset");
      check_point_copies(shadow_phase, shadow_row, shadow_col, next_point, "point after the last access");
      for (int i = 0; i < 16; i++) begin
        int index;
        index = word_index(phase, row, 0) + i;
        read_word_at(index, readback.word[index]);
        if (readback.word[index] != logic_table.word[index])
          fail($sformatf("word %0d reads %08h after the datapath reset, expected %08h", index, readback.word[index],
                         logic_table.word[index]));
      end

      // access just before the reset, and refusals during it
      phase = rand_range(0, 3);
      row = rand_range(0, 31);
      col = rand_range(0, 14);
      point = 16'(rand32());
      reg_write(REG_STATUS, 'h0800);
      point_write(phase, row, col, point, 1'b0);
      reg_write(REG_CTRL, 4);
      read_status(value);
      if (!value[ST_DP_ACTIVE])
        fail($sformatf("STATUS %04h: dp_active not set during the datapath reset", value));
      access(1'b1, REG_TBL_WDATA_GO, 16'hBEEF, result, status);
      if (!status[FRAME_REFUSED])
        fail("a point write during the datapath reset was not refused");
      access(1'b1, REG_TBL_CMD, CMD_POINT_READ, result, status);
      if (!status[FRAME_REFUSED])
        fail("a point read during the datapath reset was not refused");
      read_status(value);
      if (!value[ST_REFUSED])
        fail($sformatf("STATUS %04h: refused not set", value));
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(shadow_phase, shadow_row, shadow_col), "TBL_ADDR after refusals");
      expect_register(REG_TBL_WDATA, 'hFFFF, point, "TBL_WDATA after a refused TBL_WDATA_GO");
      reg_write(REG_CTRL, 0);
      for (int poll = 0; poll < 100; poll++) begin
        read_status(value);
        if (!value[ST_DP_ACTIVE])
          break;
      end
      if (value[ST_DP_ACTIVE] || value[ST_TBL_BUSY])
        fail($sformatf("STATUS %04h after the datapath reset ended", value));

      // first access after the reset
      goto_point(phase, row, col);
      access(1'b1, REG_TBL_CMD, CMD_POINT_READ, result, status);
      if (status[FRAME_REFUSED])
        fail("the first access after the datapath reset was refused");
      access_count++;
      table_wait();
      reg_read(REG_TBL_RDATA_LO, result);
      if (result[15:0] != point)
        fail($sformatf("the point written just before the datapath reset reads %04h, expected %04h", result[15:0], point));
      check_point_copies(phase, row, col, point, "point written just before the datapath reset");
      reg_write(REG_STATUS, 'h0800);
      read_status(value);
      if (value[ST_REFUSED])
        fail("writing STATUS bit 11 did not clear refused");

      // fill in progress holds the datapath reset off
      align_then(SEG_RANDOM, 3000, "traffic before the fill");
      wait_outputs(50);
      score_on = 1'b0;
      point = make_point(rand_range(-60, 60), rand_range(-120, 120));
      reg_write(REG_TBL_WDATA, point);
      table_start(REG_TBL_CMD, CMD_FILL);
      fill_time = taken_time(last_start + 4);
      void'(stream_switch(SEG_SYNC));
      drop_allowed = 1'b1;
      reg_write(REG_CTRL, 4);
      wait (!aligned_now);
      drop_time = time_of_edge(last_drop_edge);
      if (drop_time - fill_time < 256.0 * clock_period)
        fail($sformatf("dec_valid fell %0.1f cycles after the fill was taken, before the fill could end",
                       (drop_time - fill_time) / clock_period));
      reg_write(REG_CTRL, 0);
      for (int poll = 0; poll < 100; poll++) begin
        read_status(value);
        if (!value[ST_DP_ACTIVE])
          break;
      end
      close_host_writes();
      logic_table.fill(point);
      view_table.fill(point);
      score_on = 1'b1;
      wait_aligned(3000, "after the fill");
      start_data(SEG_RANDOM);
      wait_outputs(100);
      check_random_words(8, "words after the fill");
    endtask

    // ------------------------------------------------------------------
    // both resets, at every offset of a table handshake

    task ensure_traffic(input string what);
      if (!aligned_now)
        align_then(SEG_RANDOM, 3000, what);
      else if (!traffic_is_data())
        start_data(SEG_RANDOM);
      wait_outputs(30);
    endtask

    function bit traffic_is_data();
      return segments.size() > 0 && segments[segments.size() - 1].kind == SEG_RANDOM;
    endfunction

    // Outputs may show a hand-sent point write from now on. If a reset may cut the write, that lasts until
    // the point is read back.
    function void expect_point_write(input int phase, input int row, input int col, input bit [15:0] value,
                                     input bit cut);
      host_write_t write;
      write.phase = phase;
      write.row = row;
      write.col = col;
      write.value = value;
      write.visible_by = cut ? UNSETTLED : OPEN;
      host_writes.push_back(write);
    endfunction

    task access_frame(input byte unsigned address, input int value, output byte unsigned frame []);
      frame = new[6];
      frame[0] = NODE;
      frame[1] = 8'h01;
      frame[2] = address;
      frame[3] = 8'(value >> 8);
      frame[4] = 8'(value);
      frame[5] = 8'h00;
    endtask

    // every copy of a point written across a reset holds the old or the new value
    task settle_point(input int phase, input int row, input int col, input bit [15:0] old, input bit [15:0] value,
                                input bit must_land, input string what);
        bit [31:0] word;
      int index;
      bit high;
      bit [15:0] half;
      int new_copies;
      new_copies = 0;
      for (int copy = 0; copy < copy_count(col); copy++) begin
        copy_place(phase, row, col, copy, index, high);
        read_word_at(index, word);
        half = high ? word[31:16] : word[15:0];
        if (half != old && half != value)
          fail($sformatf("%s: copy %0d of point %0d/%0d/%0d reads %04h, neither %04h nor %04h", what, copy, phase, row,
                         col, half, old, value));
        if (half == value)
          new_copies++;
        if (high)
          logic_table.word[index][31:16] = half;
        else
          logic_table.word[index][15:0] = half;
        view_table.word[index] = logic_table.word[index];
      end
      if (must_land && new_copies != copy_count(col))
        fail($sformatf("%s: the access to point %0d/%0d/%0d was lost", what, phase, row, col));
      for (int i = host_writes.size() - 1; i >= 0; i--)
        if (host_writes[i].phase == phase && host_writes[i].row == row && host_writes[i].col == col)
          host_writes.delete(i);
      if (!logic_table.copies_equal(phase, row, col)) begin
        note($sformatf("%s: copies of point %0d/%0d/%0d differ after the reset", what, phase, row, col));
        repair_point(phase, row, col, what);
      end
    endtask

    task block_works(input string what);
      bit [15:0] value;
      int phase;
      int row;
      int col;
      expect_register(REG_ID, 'hFFFF, 'h7031, what);
      ensure_traffic(what);
      wait_outputs(40);
      phase = rand_range(0, 3);
      row = rand_range(0, 31);
      col = rand_range(0, 15);
      value = 16'(rand32());
      point_write(phase, row, col, value);
      check_point_copies(phase, row, col, value, what);
    endtask

    task test_resets_together();
      byte unsigned frame [];
      byte unsigned reply [];
      byte unsigned set_frame [];
      bit valid [];
      byte unsigned data [];
      logic [8:0] replies [];
      int phase;
      int row;
      int col;
      bit [15:0] old;
      bit [15:0] value;
      int starts;
      int offset;
      int ctrl_result;
      string what;

      power_up(160.0);
      random_fill();
      random_points(30);

      for (int round = 0; round < 52; round++) begin
        ensure_traffic("before a reset");
        phase = rand_range(0, 3);
        row = rand_range(0, 31);
        col = rand_range(0, 15);
        old = logic_table.point(phase, row, col);
        value = old ^ 16'(rand_range(1, 65535));
        goto_point(phase, row, col);
        access_frame(REG_TBL_WDATA_GO, value, frame);

        if (round < 36) begin
          // rst_n alone, offset cycles after the access was taken
          offset = round;
          what = $sformatf("rst_n %0d cycles into a point write", offset);
          expect_point_write(phase, row, col, value, 1'b1);
          starts = frames_started;
          fork
            send(frame, reply, 1'b0);
            begin
              wait (frames_started > starts);
              wait (bench.cycle >= last_start + 4);
              #(real'(offset) * clock_period + 0.3);
              void'(stream_switch(SEG_SYNC));
              drop_allowed = 1'b1;
              bench.check_forward = 1'b0;
              bench.rst_n = 1'b0;
              #1.0;
              bench.expect_quiet = 1'b1;
              #159.0;
              bench.expect_quiet = 1'b0;
              bench.rst_n = 1'b1;
            end
          join
          shadow_phase = 0;
          shadow_row = 0;
          shadow_col = 0;
          access_count = 0;
          view_queue.delete();
          ring_ready();
          settle_point(phase, row, col, old, value, 1'b0, what);
        end else if (round < 46) begin
          // datapath reset alone, set by the frame after the access and cleared by the next
          offset = round - 36;
          what = $sformatf("datapath reset %0d idle cycles after a point write", offset + 1);
          expect_point_write(phase, row, col, value, 1'b0);
          void'(stream_switch(SEG_SYNC));
          drop_allowed = 1'b1;
          access_frame(REG_CTRL, 4, set_frame);
          valid = new[12 + offset + 1];
          data = new[12 + offset + 1];
          foreach (valid[i]) begin
            valid[i] = (i < 6) || (i > 6 + offset);
            data[i] = (i < 6) ? frame[i] : ((i > 6 + offset) ? set_frame[i - 7 - offset] : 8'h00);
          end
          send_cycles(valid, data, replies);
          if (replies[5][FRAME_REFUSED] || !replies[5][FRAME_SERVED])
            fail($sformatf("%s: the point write came back with status %02h", what, replies[5][7:0]));
          if (!replies[11 + offset + 1][FRAME_SERVED])
            fail($sformatf("%s: the CTRL write came back with status %02h", what, replies[11 + offset + 1][7:0]));
          access_count++;
          advance_shadow();
          reg_write(REG_CTRL, 0);
          for (int poll = 0; poll < 100; poll++) begin
            read_status(ctrl_result);
            if (!ctrl_result[ST_DP_ACTIVE] && !ctrl_result[ST_TBL_BUSY])
              break;
          end
          settle_point(phase, row, col, old, value, 1'b1, what);
        end else begin
          // rst_n offset cycles into a datapath reset
          offset = 3 * (round - 46);
          what = $sformatf("rst_n %0d cycles into a datapath reset", offset);
          expect_point_write(phase, row, col, value, 1'b1);
          table_start(REG_TBL_WDATA_GO, value);
          advance_shadow();
          void'(stream_switch(SEG_SYNC));
          drop_allowed = 1'b1;
          access_frame(REG_CTRL, 4, set_frame);
          starts = frames_started;
          fork
            send(set_frame, reply, 1'b0);
            begin
              wait (frames_started > starts);
              wait (bench.cycle >= last_start + 4);
              #(real'(offset) * clock_period + 0.3);
              bench.check_forward = 1'b0;
              bench.rst_n = 1'b0;
              #1.0;
              bench.expect_quiet = 1'b1;
              #159.0;
              bench.expect_quiet = 1'b0;
              bench.rst_n = 1'b1;
            end
          join
          shadow_phase = 0;
          shadow_row = 0;
          shadow_col = 0;
          access_count = 0;
          view_queue.delete();
          ring_ready();
          expect_register(REG_CTRL, 'hFFFF, 0, what);
          settle_point(phase, row, col, old, value, 1'b0, what);
        end
        block_works(what);
      end
    endtask

    // ------------------------------------------------------------------
    // alignment

    task expect_status(input int mask, input int value, input string what);
      expect_register(REG_STATUS, mask, value, what);
    endtask

    // Skews change only while the block is not aligned, or a lane would repeat or skip words.
    task realign(input int skews [4], input string what);
      void'(stream_switch(SEG_IDLE));
      core_cycles(40);
      datapath_reset(0);
      lane_skew = skews;
      expect_status('h00FF, 'h0000, {what, ", before the pattern"});
    endtask

    task test_align();
      int skews [4];
      int start;
      int value;

      power_up(200.0);
      random_fill();
      random_points(40);

      // marker skews of up to two cycles align
      for (int round = 0; round < 5; round++) begin
        case (round)
          0: skews = '{0, 0, 0, 0};
          1: skews = '{0, 1, 2, 0};
          2: skews = '{2, 1, 0, 2};
          3: skews = '{0, 2, 1, 2};
          default: skews = '{1, 0, 2, 1};
        endcase
        realign(skews, $sformatf("skews %0d %0d %0d %0d", skews[0], skews[1], skews[2], skews[3]));
        align_then(SEG_RANDOM, 3000, $sformatf("skews %0d %0d %0d %0d", skews[0], skews[1], skews[2], skews[3]));
        wait_outputs(150);
        expect_status('h00FF, 'h0001, $sformatf("aligned with skews %0d %0d %0d %0d", skews[0], skews[1], skews[2], skews[3]));
      end

      // three cycles apart
      realign('{0, 0, 3, 0}, "skew of 3");
      valid_expected = 1'b0;
      void'(stream_switch(SEG_SYNC));
      core_cycles(400);
      read_status(value);
      if (value[ST_ALIGNED] || !value[ST_ALIGN_RETRY] || (value[7:4] & 4'b1011) != 4'b1011)
        fail($sformatf("skew of 3: STATUS %04h, expected align_retry with lanes 0, 1 and 3 in fail_lanes", value));

      // eight cycles apart, without the late lane
      void'(stream_switch(SEG_IDLE));
      core_cycles(40);
      datapath_reset(0);
      lane_skew = '{0, 0, 8, 0};
      void'(stream_switch(SEG_SYNC));
      core_cycles(400);
      expect_status('h00FF, 'h00B2, "skew of 8");

      // the pattern lines up again
      lane_skew = '{0, 0, 0, 0};
      valid_expected = 1'b1;
      wait_aligned(3000, "once the skew is gone");
      start_data(SEG_RANDOM);
      wait_outputs(150);
      expect_status('h0003, 'h0003, "aligned after retries");

      // a lane that takes the marker 32 words after the others
      realign('{0, 0, 0, 0}, "one lane a marker late");
      start = stream_switch(SEG_SYNC);
      lane_drop_marker[1] = start;
      wait_aligned(3000, "one lane a marker late");
      start_data(SEG_RANDOM);
      wait_outputs(150);
      expect_status('h00FF, 'h00D3, "one lane a marker late");
      lane_drop_marker[1] = -1;

      // a lane without markers never aligns
      realign('{0, 0, 0, 0}, "lane 3 without markers");
      lane_no_marker[3] = 1'b1;
      valid_expected = 1'b0;
      void'(stream_switch(SEG_SYNC));
      core_cycles(600);
      expect_status('h00FF, 'h0072, "lane 3 without markers");

      // sticky flags cleared by a datapath reset
      void'(stream_switch(SEG_IDLE));
      core_cycles(40);
      datapath_reset(0);
      expect_status('h00FF, 'h0000, "after a datapath reset");
      lane_no_marker[3] = 1'b0;
      valid_expected = 1'b1;
      align_then(SEG_RANDOM, 3000, "lane 3 back");
      wait_outputs(150);
      expect_status('h00FF, 'h0001, "lane 3 back");

      // underflow and overflow
      score_on = 1'b0;
      lane_stall[1] = 10;
      core_cycles(40);
      read_status(value);
      if (!aligned_now || !value[ST_ALIGNED] || !value[ST_UNDERFLOW])
        fail($sformatf("STATUS %04h after lane 1 stopped for 10 cycles", value));
      else
        note($sformatf("STATUS %04h after lane 1 stopped for 10 cycles", value));

      // lane 1 clock stopped through the datapath reset
      lane_stall[1] = 1000000;
      void'(stream_switch(SEG_IDLE));
      core_cycles(40);
      datapath_reset(0);
      expect_status('h00FF, 'h0000, "underflow cleared by a datapath reset");

      // The clock comes back while the core is armed and the stream is idle. A lane that still
      // held its writing state would fill its FIFO without a marker and force a retry.
      core_cycles(16);
      lane_stall[1] = 1;
      core_cycles(24);
      score_on = 1'b1;
      align_then(SEG_RANDOM, 3000, "after the underflow");
      wait_outputs(100);
      expect_status('h00FF, 'h0001, "lane 1 clock stopped through a datapath reset");
      score_on = 1'b0;
      lane_rush[2] = 10;
      core_cycles(40);
      read_status(value);
      if (!aligned_now || !value[ST_ALIGNED] || !value[ST_OVERFLOW] || value[ST_UNDERFLOW])
        fail($sformatf("STATUS %04h after lane 2 took 10 words twice", value));
      void'(stream_switch(SEG_IDLE));
      core_cycles(40);
      datapath_reset(0);
      expect_status('h00FF, 'h0000, "overflow cleared by a datapath reset");
      score_on = 1'b1;
      align_then(SEG_RANDOM, 3000, "after the overflow");
      wait_outputs(100);
      expect_status('h00FF, 'h0001, "at the end");
    endtask

    // ------------------------------------------------------------------
    // register ring

    // the next frame takes its first byte at ring cycle target
    task wait_frame_start(input int target);
      do
        @(negedge bench.ring_clk);
      while (bench.cycle < target - 2);
    endtask

    // A point write whose status byte arrives in the first ring cycle after the step of TBL_ADDR must
    // use the stepped address. Frames cannot follow a short access that closely, so the step ends a fill,
    // and the write moves one ring cycle later after each refusal until it is taken.
    task access_after_step(input int phase, input int row, input int col);
      bit [15:0] fill_value;
      bit [15:0] point;
      int result;
      byte unsigned status;
      int fill_start;
      int gap;
      int refused_first;
      bit taken;

      taken = 1'b0;
      refused_first = 0;
      gap = int'($ceil(256.0 * clock_period / 40.0));
      while (!taken && refused_first < 20) begin
        fill_value = 16'(rand32());
        point = ~fill_value;
        goto_point(phase, row, col);
        reg_write(REG_TBL_WDATA, fill_value);
        table_start(REG_TBL_CMD, CMD_FILL | CMD_INCREMENT);
        fill_start = last_start;
        logic_table.fill(fill_value);
        view_table.fill(fill_value);
        host_writes.delete();
        advance_shadow();

        wait_frame_start(fill_start + gap);
        access(1'b1, REG_TBL_WDATA_GO, point, result, status);
        if (last_start != fill_start + gap)
          fail($sformatf("TBL_WDATA_GO left %0d ring cycles after the fill, not %0d", last_start - fill_start, gap));
        taken = !status[FRAME_REFUSED];
        if (taken) begin
          access_count++;
          logic_table.set_point(shadow_phase, shadow_row, shadow_col, point);
          view_table.set_point(shadow_phase, shadow_row, shadow_col, point);
          advance_shadow();
        end else begin
          refused_first++;
          gap++;
        end
        table_wait();
      end

      if (!taken) begin
        fail("TBL_WDATA_GO after an incrementing fill was refused 20 times");
        return;
      end
      note($sformatf("TBL_WDATA_GO taken %0d ring cycles after an incrementing fill, %0d cycles earlier refused",
                     gap, refused_first));
      if (refused_first == 0)
        fail("TBL_WDATA_GO was taken at the first try, so the first free cycle was not found");
      check_point_copies(phase, row, col + 1, point, "point write just after the step of TBL_ADDR");
      check_point_copies(phase, row, col, logic_table.point(phase, row, col), "point before the step of TBL_ADDR");
      reg_write(REG_STATUS, 'h0800);
    endtask

    task check_rw(input byte unsigned address, input int mask, input string name);
      int value;
      int saved;
      reg_read(address, saved);
      for (int i = 0; i < 4; i++) begin
        value = (i == 0) ? mask : ((i == 1) ? 0 : int'(rand32()) & mask);
        reg_write(address, value);
        expect_register(address, 'hFFFF, value, {name, " read back"});
      end
      reg_write(address, saved);
    endtask

    task test_ring();
      int result;
      int value;
      byte unsigned status;
      byte unsigned frame [];
      byte unsigned reply [];
      bit valid [];
      byte unsigned data [];
      logic [8:0] replies [];
      byte unsigned unknown [12] = '{8'h03, 8'h05, 8'h06, 8'h07, 8'h0C, 8'h0F, 8'h16, 8'h17, 8'h20, 8'h3F, 8'h80, 8'hFF};
      bit [15:0] point;
      bit [31:0] word;

      power_up(200.0);
      check_reset_values("after power-up", 1'b1);

      // every RW register
      check_rw(REG_FREQ_LO, 'hFFFF, "FREQ_LO");
      check_rw(REG_FREQ_HI, 'hFFFF, "FREQ_HI");
      check_rw(REG_AMPL, 'hFFFF, "AMPL");
      check_rw(REG_SETTLE, 'hFFFF, "SETTLE");
      check_rw(REG_TBL_ADDR, 'h31FF, "TBL_ADDR");
      check_rw(REG_TBL_WDATA, 'hFFFF, "TBL_WDATA");
      reg_write(REG_CTRL, 'h0A50);
      expect_register(REG_CTRL, 'hFFFF, 'h0A50, "CTRL shifts");
      reg_write(REG_CTRL, 'h0A53);
      expect_register(REG_CTRL, 'hFFFF, 'h0A53, "CTRL with cal_en and tbl_en");
      reg_write(REG_CTRL, 'h0A50);
      reg_write(REG_CTRL, 'h05A0);
      expect_register(REG_CTRL, 'hFFFF, 'h05A0, "CTRL shifts");
      reg_write(REG_CTRL, 0);
      expect_register(REG_CTRL, 'hFFFF, 0, "CTRL cleared");

      // writes of read-only registers
      access(1'b1, REG_ID, 'h1234, result, status);
      expect_register(REG_ID, 'hFFFF, 'h7031, "ID after a write");
      access(1'b1, REG_LATENCY, 'h0055, result, status);
      expect_register(REG_LATENCY, 'hFFFF, 0, "LATENCY after a write");

      // unknown registers
      reg_write(REG_TBL_WDATA, 'h2468);
      foreach (unknown[i]) begin
        access(1'b0, unknown[i], 'hA5A5, result, status);
        if (!status[FRAME_BAD_ADDRESS] || result != 0)
          fail($sformatf("read of unknown register %02h: %04h, status %02h", unknown[i], result, status));
        access(1'b1, unknown[i], 'h1357, result, status);
        if (!status[FRAME_BAD_ADDRESS])
          fail($sformatf("write of unknown register %02h: status %02h", unknown[i], status));
      end
      access(1'b0, REG_ID, 0, result, status);
      if (status != 8'h01)
        fail($sformatf("read of ID gives status %02h", status));
      expect_register(REG_TBL_WDATA, 'hFFFF, 'h2468, "TBL_WDATA after writes of unknown registers");

      // frames for other nodes
      frame = new[6];
      for (int i = 0; i < 12; i++) begin
        frame[0] = 8'(rand_range(0, 255));
        if (frame[0] == NODE)
          frame[0] = 8'h3D;
        frame[1] = 8'(rand_range(0, 1));
        frame[2] = (i % 2 == 0) ? REG_TBL_WDATA : 8'(rand_range(0, 255));
        frame[3] = 8'(rand32());
        frame[4] = 8'(rand32());
        frame[5] = 8'(rand_range(0, 255));
        send(frame, reply);
        foreach (reply[j])
          if (reply[j] != frame[j])
            fail($sformatf("frame for node %02h: byte %0d came back as %02h", frame[0], j, reply[j]));
      end
      expect_register(REG_TBL_WDATA, 'hFFFF, 'h2468, "TBL_WDATA after frames for other nodes");

      // cut frames
      for (int length = 1; length <= 4; length++) begin
        frame = new[length];
        for (int j = 0; j < length; j++)
          frame[j] = (j == 0) ? NODE : ((j == 1) ? 8'h01 : ((j == 2) ? REG_TBL_WDATA : 8'h99));
        send(frame, reply);
        foreach (reply[j])
          if (j < 3 && reply[j] != frame[j])
            fail($sformatf("cut frame of %0d bytes: byte %0d came back as %02h", length, j, reply[j]));
        expect_register(REG_TBL_WDATA, 'hFFFF, 'h2468, $sformatf("TBL_WDATA after a frame cut to %0d bytes", length));
      end
      frame = '{NODE, 8'h01, REG_TBL_WDATA_GO, 8'h77};
      send(frame, reply);
      expect_register(REG_TBL_ADDR, 'hFFFF, 0, "TBL_ADDR after a cut TBL_WDATA_GO");
      expect_register(REG_TBL_WDATA, 'hFFFF, 'h2468, "TBL_WDATA after a cut TBL_WDATA_GO");

      // bytes after the sixth
      frame = new[12];
      frame = '{NODE, 8'h01, REG_AMPL, 8'h0B, 8'hCD, 8'h00, NODE, 8'h01, REG_TBL_WDATA, 8'h11, 8'h22, 8'h00};
      send(frame, reply);
      if (reply[5] != 8'h01)
        fail($sformatf("a frame with bytes after the sixth came back with status %02h", reply[5]));
      expect_register(REG_AMPL, 'hFFFF, 'h0BCD, "AMPL written by a long frame");
      expect_register(REG_TBL_WDATA, 'hFFFF, 'h2468, "TBL_WDATA after bytes past the sixth");
      reg_write(REG_AMPL, 0);

      // frames one idle cycle apart
      valid = new[13];
      data = new[13];
      frame = '{NODE, 8'h00, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00, NODE, 8'h00, REG_SETTLE, 8'h00, 8'h00, 8'h00};
      foreach (valid[i]) begin
        valid[i] = (i != 6);
        data[i] = frame[i];
      end
      send_cycles(valid, data, replies);
      if (replies[5] != 9'h101 || replies[3][7:0] != 8'h70 || replies[4][7:0] != 8'h31)
        fail("the first of two frames one cycle apart was not served");
      if (replies[12] != 9'h101 || replies[10][7:0] != 8'h04 || replies[11][7:0] != 8'h00)
        fail("the second of two frames one cycle apart was not served");

      // table commands, addresses and reads
      table_fill(16'h1357);
      point_write(2, 17, 5, 16'hA1B2);
      point_write(2, 17, 6, 16'hC3D4);
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(2, 17, 7), "TBL_ADDR after two TBL_WDATA_GO");
      word_read(2, 17, 5, word);
      if (word != 32'hC3D4_A1B2)
        fail($sformatf("word read gives %08h, expected c3d4a1b2", word));
      point_read(2, 17, 6, point);
      if (point != 16'hC3D4)
        fail($sformatf("point read gives %04h", point));
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(2, 17, 6), "TBL_ADDR after a read without increment");

      goto_point(1, 4, 15);
      reg_write(REG_TBL_WDATA, 'h0F0F);
      table_start(REG_TBL_CMD, CMD_POINT_WRITE | CMD_INCREMENT);
      advance_shadow();
      table_wait();
      logic_table.set_point(1, 4, 15, 16'h0F0F);
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(1, 5, 0), "TBL_ADDR after column 15");
      check_point_copies(1, 4, 15, 16'h0F0F, "point write by TBL_CMD at column 15");
      goto_point(1, 31, 15);
      table_start(REG_TBL_CMD, CMD_POINT_READ | CMD_INCREMENT);
      advance_shadow();
      table_wait();
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(2, 0, 0), "TBL_ADDR after row 31");
      goto_point(3, 31, 15);
      table_start(REG_TBL_CMD, CMD_WORD_READ | CMD_INCREMENT);
      advance_shadow();
      table_wait();
      expect_register(REG_TBL_ADDR, 'hFFFF, 0, "TBL_ADDR after the last point");
      goto_point(0, 9, 0);
      table_start(REG_TBL_CMD, CMD_POINT_WRITE);
      table_wait();
      logic_table.set_point(0, 9, 0, 16'h0F0F);
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(0, 9, 0), "TBL_ADDR after a point write without increment");
      check_point_copies(0, 9, 0, 16'h0F0F, "point write by TBL_CMD at column 0");
      access_after_step(rand_range(0, 3), rand_range(0, 31), rand_range(0, 14));
      goto_point(0, 9, 0);

      // refusals
      reg_write(REG_STATUS, 'h0800);
      reg_write(REG_TBL_WDATA, 'h4455);
      table_start(REG_TBL_CMD, CMD_FILL);
      read_status(value);
      if (!value[ST_TBL_BUSY])
        fail($sformatf("STATUS %04h during a fill: tbl_busy not set", value));
      access(1'b1, REG_TBL_WDATA_GO, 'h6677, result, status);
      if (!status[FRAME_REFUSED])
        fail("TBL_WDATA_GO during a fill was not refused");
      access(1'b1, REG_TBL_CMD, CMD_WORD_READ | CMD_INCREMENT, result, status);
      if (!status[FRAME_REFUSED])
        fail("a word read during a fill was not refused");
      read_status(value);
      if (!value[ST_REFUSED])
        fail($sformatf("STATUS %04h: refused not set", value));

      // refused kept by STATUS frames that are not writes to this node
      access(1'b0, REG_STATUS, 'h0800, result, status);
      if (!result[ST_REFUSED])
        fail($sformatf("STATUS %04h read with bit 11 in the frame: refused not set", result));
      frame = '{8'h3D, 8'h01, REG_STATUS, 8'h08, 8'h00, 8'h00};
      send(frame, reply);
      reg_write(REG_STATUS, 'h07FF);
      read_status(value);
      if (!value[ST_REFUSED])
        fail($sformatf("STATUS %04h: refused cleared by a read, a frame for another node or a write without bit 11",
                       value));
      expect_register(REG_TBL_WDATA, 'hFFFF, 'h4455, "TBL_WDATA after a refused TBL_WDATA_GO");
      expect_register(REG_TBL_ADDR, 'hFFFF, table_address(0, 9, 0), "TBL_ADDR after refused accesses");
      table_wait();
      logic_table.fill(16'h4455);
      view_table.fill(16'h4455);
      reg_write(REG_STATUS, 'h0800);
      read_status(value);
      if (value[ST_REFUSED])
        fail("writing STATUS bit 11 did not clear refused");

      configure_cal(32'h0123_4567, 1000, 16, 'h0613);
      access(1'b1, REG_TBL_CMD, CMD_FILL, result, status);
      if (!status[FRAME_REFUSED])
        fail("a fill with cal_en set was not refused");
      reg_write(REG_CTRL, 'h0610);
      cal_model = 1'b0;
      check_random_words(12, "words after a refused fill");
      reg_write(REG_STATUS, 'h0800);
      expect_register(REG_STATUS, 'hFFFF, 0, "STATUS at the end");
    endtask

    // ------------------------------------------------------------------

    task run_test();
      case (test_name)
        "workload": test_workload();
        "table": test_table();
        "cal_edges": test_cal_edges();
        "collide": test_collide();
        "latency": test_latency();
        "reset_rst": test_reset_rst();
        "reset_dp": test_reset_dp();
        "resets_together": test_resets_together();
        "align": test_align();
        "ring": test_ring();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass
endpackage
