// Unit testbench of the grid index against the specification's formulas, random samples, both previous-sample paths
`timescale 1ns / 1ps

module pwlc_index_tb #(
  parameter int FRAC_W = 7
);

  logic core_clk = 1'b0;

  always #3.5714 core_clk = ~core_clk;

  logic              dp_srst = 1'b1;
  logic              load = 1'b0;
  logic [11:0]       sample [4];
  logic              sample_valid = 1'b0;
  logic [7:0]        addr_even [2];
  logic [7:0]        addr_odd [2];
  logic              lo_odd [2];
  logic              clamp_row [2];
  logic [4:0]        row [2];
  logic [3:0]        col [2];
  logic [FRAC_W-1:0] fa [2];
  logic [FRAC_W-1:0] fs [2];
  logic [11:0]       x [2];
  logic              valid [2];

  // phase 0 keeps phase 3 of the cycle before, phase 1 follows phase 0
  pwlc_index #(
    .PHASE  (0),
    .FRAC_W (FRAC_W)
  ) u_index0 (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .load         (load),
    .sample       (sample[0]),
    .prev_sample  (sample[3]),
    .sample_valid (sample_valid),
    .addr_even    (addr_even[0]),
    .addr_odd     (addr_odd[0]),
    .lo_odd       (lo_odd[0]),
    .clamp_row    (clamp_row[0]),
    .row          (row[0]),
    .col          (col[0]),
    .fa           (fa[0]),
    .fs           (fs[0]),
    .x            (x[0]),
    .valid        (valid[0])
  );

  pwlc_index #(
    .PHASE  (1),
    .FRAC_W (FRAC_W)
  ) u_index1 (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .load         (load),
    .sample       (sample[1]),
    .prev_sample  (sample[0]),
    .sample_valid (sample_valid),
    .addr_even    (addr_even[1]),
    .addr_odd     (addr_odd[1]),
    .lo_odd       (lo_odd[1]),
    .clamp_row    (clamp_row[1]),
    .row          (row[1]),
    .col          (col[1]),
    .fa           (fa[1]),
    .fs           (fs[1]),
    .x            (x[1]),
    .valid        (valid[1])
  );

  int errors = 0;
  int checks = 0;

  // reference from the Index, Table layout and Reads paragraphs
  task automatic check(int phase, int value, int previous);
    int u;
    int r;
    int s;
    int v;
    int c;
    int expect_fa;
    int expect_fs;
    int lower_macro;
    int even_row;
    u = value + 2048;
    r = u >> 7;
    expect_fa = ((u & 127) << FRAC_W) >> 7;
    s = value - previous;
    v = s + 4096;
    c = v >> 9;
    expect_fs = ((v & 511) << FRAC_W) >> 9;
    lower_macro = r % 2;
    even_row = (r == 31) ? 15 : (r + 1) >> 1;
    checks++;
    if (row[phase] != 5'(r) || col[phase] != 4'(c) || fa[phase] != FRAC_W'(expect_fa)
        || fs[phase] != FRAC_W'(expect_fs) || x[phase] != 12'(value)
        || addr_odd[phase] != 8'(16 * (r >> 1) + c) || addr_even[phase] != 8'(16 * even_row + c)
        || lo_odd[phase] != 1'(lower_macro) || clamp_row[phase] != (r == 31)) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL phase %0d x %0d previous %0d: row %0d col %0d fa %0d fs %0d even %h odd %h",
                 phase, value, previous, row[phase], col[phase], fa[phase], fs[phase],
                 addr_even[phase], addr_odd[phase]);
      end
    end
  endtask

  function automatic int signed12(logic [11:0] word);
    return int'($signed(word));
  endfunction

  initial begin
    int last_phase3;
    int previous0;
    int edges [10];
    edges = '{-2048, -2047, -1, 0, 1, 2047, 2046, 1920, 1919, -1921};
    for (int p = 0; p < 4; p++) begin
      sample[p] = '0;
    end
    repeat (3) @(negedge core_clk);
    dp_srst = 1'b0;
    last_phase3 = 0;

    for (int n = 0; n < 20000; n++) begin
      load = ($urandom_range(0, 3) != 0);
      sample_valid = load;
      for (int p = 0; p < 4; p++) begin
        if (n < 400) begin
          sample[p] = 12'(edges[$urandom_range(0, 9)]);
        end else begin
          sample[p] = 12'($urandom);
        end
      end
      previous0 = last_phase3;
      if (load) begin
        last_phase3 = signed12(sample[3]);
      end
      @(negedge core_clk);
      check(0, signed12(sample[0]), previous0);
      check(1, signed12(sample[1]), signed12(sample[0]));
      checks++;
      if (valid[0] != sample_valid || valid[1] != sample_valid) begin
        errors++;
      end
    end

    // the previous sample of phase 0 resets to zero
    sample[3] = 12'h7FF;
    load = 1'b1;
    @(negedge core_clk);
    dp_srst = 1'b1;
    @(negedge core_clk);
    dp_srst = 1'b0;
    load = 1'b0;
    sample[0] = 12'h123;
    @(negedge core_clk);
    check(0, 12'h123, 0);

    $display("FRAC_W %0d: %0d checks, %0d errors", FRAC_W, checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
