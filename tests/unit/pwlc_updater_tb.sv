// Random-stream check of every updater request against a behavioural model
module pwlc_updater_tb #(
  parameter int FRAC_W = 7,
  parameter int SEED = 1,
  parameter int CYCLES = 40000
);

  localparam int F = FRAC_W;
  localparam int FULL = 1 << F;
  localparam int LATENCY = 10;
  localparam int REQUEST_DELAY = 11;
  localparam longint MASK32 = 64'hFFFF_FFFF;

  // DUT
  logic                core_clk;
  logic                dp_srst = 1'b1;
  logic                cal_en = 1'b0;
  logic                tbl_en = 1'b0;
  logic [3:0]          mu_shift = '0;
  logic [3:0]          kp_shift = '0;
  logic [31:0]         freq = '0;
  logic [15:0]         ampl = '0;
  logic [15:0]         settle = '0;
  logic [19:0]         row = '0;
  logic [15:0]         col = '0;
  logic [4*FRAC_W-1:0] fa = '0;
  logic [4*FRAC_W-1:0] fs = '0;
  logic [47:0]         x = '0;
  logic                index_valid = 1'b0;
  logic [55:0]         y = '0;
  logic                y_valid = 1'b0;
  logic                hold = 1'b0;
  logic [3:0]          upd_req;
  logic                upd_even_en;
  logic                upd_odd_en;
  logic [3:0]          upd_even_addr;
  logic [3:0]          upd_odd_addr;
  logic [3:0]          upd_col;
  logic [35:0]         upd_even_delta;
  logic [35:0]         upd_odd_delta;
  logic                settled;

  pwlc_updater #(
    .FRAC_W (FRAC_W)
  ) dut (
    .core_clk       (core_clk),
    .dp_srst        (dp_srst),
    .cal_en         (cal_en),
    .tbl_en         (tbl_en),
    .mu_shift       (mu_shift),
    .kp_shift       (kp_shift),
    .freq           (freq),
    .ampl           (ampl),
    .settle         (settle),
    .row            (row),
    .col            (col),
    .fa             (fa),
    .fs             (fs),
    .x              (x),
    .index_valid    (index_valid),
    .y              (y),
    .y_valid        (y_valid),
    .hold           (hold),
    .upd_req        (upd_req),
    .upd_even_en    (upd_even_en),
    .upd_odd_en     (upd_odd_en),
    .upd_even_addr  (upd_even_addr),
    .upd_odd_addr   (upd_odd_addr),
    .upd_col        (upd_col),
    .upd_even_delta (upd_even_delta),
    .upd_odd_delta  (upd_odd_delta),
    .settled        (settled)
  );

  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  // stream of one run, indexed by cycle n
  int stream_x     [$][4];
  int stream_row   [$][4];
  int stream_col   [$][4];
  int stream_fa    [$][4];
  int stream_fs    [$][4];
  int stream_y     [$][4];
  int stream_previous;

  // model state
  int     quarter [0:64];
  int     table_t [0:256];
  longint phi [2];
  int     chat [2];
  longint random_state;
  int     taken_count;

  typedef struct {
    int     due;
    int     phase;
    int     row;
    int     col;
    int     offset [4];
    int     gain [4];
  } request_t;

  request_t pending [$];

  // reference model vectors
  localparam int VECTOR_CYCLES = 8192;
  bit          vector_mode = 1'b0;
  logic [99:0] vector_requests [0:VECTOR_CYCLES-1];
  int          vector_cycles = 0;
  int          vector_count = 0;
  int          vector_next = 0;
  int          vector_matches = 0;

  int errors = 0;
  int requests_checked = 0;
  int samples_taken = 0;
  int merges_row = 0;
  int merges_col = 0;
  int clipped = 0;
  int unclipped = 0;
  int settled_checks = 0;

  function automatic int sat(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int sine(longint theta);
    int i;
    int step;
    i = int'((theta >> 24) & 255);
    step = int'((theta >> 16) & 255);
    return table_t[i] + (((table_t[i + 1] - table_t[i]) * step) >>> 8);
  endfunction

  function automatic longint xorshift(longint value);
    value = value ^ ((value << 13) & MASK32);
    value = value ^ (value >> 17);
    value = value ^ ((value << 5) & MASK32);
    return value;
  endfunction

  function automatic longint rotate(longint value, int amount);
    if (amount == 0) return value;
    return ((value >> amount) | (value << (32 - amount))) & MASK32;
  endfunction

  function automatic longint dither(longint value, int bits);
    if (bits >= 32) return value << (bits - 32);
    return value >> (32 - bits);
  endfunction

  function automatic int signed_field(logic [35:0] word, int field);
    logic [8:0] bits;
    bits = word[9*field +: 9];
    return int'($signed(bits));
  endfunction

  // one sample of the updater as the specification states it
  task automatic take_sample(int t, int n);
    int p;
    int k;
    int xs;
    int ys;
    int r;
    int c;
    int fa_s;
    int fs_s;
    longint theta;
    int mi;
    int mq;
    int e;
    longint corr;
    int et;
    longint weight [4];
    longint do_step [4];
    longint dg_step [4];
    int sh;
    request_t request;

    p = (n >> 2) % 4;
    k = taken_count;
    xs = stream_x[n][p];
    ys = stream_y[n][p];
    r = stream_row[n][p];
    c = stream_col[n][p];
    fa_s = stream_fa[n][p];
    fs_s = stream_fs[n][p];

    theta = (4 * longint'(freq) * n + p * longint'(freq) + phi[1]) & MASK32;
    mi = int'((longint'(ampl) * sine(theta)) >>> 15);
    mq = int'((longint'(ampl) * sine((theta + (longint'(1) << 30)) & MASK32)) >>> 15);
    e = sat(longint'(ys) - longint'(mi), 16);
    corr = longint'(e) * mq;
    phi[1] = phi[0];
    phi[0] = (phi[0] + ((corr <<< 12) >>> kp_shift)) & MASK32;
    et = sat(longint'(e) - ((longint'(chat[1]) * mq) >>> 15), 16);
    chat[1] = chat[0];
    chat[0] = sat(longint'(chat[0]) + ((longint'(et) * mq) >>> 12), 16);
    random_state = xorshift(random_state);
    taken_count++;
    samples_taken++;

    if (!(tbl_en && k >= int'(settle))) return;

    weight[0] = (longint'(FULL) - longint'(fa_s)) * (longint'(FULL) - longint'(fs_s));
    weight[1] = (longint'(FULL) - longint'(fa_s)) * fs_s;
    weight[2] = longint'(fa_s) * (longint'(FULL) - longint'(fs_s));
    weight[3] = longint'(fa_s) * fs_s;
    sh = 2 * F + int'(mu_shift);
    for (int j = 0; j < 4; j++) begin
      do_step[j] = (-(et * weight[j]) + dither(rotate(random_state, 8 * j), sh)) >>> sh;
      dg_step[j] = (-(et * weight[j] * xs) + dither(rotate(random_state, 8 * j + 4), sh + 10)) >>> (sh + 10);
    end

    // merges at the clamped edges, then the clip
    if (r == 31) begin
      do_step[0] += do_step[2];
      dg_step[0] += dg_step[2];
      do_step[1] += do_step[3];
      dg_step[1] += dg_step[3];
      merges_row++;
    end
    if (c == 15) begin
      do_step[0] += do_step[1];
      dg_step[0] += dg_step[1];
      do_step[2] += do_step[3];
      dg_step[2] += dg_step[3];
      merges_col++;
    end
    for (int j = 0; j < 4; j++) begin
      request.offset[j] = sat(do_step[j], 9);
      request.gain[j] = sat(dg_step[j], 9);
      if (longint'(request.offset[j]) != do_step[j] || longint'(request.gain[j]) != dg_step[j]) clipped++;
      else if (request.offset[j] != 0 && request.gain[j] != 0) unclipped++;
    end
    request.due = t + REQUEST_DELAY;
    request.phase = p;
    request.row = r;
    request.col = c;
    pending.push_back(request);
    if (vector_mode) compare_vector(request, n);
  endtask

  task automatic clear_model();
    phi[0] = 0;
    phi[1] = 0;
    chat[0] = 0;
    chat[1] = 0;
    random_state = 64'h2545F491;
    taken_count = 0;
  endtask

  task automatic check_request(int t);
    request_t request;
    logic [35:0] lower;
    logic [35:0] upper;
    bit expected;

    expected = pending.size() != 0 && pending[0].due == t;
    if (!expected) begin
      if (upd_req != 4'b0000) begin
        errors++;
        if (errors < 20) $display("t=%0d unexpected upd_req %b", t, upd_req);
      end
      return;
    end

    request = pending.pop_front();
    requests_checked++;
    if (upd_req != 4'b0001 << request.phase) begin
      errors++;
      if (errors < 20) $display("t=%0d upd_req %b, expected phase %0d", t, upd_req, request.phase);
      return;
    end

    lower = request.row % 2 == 1 ? upd_odd_delta : upd_even_delta;
    upper = request.row % 2 == 1 ? upd_even_delta : upd_odd_delta;
    if (upd_odd_en !== 1'b1 || upd_even_en !== (request.row != 31)) begin
      errors++;
      if (errors < 20) $display("t=%0d enables even %b odd %b for row %0d", t, upd_even_en, upd_odd_en, request.row);
    end
    if (int'(upd_odd_addr) != request.row >> 1 || int'(upd_col) != request.col) begin
      errors++;
      if (errors < 20) $display("t=%0d odd address %0d col %0d, expected row %0d col %0d", t, upd_odd_addr, upd_col, request.row, request.col);
    end
    if (request.row != 31 && int'(upd_even_addr) != (request.row + 1) >> 1) begin
      errors++;
      if (errors < 20) $display("t=%0d even address %0d for row %0d", t, upd_even_addr, request.row);
    end

    // fields {dG(c+1), dO(c+1), dG(c), dO(c)}; c+1 only below column 15, upper row only below row 31
    if (signed_field(lower, 0) != request.offset[0] || signed_field(lower, 1) != request.gain[0]) begin
      errors++;
      if (errors < 20) $display("t=%0d corner 00 (%0d %0d), expected (%0d %0d)", t, signed_field(lower, 0), signed_field(lower, 1), request.offset[0], request.gain[0]);
    end
    if (request.col != 15 && (signed_field(lower, 2) != request.offset[1] || signed_field(lower, 3) != request.gain[1])) begin
      errors++;
      if (errors < 20) $display("t=%0d corner 01 (%0d %0d), expected (%0d %0d)", t, signed_field(lower, 2), signed_field(lower, 3), request.offset[1], request.gain[1]);
    end
    if (request.row != 31 && (signed_field(upper, 0) != request.offset[2] || signed_field(upper, 1) != request.gain[2])) begin
      errors++;
      if (errors < 20) $display("t=%0d corner 10 (%0d %0d), expected (%0d %0d)", t, signed_field(upper, 0), signed_field(upper, 1), request.offset[2], request.gain[2]);
    end
    if (request.row != 31 && request.col != 15 && (signed_field(upper, 2) != request.offset[3] || signed_field(upper, 3) != request.gain[3])) begin
      errors++;
      if (errors < 20) $display("t=%0d corner 11 (%0d %0d), expected (%0d %0d)", t, signed_field(upper, 2), signed_field(upper, 3), request.offset[3], request.gain[3]);
    end
  endtask

  // stream of n cycles, mixing ordinary, full-scale and steep stretches
  task automatic make_stream(int cycles);
    int mode;
    int tone;
    int value;
    clear_stream();
    mode = 0;
    for (int n = 0; n < cycles; n++) begin
      int xs [4];
      int ys [4];
      if (n % 64 == 0) mode = $urandom_range(0, 4);
      for (int p = 0; p < 4; p++) begin
        case (mode)
          0: value = int'($urandom_range(0, 4095)) - 2048;
          1: value = int'($urandom_range(1900, 2047)) * ($urandom_range(0, 1) != 0 ? 1 : -1);
          2: value = (((4 * n + p) % 2) == 0) ? int'($urandom_range(1500, 2047)) : -int'($urandom_range(1500, 2048));
          3: value = int'(1800.0 * $sin(0.37 * (4 * n + p))) + int'($urandom_range(0, 40)) - 20;
          default: value = $urandom_range(0, 1) != 0 ? 2047 : -2048;
        endcase
        if (value > 2047) value = 2047;
        if (value < -2048) value = -2048;
        xs[p] = value;
        tone = 4 * value + int'($urandom_range(0, 200)) - 100;
        ys[p] = ($urandom_range(0, 15) == 0) ? ($urandom_range(0, 1) != 0 ? 8191 : -8192) : sat(longint'(tone), 14);
      end
      push_cycle(xs, ys);
    end
  endtask

  // index registers of one cycle as the specification derives them from x
  task automatic push_cycle(int xs [4], int ys [4]);
    int rs [4];
    int cs [4];
    int as [4];
    int ss [4];
    int u;
    int v;
    for (int p = 0; p < 4; p++) begin
      u = xs[p] + 2048;
      v = xs[p] - stream_previous + 4096;
      rs[p] = u >> 7;
      as[p] = ((u & 127) << F) >> 7;
      cs[p] = v >> 9;
      ss[p] = ((v & 511) << F) >> 9;
      stream_previous = xs[p];
    end
    stream_x.push_back(xs);
    stream_row.push_back(rs);
    stream_col.push_back(cs);
    stream_fa.push_back(as);
    stream_fs.push_back(ss);
    stream_y.push_back(ys);
  endtask

  task automatic clear_stream();
    stream_previous = 0;
    stream_x.delete();
    stream_row.delete();
    stream_col.delete();
    stream_fa.delete();
    stream_fs.delete();
    stream_y.delete();
  endtask

  // stream and settings written by pwlc_updater_vectors.py from the reference model
  task automatic load_vectors(string folder, int extra);
    logic [31:0] config_words [0:5];
    logic [103:0] words [0:VECTOR_CYCLES-1];
    int xs [4];
    int ys [4];
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/stream.hex"}, words);
    $readmemh({folder, "/requests.hex"}, vector_requests);
    freq = config_words[0];
    ampl = 16'(config_words[1]);
    settle = 16'(config_words[2]);
    tbl_en = config_words[3][1];
    mu_shift = config_words[3][7:4];
    kp_shift = config_words[3][11:8];
    vector_cycles = int'(config_words[4]);
    vector_count = int'(config_words[5]);
    if (config_words[3][0] !== 1'b1 || vector_cycles <= 0 || vector_cycles > VECTOR_CYCLES || vector_count <= 0) begin
      errors++;
      $display("vectors in %s unreadable or out of range", folder);
      vector_cycles = 0;
    end
    clear_stream();
    for (int n = 0; n < vector_cycles + extra; n++) begin
      for (int p = 0; p < 4; p++) begin
        xs[p] = n < vector_cycles ? int'($signed(words[n][12*p +: 12])) : 0;
        ys[p] = n < vector_cycles ? int'($signed(words[n][48 + 14*p +: 14])) : 0;
      end
      push_cycle(xs, ys);
    end
  endtask

  // the model's request for the sample just taken, against ours
  task automatic compare_vector(request_t request, int n);
    logic [99:0] word;
    int o;
    int g;
    bit agree;
    if (vector_next >= vector_count) begin
      errors++;
      if (errors < 20) $display("n=%0d: request beyond the reference model's %0d", n, vector_count);
      return;
    end
    word = vector_requests[vector_next];
    vector_next++;
    if (int'(word[98:83]) != n || int'(word[82:81]) != request.phase || int'(word[80:76]) != request.row
        || int'(word[75:72]) != request.col) begin
      errors++;
      if (errors < 20) $display("n=%0d: reference model request for cycle %0d phase %0d", n, word[98:83], word[82:81]);
      return;
    end
    agree = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if ((j[0] && request.col == 15) || (j[1] && request.row == 31)) continue;
      o = int'($signed(word[18*j +: 9]));
      g = int'($signed(word[18*j + 9 +: 9]));
      if (o != request.offset[j] || g != request.gain[j]) begin
        errors++;
        agree = 1'b0;
        if (errors < 20) $display("n=%0d corner %0d: reference model (%0d %0d), bench (%0d %0d)", n, j, o, g, request.offset[j], request.gain[j]);
      end
    end
    if (agree) vector_matches++;
  endtask

  task automatic random_settings();
    mu_shift = 4'($urandom_range(0, 15));
    kp_shift = 4'($urandom_range(0, 15));
    ampl = $urandom_range(0, 3) == 0 ? 16'($urandom_range(0, 65535)) : 16'($urandom_range(0, 8191));
    settle = 16'($urandom_range(0, 40));
  endtask

  // main loop: after each edge check what it loaded, then drive the next cycle
  initial begin
    int t;
    int start;
    int run_cycles;
    int n_index;
    int n_out;
    bit prev_cal;
    int prev_count;
    int cal_off_until;
    int run;
    int runs;
    int stop;
    int seed;
    string folder;

    if (!$value$plusargs("seed=%d", seed)) seed = SEED;
    void'($urandom(seed));
    for (int i = 0; i <= 64; i++) begin
      quarter[i] = $rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * i / 256.0) + 0.5));
    end
    for (int i = 0; i <= 256; i++) begin
      if (i <= 64) table_t[i] = quarter[i];
      else if (i <= 128) table_t[i] = quarter[128 - i];
      else if (i <= 192) table_t[i] = -quarter[i - 128];
      else table_t[i] = -quarter[256 - i];
    end

    // with +vectors=DIR one run replays the reference model's stream
    vector_mode = $value$plusargs("vectors=%s", folder);
    runs = vector_mode ? 1 : 3;

    t = 0;
    prev_cal = 1'b0;
    prev_count = 0;
    for (run = 0; run < runs; run++) begin
      // datapath reset, new settings and stream
      if (vector_mode) begin
        load_vectors(folder, LATENCY + 30);
        run_cycles = vector_cycles;
        cal_en = 1'b1;
      end else begin
        run_cycles = CYCLES / 3;
        make_stream(run_cycles + LATENCY + 30);
        freq = $urandom();
        random_settings();
        tbl_en = 1'b1;
        cal_en = run != 1;
      end
      dp_srst = 1'b1;
      index_valid = 1'b0;
      y_valid = 1'b0;
      clear_model();
      pending.delete();
      prev_cal = cal_en;
      prev_count = 0;
      repeat (4) begin
        @(posedge core_clk);
        #1;
        t++;
        check_request(t);
      end
      dp_srst = 1'b0;
      start = t + $urandom_range(1, 7);
      cal_off_until = 0;

      // the vectors end with the last request the model made
      stop = vector_mode ? start + run_cycles + 20 : start + run_cycles + LATENCY + 20;
      while (t < stop) begin
        @(posedge core_clk);
        #1;
        t++;
        check_request(t);

        // settled shows the count before the previous cycle's take
        if (settled !== (prev_cal && prev_count >= int'(settle))) begin
          errors++;
          if (errors < 20) $display("t=%0d settled %b, expected %b", t, settled, prev_cal && prev_count >= int'(settle));
        end
        settled_checks++;

        // calibration pauses with new settings, table enable flips
        if (vector_mode) begin
          // settings stay as the model had them
        end else if (cal_en && $urandom_range(0, 2999) == 0) begin
          cal_en = 1'b0;
          cal_off_until = t + $urandom_range(20, 60);
        end else if (!cal_en && t >= cal_off_until && $urandom_range(0, 99) == 0) begin
          cal_en = 1'b1;
        end
        if (!cal_en && t < cal_off_until - 10 && $urandom_range(0, 7) == 0) begin
          random_settings();
        end
        if (!vector_mode && $urandom_range(0, 499) == 0) tbl_en = ~tbl_en;
        hold = 1'($urandom_range(0, 1));

        n_index = t - start;
        n_out = n_index - LATENCY;
        // once aligned, both stay valid until the next reset
        index_valid = n_index >= 0;
        y_valid = n_out >= 0;
        if (index_valid) begin
          for (int p = 0; p < 4; p++) begin
            x[12*p +: 12] = 12'(stream_x[n_index][p]);
            row[5*p +: 5] = 5'(stream_row[n_index][p]);
            col[4*p +: 4] = 4'(stream_col[n_index][p]);
            fa[F*p +: F] = F'(stream_fa[n_index][p]);
            fs[F*p +: F] = F'(stream_fs[n_index][p]);
          end
        end else begin
          x = 48'($urandom());
          row = 20'($urandom());
        end
        if (y_valid) begin
          for (int p = 0; p < 4; p++) y[14*p +: 14] = 14'(stream_y[n_out][p]);
        end

        prev_cal = cal_en;
        prev_count = cal_en ? taken_count : 0;
        if (!cal_en) begin
          clear_model();
          while (pending.size() != 0) void'(pending.pop_back());
        end else if (y_valid && n_out % 4 == 0 && (!vector_mode || n_out < run_cycles)) begin
          take_sample(t, n_out);
        end
        if (!cal_en) prev_count = 0;
      end
    end

    $display("pwlc_updater_tb FRAC_W=%0d seed=%0d: %0d samples, %0d requests checked (%0d row-31 merges, %0d column-15 merges, %0d corners clipped, %0d unclipped), %0d settled checks",
             F, seed, samples_taken, requests_checked, merges_row, merges_col, clipped, unclipped, settled_checks);
    if (vector_mode) begin
      $display("reference model vectors %s: %0d of %0d requests agree", folder, vector_matches, vector_count);
    end
    if (vector_mode ? errors == 0 && vector_count > 0 && vector_matches == vector_count && requests_checked == vector_count
                    : errors == 0 && requests_checked > 1000 && merges_row > 0 && merges_col > 0 && clipped > 0 && unclipped > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
