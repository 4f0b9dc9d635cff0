// Random comparison of pwlc_interp against the interpolation formula
module pwlc_interp_tb;

  parameter int FRAC_W = 7;
  parameter int VECTORS = 20000;
  parameter int SEED = 1;

  localparam int F = FRAC_W;
  localparam int DEPTH = 16;
  localparam int LATENCY = 10;

  logic              core_clk = 1'b0;
  logic              dp_srst = 1'b1;
  logic [7:0]        base_o0 = '0;
  logic [7:0]        base_g0 = '0;
  logic [7:0]        base_o1 = '0;
  logic [7:0]        base_g1 = '0;
  logic [8:0]        diff_o0 = '0;
  logic [8:0]        diff_g0 = '0;
  logic [8:0]        diff_o1 = '0;
  logic [8:0]        diff_g1 = '0;
  logic [F-1:0]      fa = '0;
  logic [F-1:0]      fs = '0;
  logic [11:0]       x = '0;
  logic              valid = 1'b0;
  logic [13:0]       y;
  logic              y_valid;

  pwlc_interp #(
    .FRAC_W (F)
  ) dut (
    .core_clk (core_clk),
    .dp_srst  (dp_srst),
    .base_o0  (base_o0),
    .base_g0  (base_g0),
    .base_o1  (base_o1),
    .base_g1  (base_g1),
    .diff_o0  (diff_o0),
    .diff_g0  (diff_g0),
    .diff_o1  (diff_o1),
    .diff_g1  (diff_g1),
    .fa       (fa),
    .fs       (fs),
    .x        (x),
    .valid    (valid),
    .y        (y),
    .y_valid  (y_valid)
  );

  always #5 core_clk = ~core_clk;

  // one vector per cycle, kept until its result is due
  typedef struct {
    int o [4];
    int g [4];
    int fa;
    int fs;
    int x;
    bit valid;
    int y;
  } vector_t;

  vector_t vectors [DEPTH];

  function automatic int pick_point();
    int r;
    r = $urandom_range(0, 9);
    if (r == 0) begin
      return -128;
    end
    if (r == 1) begin
      return 127;
    end
    return $urandom_range(0, 255) - 128;
  endfunction

  function automatic int pick_fraction();
    int r;
    r = $urandom_range(0, 9);
    if (r == 0) begin
      return 0;
    end
    if (r == 1) begin
      return (1 << F) - 1;
    end
    return $urandom_range(0, (1 << F) - 1);
  endfunction

  function automatic int pick_sample();
    int r;
    r = $urandom_range(0, 9);
    if (r == 0) begin
      return -2048;
    end
    if (r == 1) begin
      return 2047;
    end
    return $urandom_range(0, 4095) - 2048;
  endfunction

  function automatic longint interpolate(int q [4], int fa_value, int fs_value);
    longint s0;
    longint s1;
    s0 = longint'(q[0]) * (longint'(1) << F) + longint'(q[1]) * fs_value - longint'(q[0]) * fs_value;
    s1 = longint'(q[2]) * (longint'(1) << F) + longint'(q[3]) * fs_value - longint'(q[2]) * fs_value;
    return (s0 * (longint'(1) << F) + (s1 - s0) * fa_value) >>> F;
  endfunction

  function automatic int reference(vector_t v);
    longint vo;
    longint vg;
    longint acc;
    longint r;
    vo = interpolate(v.o, v.fa, v.fs);
    vg = interpolate(v.g, v.fa, v.fs);
    acc = longint'(v.x) * (longint'(1) << (F + 12)) + vo * 1024 + vg * v.x;
    r = (acc + (longint'(1) << (F + 9))) >>> (F + 10);
    if (r > 8191) begin
      r = 8191;
    end
    if (r < -8192) begin
      r = -8192;
    end
    return int'(r);
  endfunction

  // stimulus
  // A vector's index fields are driven at edge 2 and its corners three
  // edges later, as the index registers and the bank deliver them.
  int cycle = 0;
  int checked = 0;
  int errors = 0;
  bit running = 1'b0;

  always @(posedge core_clk) begin
    vector_t v;
    vector_t late;
    if (running) begin
      for (int j = 0; j < 4; j++) begin
        v.o[j] = pick_point();
        v.g[j] = pick_point();
      end
      v.fa = pick_fraction();
      v.fs = pick_fraction();
      v.x = pick_sample();
      v.valid = cycle < VECTORS && $urandom_range(0, 7) != 0;
      v.y = reference(v);
      vectors[cycle % DEPTH] = v;
      fa <= F'(v.fa);
      fs <= F'(v.fs);
      x <= 12'(v.x);
      valid <= v.valid;
      if (cycle >= 3) begin
        late = vectors[(cycle - 3) % DEPTH];
        base_o0 <= 8'(late.o[0]);
        base_g0 <= 8'(late.g[0]);
        base_o1 <= 8'(late.o[2]);
        base_g1 <= 8'(late.g[2]);
        diff_o0 <= 9'(late.o[1] - late.o[0]);
        diff_g0 <= 9'(late.g[1] - late.g[0]);
        diff_o1 <= 9'(late.o[3] - late.o[2]);
        diff_g1 <= 9'(late.g[3] - late.g[2]);
      end
      cycle <= cycle + 1;
    end
  end

  // check
  always @(posedge core_clk) begin
    vector_t due;
    if (running && cycle > LATENCY) begin
      due = vectors[(cycle - LATENCY - 1) % DEPTH];
      if (y_valid !== due.valid) begin
        errors++;
        if (errors <= 10) begin
          $display("error: cycle %0d y_valid %b expected %b", cycle, y_valid, due.valid);
        end
      end else if (due.valid) begin
        checked++;
        if (int'($signed(y)) != due.y) begin
          errors++;
          if (errors <= 10) begin
            $display("error: cycle %0d y %0d expected %0d (x %0d fa %0d fs %0d)",
                     cycle, int'($signed(y)), due.y, due.x, due.fa, due.fs);
          end
        end
      end
    end
  end

  initial begin
    void'($urandom(SEED));
    repeat (3) @(posedge core_clk);
    if (y_valid !== 1'b0) begin
      $display("error: y_valid not cleared by reset");
      errors++;
    end
    dp_srst = 1'b0;
    running = 1'b1;
    wait (cycle == VECTORS + LATENCY + 4);
    @(posedge core_clk);
    if (checked < VECTORS / 2) begin
      $display("error: only %0d results checked", checked);
      errors++;
    end
    $display("pwlc_interp FRAC_W=%0d: %0d results checked, %0d errors", F, checked, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
