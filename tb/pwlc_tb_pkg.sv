// pwlc testbench reference, table images, stream source and scoreboard state
package pwlc_tb_pkg;

  typedef int unsigned word_t;

  localparam int F = 5;
  localparam int W = 1 << F;

  // ring
  localparam byte unsigned NODE = 8'h3C;
  localparam byte unsigned REG_ID = 8'h00;
  localparam byte unsigned REG_CTRL = 8'h01;
  localparam byte unsigned REG_STATUS = 8'h02;
  localparam byte unsigned REG_LATENCY = 8'h04;
  localparam byte unsigned REG_FREQ_LO = 8'h08;
  localparam byte unsigned REG_FREQ_HI = 8'h09;
  localparam byte unsigned REG_AMPL = 8'h0A;
  localparam byte unsigned REG_SETTLE = 8'h0B;
  localparam byte unsigned REG_TBL_ADDR = 8'h10;
  localparam byte unsigned REG_TBL_WDATA = 8'h11;
  localparam byte unsigned REG_TBL_CMD = 8'h12;
  localparam byte unsigned REG_TBL_WDATA_GO = 8'h13;
  localparam byte unsigned REG_TBL_RDATA_LO = 8'h14;
  localparam byte unsigned REG_TBL_RDATA_HI = 8'h15;

  localparam int CMD_POINT_WRITE = 1;
  localparam int CMD_POINT_READ = 2;
  localparam int CMD_WORD_READ = 3;
  localparam int CMD_FILL = 4;
  localparam int CMD_INCREMENT = 'h100;

  localparam int ST_ALIGNED = 0;
  localparam int ST_ALIGN_RETRY = 1;
  localparam int ST_OVERFLOW = 2;
  localparam int ST_UNDERFLOW = 3;
  localparam int ST_SETTLED = 8;
  localparam int ST_TBL_BUSY = 9;
  localparam int ST_DP_ACTIVE = 10;
  localparam int ST_REFUSED = 11;

  localparam int FRAME_SERVED = 0;
  localparam int FRAME_REFUSED = 1;
  localparam int FRAME_BAD_ADDRESS = 2;

  localparam int MARKER = 'h5A5;
  localparam int SEED = 32'h2545F491;

  // failure reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0t] ERROR %s", $time, message);
    if (error_count == 40)
      $display("[%0t] further errors are counted but not printed", $time);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // bench random numbers
  int unsigned rng_state = 32'h1F2E3D4C;

  function automatic void rng_seed(int unsigned seed);
    rng_state = seed * 32'h9E3779B9 + 32'h6A09E667;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % word_t'(high - low + 1));
  endfunction

  // number formats
  function automatic int sext(int value, int bits);
    int shift = 32 - bits;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sat16(longint value);
    if (value < -32768)
      return -32768;
    if (value > 32767)
      return 32767;
    return int'(value);
  endfunction

  function automatic int point_offset(bit [15:0] point);
    return sext(int'(point[7:0]), 8);
  endfunction

  function automatic int point_gain(bit [15:0] point);
    return sext(int'(point[15:8]), 8);
  endfunction

  function automatic bit [15:0] make_point(int gain, int offset);
    bit [15:0] point;
    point[15:8] = 8'(gain);
    point[7:0] = 8'(offset);
    return point;
  endfunction

  // index arithmetic
  typedef struct {
    int row;
    int col;
    int fa;
    int fs;
  } grid_cell_t;

  function automatic grid_cell_t locate(int x, int x_previous);
    grid_cell_t grid_cell;
    int u;
    int v;
    u = x + 2048;
    v = x - x_previous + 4096;
    grid_cell.row = u >> 7;
    grid_cell.fa = ((u & 127) << F) >> 7;
    grid_cell.col = v >> 9;
    grid_cell.fs = ((v & 511) << F) >> 9;
    return grid_cell;
  endfunction

  // table layout, words ordered by phase, macro and address
  function automatic int word_index(int phase, int row, int col);
    return phase * 512 + (row % 2) * 256 + 16 * (row >> 1) + col;
  endfunction

  function automatic int copy_count(int col);
    if (col == 0)
      return 1;
    if (col == 15)
      return 3;
    return 2;
  endfunction

  // copy 0 is the primary copy
  function automatic void copy_place(int phase, int row, int col, int copy, output int index, output bit high);
    if (copy == 0) begin
      index = word_index(phase, row, col);
      high = 1'b0;
    end else if (col == 15 && copy == 1) begin
      index = word_index(phase, row, 15);
      high = 1'b1;
    end else begin
      index = word_index(phase, row, col - 1);
      high = 1'b1;
    end
  endfunction

  class table_image;
    bit [31:0] word [2048];

    function void fill(bit [15:0] value);
      foreach (word[i])
        word[i] = {value, value};
    endfunction

    function void copy_from(table_image other);
      word = other.word;
    endfunction

    function bit [15:0] half(int index, bit high);
      return high ? word[index][31:16] : word[index][15:0];
    endfunction

    function bit [15:0] point(int phase, int row, int col);
      return word[word_index(phase, row, col)][15:0];
    endfunction

    function void set_point(int phase, int row, int col, bit [15:0] value);
      int index;
      bit high;
      for (int copy = 0; copy < copy_count(col); copy++) begin
        copy_place(phase, row, col, copy, index, high);
        if (high)
          word[index][31:16] = value;
        else
          word[index][15:0] = value;
      end
    endfunction

    function bit copies_equal(int phase, int row, int col);
      int index;
      bit high;
      bit [15:0] primary = point(phase, row, col);
      for (int copy = 1; copy < copy_count(col); copy++) begin
        copy_place(phase, row, col, copy, index, high);
        if (half(index, high) != primary)
          return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // interpolation and output
  function automatic int interpolate(int q00, int q01, int q10, int q11, int fa, int fs);
    longint s0;
    longint s1;
    longint v;
    s0 = longint'(q00) * W + longint'(q01 - q00) * fs;
    s1 = longint'(q10) * W + longint'(q11 - q10) * fs;
    v = (s0 * W + (s1 - s0) * fa) >>> F;
    return int'(v);
  endfunction

  function automatic int correct(int x, grid_cell_t grid_cell, bit [15:0] p00, bit [15:0] p01, bit [15:0] p10, bit [15:0] p11);
    int offset;
    int gain;
    longint acc;
    longint y;
    offset = interpolate(point_offset(p00), point_offset(p01), point_offset(p10), point_offset(p11), grid_cell.fa, grid_cell.fs);
    gain = interpolate(point_gain(p00), point_gain(p01), point_gain(p10), point_gain(p11), grid_cell.fa, grid_cell.fs);
    acc = longint'(x) * (longint'(1) << (F + 12)) + longint'(offset) * 1024 + longint'(gain) * x;
    y = (acc + (longint'(1) << (F + 9))) >>> (F + 10);
    if (y < -8192)
      y = -8192;
    if (y > 8191)
      y = 8191;
    return int'(y);
  endfunction

  // corner words and halves, corners 00, 01, 10, 11
  function automatic void corner_places(int phase, grid_cell_t grid_cell, output int index [4], output bit high [4]);
    int lower;
    int upper;
    lower = word_index(phase, grid_cell.row, grid_cell.col);
    upper = (grid_cell.row == 31) ? lower : word_index(phase, grid_cell.row + 1, grid_cell.col);
    index[0] = lower;
    index[1] = lower;
    index[2] = upper;
    index[3] = upper;
    high[0] = 1'b0;
    high[1] = 1'b1;
    high[2] = 1'b0;
    high[3] = 1'b1;
  endfunction

  // grid point held by a corner
  function automatic void corner_point(grid_cell_t grid_cell, int corner, output int row, output int col);
    row = (corner >= 2 && grid_cell.row < 31) ? grid_cell.row + 1 : grid_cell.row;
    col = (corner % 2 == 1 && grid_cell.col < 15) ? grid_cell.col + 1 : grid_cell.col;
  endfunction

  // tone model
  int sine_table [257];
  bit sine_ready = 1'b0;

  function automatic void build_sine();
    int quarter [65];
    for (int i = 0; i <= 64; i++)
      quarter[i] = $rtoi(32767.0 * $sin(2.0 * 3.14159265358979323846 * i / 256.0) + 0.5);
    for (int i = 0; i <= 256; i++) begin
      if (i <= 64)
        sine_table[i] = quarter[i];
      else if (i <= 128)
        sine_table[i] = quarter[128 - i];
      else if (i <= 192)
        sine_table[i] = -quarter[i - 128];
      else
        sine_table[i] = -quarter[256 - i];
    end
    sine_ready = 1'b1;
  endfunction

  function automatic int sine(int unsigned t);
    int index;
    int fraction;
    if (!sine_ready)
      build_sine();
    index = int'(t >> 24);
    fraction = int'((t >> 16) & 255);
    return sine_table[index] + (((sine_table[index + 1] - sine_table[index]) * fraction) >>> 8);
  endfunction

  function automatic int unsigned xorshift(int unsigned v);
    v ^= v << 13;
    v ^= v >> 17;
    v ^= v << 5;
    return v;
  endfunction

  function automatic int unsigned rotate_right(int unsigned v, int m);
    if (m == 0)
      return v;
    return (v >> m) | (v << (32 - m));
  endfunction

  // dither at bit n, which can be up to 41
  function automatic longint dither(int unsigned v, int n);
    if (n >= 32)
      return longint'(v) <<< (n - 32);
    return longint'((longint'(v) << n) >> 32);
  endfunction

  typedef struct {
    int count;
    int row [4];
    int col [4];
    int d_offset [4];
    int d_gain [4];
  } point_delta_t;

  class updater_model;
    int unsigned freq;
    int ampl;
    int settle;
    bit tbl_en;
    int mu_shift;
    int kp_shift;

    int unsigned phi_1;
    int unsigned phi_2;
    int chat_1;
    int chat_2;
    int unsigned random;
    int taken;

    function void clear();
      phi_1 = 0;
      phi_2 = 0;
      chat_1 = 0;
      chat_2 = 0;
      random = SEED;
      taken = 0;
    endfunction

    function void configure(int unsigned freq_value, int ampl_value, int settle_value, int ctrl_value);
      freq = freq_value;
      ampl = ampl_value & 'hFFFF;
      settle = settle_value & 'hFFFF;
      tbl_en = ctrl_value[1];
      mu_shift = (ctrl_value >> 4) & 15;
      kp_shift = (ctrl_value >> 8) & 15;
      clear();
    endfunction

    // sample of phase p in output cycle n
    function point_delta_t take(int n, int p, int x, int y, grid_cell_t grid_cell);
      point_delta_t result;
      int unsigned theta;
      int s_in;
      int s_quad;
      int mi;
      int mq;
      int e;
      int et;
      longint corr;
      int unsigned phi_new;
      int chat_new;
      longint weight [4];
      longint d_offset [4];
      longint d_gain [4];
      int sh;

      theta = word_t'(longint'(freq) * 4 * n) + word_t'(p) * freq + phi_2;
      s_in = sine(theta);
      s_quad = sine(theta + 32'h4000_0000);
      mi = int'((longint'(ampl) * s_in) >>> 15);
      mq = int'((longint'(ampl) * s_quad) >>> 15);
      e = sat16(longint'(y) - mi);
      corr = longint'(e) * mq;
      phi_new = phi_1 + word_t'((corr <<< 12) >>> kp_shift);
      et = sat16(longint'(e) - ((longint'(chat_2) * mq) >>> 15));
      chat_new = sat16(longint'(chat_1) + ((longint'(et) * mq) >>> 12));
      random = xorshift(random);

      result.count = 0;
      if (tbl_en && taken >= settle) begin
        weight[0] = longint'(W - grid_cell.fa) * (W - grid_cell.fs);
        weight[1] = longint'(W - grid_cell.fa) * grid_cell.fs;
        weight[2] = longint'(grid_cell.fa) * (W - grid_cell.fs);
        weight[3] = longint'(grid_cell.fa) * grid_cell.fs;
        sh = 2 * F + mu_shift;
        for (int j = 0; j < 4; j++) begin
          d_offset[j] = (-(longint'(et) * weight[j]) + dither(rotate_right(random, 8 * j), sh)) >>> sh;
          d_gain[j] = (-(longint'(et) * weight[j] * x) + dither(rotate_right(random, 8 * j + 4), sh + 10)) >>> (sh + 10);
        end
        if (grid_cell.row == 31) begin
          d_offset[0] += d_offset[2];
          d_offset[1] += d_offset[3];
          d_gain[0] += d_gain[2];
          d_gain[1] += d_gain[3];
        end
        if (grid_cell.col == 15) begin
          d_offset[0] += d_offset[1];
          d_offset[2] += d_offset[3];
          d_gain[0] += d_gain[1];
          d_gain[2] += d_gain[3];
        end
        for (int j = 0; j < 4; j++) begin
          if ((j >= 2 && grid_cell.row == 31) || (j % 2 == 1 && grid_cell.col == 15))
            continue;
          result.row[result.count] = grid_cell.row + j / 2;
          result.col[result.count] = grid_cell.col + j % 2;
          result.d_offset[result.count] = int'(d_offset[j] < -256 ? -256 : (d_offset[j] > 255 ? 255 : d_offset[j]));
          result.d_gain[result.count] = int'(d_gain[j] < -256 ? -256 : (d_gain[j] > 255 ? 255 : d_gain[j]));
          result.count++;
        end
      end

      phi_2 = phi_1;
      phi_1 = phi_new;
      chat_2 = chat_1;
      chat_1 = chat_new;
      taken++;
      return result;
    endfunction
  endclass

  // stream source, one word {x3, x2, x1, x0} per sample instant k
  localparam int STREAM_SIZE = 65536;
  localparam int SEG_IDLE = 0;
  localparam int SEG_SYNC = 1;
  localparam int SEG_RANDOM = 2;
  localparam int SEG_FILE = 3;

  typedef struct {
    int start;
    int kind;
  } segment_t;

  bit [47:0] stream_data [STREAM_SIZE];
  bit stream_marker [STREAM_SIZE];
  int stream_top = -1;
  segment_t segments [$];
  bit [47:0] file_input [8192];
  int file_length = 0;
  int random_last = 0;

  function automatic int random_sample(int previous);
    int choice = rand_range(0, 9);
    int x;
    if (choice < 4)
      x = rand_range(-2048, 2047);
    else if (choice < 6)
      x = (previous < 0) ? previous + rand_range(3300, 4095) : previous - rand_range(3300, 4095);
    else if (choice < 8)
      x = previous + rand_range(-96, 96);
    else
      x = rand_range(0, 1) ? rand_range(1880, 2047) : rand_range(-2048, -1880);
    return clamp(x, -2048, 2047);
  endfunction

  function automatic void stream_generate_next();
    int k;
    int seg;
    int offset;
    bit [47:0] value;
    bit marker;
    k = stream_top + 1;
    seg = -1;
    foreach (segments[i])
      if (segments[i].start <= k)
        seg = i;
    value = '0;
    marker = 1'b0;
    if (seg >= 0) begin
      offset = k - segments[seg].start;
      case (segments[seg].kind)
        SEG_SYNC: begin
          if (offset % 32 == 0) begin
            value = {4{12'(MARKER)}};
            marker = 1'b1;
          end
        end
        SEG_RANDOM: begin
          for (int p = 0; p < 4; p++) begin
            random_last = random_sample(random_last);
            value[12 * p +: 12] = 12'(random_last);
          end
        end
        SEG_FILE: begin
          if (offset < file_length)
            value = file_input[offset];
        end
        default: ;
      endcase
    end
    stream_data[k % STREAM_SIZE] = value;
    stream_marker[k % STREAM_SIZE] = marker;
    stream_top = k;
  endfunction

  function automatic bit [47:0] stream_word(int k);
    if (k < 0)
      return '0;
    while (stream_top < k)
      stream_generate_next();
    if (k <= stream_top - STREAM_SIZE)
      fail($sformatf("stream word %0d is no longer held", k));
    return stream_data[k % STREAM_SIZE];
  endfunction

  function automatic bit stream_is_marker(int k);
    if (k < 0)
      return 1'b0;
    void'(stream_word(k));
    return stream_marker[k % STREAM_SIZE];
  endfunction

  // new content from start, or from the first word not yet generated
  function automatic int stream_switch(int kind, int start = -1);
    segment_t seg;
    seg.start = (start > stream_top) ? start : stream_top + 1;
    seg.kind = kind;
    while (segments.size() > 0 && segments[segments.size() - 1].start >= seg.start)
      void'(segments.pop_back());
    segments.push_back(seg);
    while (segments.size() > 8)
      void'(segments.pop_front());
    return seg.start;
  endfunction

  // lane captures
  localparam int CAPTURE_SIZE = 8192;
  real capture_time [4][CAPTURE_SIZE];
  int capture_k [4][CAPTURE_SIZE];
  bit [11:0] capture_value [4][CAPTURE_SIZE];

  function automatic void record_capture(int lane, int k, bit [11:0] value, real when);
    if (k < 0)
      return;
    capture_time[lane][k % CAPTURE_SIZE] = when;
    capture_k[lane][k % CAPTURE_SIZE] = k;
    capture_value[lane][k % CAPTURE_SIZE] = value;
  endfunction

  function automatic int captured_value(int lane, int k);
    if (k < 0)
      return 0;
    if (capture_k[lane][k % CAPTURE_SIZE] != k) begin
      fail($sformatf("lane %0d word %0d was never captured", lane, k));
      return 0;
    end
    return sext(int'(capture_value[lane][k % CAPTURE_SIZE]), 12);
  endfunction

  function automatic real captured_at(int lane, int k);
    if (k < 0 || capture_k[lane][k % CAPTURE_SIZE] != k)
      return -1.0;
    return capture_time[lane][k % CAPTURE_SIZE];
  endfunction

  // lane settings
  bit clocks_running = 1'b0;
  real clocks_start = 0.0;
  real clock_period = 7.1428;
  real lane_phase [4];
  int lane_skew [4];
  bit lane_no_marker [4];
  int lane_drop_marker [4] = '{-1, -1, -1, -1};
  int drift_limit_ps = 200;
  int lane_stall [4];
  int lane_rush [4];

  // ------------------------------------------------------------------
  // scoreboard

  int edge_count = 0;
  localparam int OPEN = 32'h7FFF_FFFF;
  localparam int UNSETTLED = 32'h7FFF_FFFE;
  localparam int EDGE_LOG = 4096;

  typedef struct {
    int land;
    int index;
    bit [31:0] value;
  } view_write_t;

  typedef struct {
    int phase;
    int row;
    int col;
    bit [15:0] value;
    int visible_by;
  } host_write_t;

  typedef struct {
    int taken_edge;
    int count;
    int index [6];
    bit [31:0] old_word [6];
    bit [31:0] new_word [6];
  } update_t;

  // tables as written so far, and as the data path reads them now
  table_image logic_table;
  table_image view_table;
  table_image readback;
  updater_model updater;
  view_write_t view_queue [$];
  host_write_t host_writes [$];
  update_t update_log [$];
  bit row_touched [128];
  int landed_now [$];
  int same_edge_reads = 0;
  int edge_updates [3];

  real edge_time [EDGE_LOG];
  bit scoring_armed = 1'b0;
  bit score_on = 1'b1;
  bit valid_expected = 1'b1;
  bit drop_allowed = 1'b0;
  bit aligned_now = 1'b0;
  int epoch_edge = 0;
  int epoch_k = -1;
  int out_n = 0;
  int first_valid_edge = 0;
  int last_drop_edge = 0;
  bit cal_model = 1'b0;
  int outputs_checked = 0;
  int last_output [4];
  int reference_errors = 0;

  // expected outputs of a calibration case
  bit [55:0] expected [8192];
  int expected_count = 0;
  int snapshot_n = -1;
  table_image snapshot;
  bit snapshot_taken = 1'b0;

  // throughput window
  bit window_on = 1'b0;
  int window_cycles = 0;
  int window_valid = 0;

  function automatic real time_of_edge(int edge_number);
    return edge_time[edge_number % EDGE_LOG];
  endfunction

  // last core edge at or before a moment
  function automatic int edge_at(real moment);
    int number;
    number = edge_count;
    while (number > 0 && number > edge_count - EDGE_LOG + 1 && time_of_edge(number) > moment)
      number--;
    return number;
  endfunction

  // latest marker every lane had taken before the first read
  function automatic int find_first_word(real first_read);
    int k;
    bit found;
    for (k = stream_top; k >= 0 && k > stream_top - 600; k--) begin
      if (!stream_is_marker(k))
        continue;
      found = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        real when;
        when = captured_at(lane, k);
        if (when < 0.0 || when >= first_read || capture_value[lane][k % CAPTURE_SIZE] != 12'(MARKER))
          found = 1'b0;
      end
      if (found)
        return k;
    end
    return -1;
  endfunction

  function automatic void start_epoch(int m);
    real first_read;
    epoch_edge = m;
    first_valid_edge = m;
    out_n = 0;
    first_read = time_of_edge(m - 11);
    epoch_k = find_first_word(first_read);
    if (epoch_k < 0)
      fail($sformatf("no marker on all lanes before the first read at %0.3f ns", first_read));
    if (cal_model)
      updater.clear();
    note($sformatf("aligned: output 0 at edge %0d carries sample word %0d", m, epoch_k));
  endfunction

  // values a corner may hold now
  function automatic void corner_candidates(int phase, grid_cell_t grid_cell, int corner, int index, bit high,
                                            output bit [15:0] values [3], output int count);
    int row;
    int col;
    values[0] = view_table.half(index, high);
    count = 1;
    corner_point(grid_cell, corner, row, col);
    foreach (host_writes[i])
      if (count < 3 && host_writes[i].phase == phase && host_writes[i].row == row && host_writes[i].col == col)
        if (host_writes[i].value != values[0]) begin
          values[count] = host_writes[i].value;
          count++;
        end
  endfunction

  // reference output of one phase
  // With a host write in flight, any mix of old and new corners passes.
  function automatic int predict(int phase, int x, grid_cell_t grid_cell, int observed, output bit matched);
    int index [4];
    bit high [4];
    bit [15:0] values [4][3];
    int count [4];
    int first;
    int y;
    corner_places(phase, grid_cell, index, high);
    for (int corner = 0; corner < 4; corner++)
      corner_candidates(phase, grid_cell, corner, index[corner], high[corner], values[corner], count[corner]);
    first = correct(x, grid_cell, values[0][0], values[1][0], values[2][0], values[3][0]);
    matched = (first == observed);
    if (matched || (count[0] * count[1] * count[2] * count[3]) == 1)
      return first;
    for (int a = 0; a < count[0]; a++)
      for (int b = 0; b < count[1]; b++)
        for (int c = 0; c < count[2]; c++)
          for (int d = 0; d < count[3]; d++) begin
            y = correct(x, grid_cell, values[0][a], values[1][b], values[2][c], values[3][d]);
            if (y == observed) begin
              matched = 1'b1;
              return y;
            end
          end
    return first;
  endfunction

  // The queue holds both rows of an update, so it is not in landing order.
  function automatic void apply_view_writes(int m);
    int keep;
    keep = 0;
    landed_now.delete();
    foreach (view_queue[i])
      if (view_queue[i].land <= m - 9) begin
        view_table.word[view_queue[i].index] = view_queue[i].value;
        if (view_queue[i].land == m - 9)
          landed_now.push_back(view_queue[i].index);
      end else begin
        view_queue[keep] = view_queue[i];
        keep++;
      end
    while (view_queue.size() > keep)
      void'(view_queue.pop_back());
    for (int i = host_writes.size() - 1; i >= 0; i--)
      if (host_writes[i].visible_by <= m) begin
        view_table.set_point(host_writes[i].phase, host_writes[i].row, host_writes[i].col, host_writes[i].value);
        host_writes.delete(i);
      end
  endfunction

  function automatic bit [15:0] stepped_point(bit [15:0] old, int d_gain, int d_offset);
    return make_point(clamp(point_gain(old) + d_gain, -128, 127), clamp(point_offset(old) + d_offset, -128, 127));
  endfunction

  // update of a sample taken at output edge m, words c-1, c and c+1 landing at m+17, m+18 and m+19
  function automatic void apply_update(int m, int phase, grid_cell_t grid_cell, point_delta_t delta);
    update_t record;
    int rows;
    bit [15:0] old;
    record.taken_edge = m;
    record.count = 0;
    if (delta.count == 0)
      return;
    rows = (grid_cell.row == 31) ? 1 : 2;
    for (int r = 0; r < rows; r++)
      for (int slot = 0; slot < 3; slot++) begin
        int col;
        col = grid_cell.col - 1 + slot;
        if (col < 0 || col > 15 || (slot == 2 && grid_cell.col == 15))
          continue;
        record.index[record.count] = word_index(phase, grid_cell.row + r, col);
        record.old_word[record.count] = logic_table.word[record.index[record.count]];
        record.count++;
      end
    for (int i = 0; i < delta.count; i++) begin
      old = logic_table.point(phase, delta.row[i], delta.col[i]);
      logic_table.set_point(phase, delta.row[i], delta.col[i], stepped_point(old, delta.d_gain[i], delta.d_offset[i]));
    end
    for (int i = 0; i < record.count; i++) begin
      view_write_t write;
      int col;
      record.new_word[i] = logic_table.word[record.index[i]];
      col = record.index[i] % 16;
      write.land = m + 17 + (col - (grid_cell.col - 1));
      write.index = record.index[i];
      write.value = record.new_word[i];
      view_queue.push_back(write);
    end
    if (grid_cell.row == 31)
      edge_updates[0]++;
    if (grid_cell.col == 0)
      edge_updates[1]++;
    if (grid_cell.col == 15)
      edge_updates[2]++;
    row_touched[phase * 32 + grid_cell.row] = 1'b1;
    if (grid_cell.row < 31)
      row_touched[phase * 32 + grid_cell.row + 1] = 1'b1;
    update_log.push_back(record);
    while (update_log.size() > 256)
      void'(update_log.pop_front());
  endfunction

  function automatic void check_cycle(int m, int y [4], bit compare);
    int x [4];
    int reference [4];
    grid_cell_t grid_cell [4];
    bit matched;
    int k;
    int previous;
    bit [55:0] expect_word;
    point_delta_t delta;
    int p;

    apply_view_writes(m);
    if (epoch_k < 0)
      return;
    k = epoch_k + out_n;
    for (int lane = 0; lane < 4; lane++)
      x[lane] = captured_value(lane, k);
    previous = (out_n == 0) ? 0 : captured_value(3, k - 1);

    for (int lane = 0; lane < 4; lane++) begin
      int index [4];
      bit high [4];
      grid_cell[lane] = locate(x[lane], (lane == 0) ? previous : x[lane - 1]);
      corner_places(lane, grid_cell[lane], index, high);
      foreach (landed_now[i])
        if (landed_now[i] == index[0] || landed_now[i] == index[2])
          same_edge_reads++;
      reference[lane] = predict(lane, x[lane], grid_cell[lane], y[lane], matched);
      if (compare && out_n < expected_count) begin
        expect_word = expected[out_n];
        if (y[lane] != sext(int'(expect_word[14 * lane +: 14]), 14)) begin
          fail($sformatf("output %0d phase %0d: %0d, expected.hex has %0d (x %0d)", out_n, lane, y[lane],
                         sext(int'(expect_word[14 * lane +: 14]), 14), x[lane]));
        end
        if (reference[lane] != sext(int'(expect_word[14 * lane +: 14]), 14)) begin
          reference_errors++;
          if (reference_errors <= 5)
            fail($sformatf("bench reference %0d differs from expected.hex %0d at output %0d phase %0d",
                           reference[lane], sext(int'(expect_word[14 * lane +: 14]), 14), out_n, lane));
        end
      end else if (compare && !matched) begin
        fail($sformatf("output %0d phase %0d: %0d, reference %0d (x %0d, previous %0d, row %0d col %0d fa %0d fs %0d)",
                       out_n, lane, y[lane], reference[lane], x[lane], (lane == 0) ? previous : x[lane - 1],
                       grid_cell[lane].row, grid_cell[lane].col, grid_cell[lane].fa, grid_cell[lane].fs));
      end
    end
    if (compare)
      outputs_checked++;

    if (cal_model) begin
      if (out_n == snapshot_n) begin
        snapshot.copy_from(logic_table);
        snapshot_taken = 1'b1;
      end
      if (out_n % 4 == 0) begin
        p = (out_n >> 2) % 4;
        delta = updater.take(out_n, p, x[p], reference[p], grid_cell[p]);
        apply_update(m, p, grid_cell[p], delta);
      end
    end
  endfunction

  function automatic void observe_output(int m, bit dec_valid, int y [4]);
    if (!scoring_armed)
      return;
    if (window_on) begin
      window_cycles++;
      if (dec_valid)
        window_valid++;
    end
    if (dec_valid) begin
      if (!aligned_now) begin
        aligned_now = 1'b1;
        if (!valid_expected)
          fail("dec_valid rose although the lanes cannot align");
        start_epoch(m);
      end else begin
        out_n++;
      end
      last_output = y;
      if (score_on || cal_model)
        check_cycle(m, y, score_on);
      else
        apply_view_writes(m);
    end else begin
      if (aligned_now) begin
        aligned_now = 1'b0;
        last_drop_edge = m;
        if (!drop_allowed)
          fail($sformatf("dec_valid fell after output %0d without a reset", out_n));
      end
      apply_view_writes(m);
    end
  endfunction

endpackage
