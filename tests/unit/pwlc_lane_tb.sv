// Unit testbench of four lanes with alignment and reset control: marker skews, missing marker, FIFO faults, datapath reset
`timescale 1ns / 1ps

module pwlc_lane_tb;

  localparam real CORE_PERIOD = 7.1428;
  localparam real RING_PERIOD = 40.0;
  localparam logic [11:0] MARKER = 12'h5A5;
  localparam int PATTERN_WORDS = 32 * 8;

  // clocks
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] fclk = 4'b0;
  real        fclk_half [4];
  real        fclk_shift [4];
  bit         fclk_stop [4];

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // each lane clock can be stopped, sped up or moved in phase
  for (genvar p = 0; p < 4; p++) begin : g_clock
    initial begin
      #(real'($urandom_range(0, 7000)) / 1000.0);
      forever begin
        #(fclk_half[p] + fclk_shift[p]);
        fclk_shift[p] = 0.0;
        if (!fclk_stop[p]) begin
          fclk[p] = ~fclk[p];
        end
      end
    end
  end

  // converter streams
  int          skew [4];
  bit          missing [4];
  int          word_count [4];
  int          lane_index [4];
  logic [11:0] lane_data [4];
  real         marker_time [4];

  function automatic logic [11:0] stream_word(int lane, int index);
    if (index < 0) begin
      return 12'h000;
    end
    if (index < PATTERN_WORDS) begin
      if (index % 32 == 0 && !missing[lane]) begin
        return MARKER;
      end
      return 12'h000;
    end
    return 12'h800 | 12'((index % 512) << 2) | 12'(lane);
  endfunction

  // data changes half a period after the capturing edge
  for (genvar p = 0; p < 4; p++) begin : g_stream
    always @(negedge fclk[p]) begin
      word_count[p] <= word_count[p] + 1;
      lane_index[p] <= word_count[p] - skew[p];
      lane_data[p] <= stream_word(p, word_count[p] - skew[p]);
    end

    always @(posedge fclk[p]) begin
      if (lane_index[p] == 32) begin
        marker_time[p] = $realtime;
      end
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        dp_req = 1'b0;
  logic        dp_idle = 1'b1;
  logic        core_srst;
  logic        dp_srst;
  logic        dp_hold;
  logic        dp_active;
  logic [3:0]  lane_rst_n;
  logic        ring_rst_n;
  logic [15:0] level;
  logic [47:0] sample;
  logic        arm;
  logic        flush;
  logic        rd_en;
  logic        sample_valid;
  logic        aligned;
  logic        align_retry;
  logic        overflow;
  logic        underflow;
  logic [3:0]  fail_lanes;
  logic [7:0]  latency;
  logic        dec_valid;

  pwlc_reset u_reset (
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .core_clk   (core_clk),
    .fclk       (fclk),
    .ring_clk   (ring_clk),
    .dp_req     (dp_req),
    .dp_idle    (dp_idle),
    .core_srst  (core_srst),
    .dp_srst    (dp_srst),
    .dp_hold    (dp_hold),
    .dp_active  (dp_active),
    .lane_rst_n (lane_rst_n),
    .ring_rst_n (ring_rst_n)
  );

  for (genvar p = 0; p < 4; p++) begin : g_lane
    pwlc_lane u_lane (
      .fclk       (fclk[p]),
      .lane_rst_n (lane_rst_n[p]),
      .lane_data  (lane_data[p]),
      .scan_mode  (scan_mode),
      .core_clk   (core_clk),
      .dp_srst    (dp_srst),
      .arm        (arm),
      .flush      (flush),
      .rd_en      (rd_en),
      .level      (level[4*p +: 4]),
      .sample     (sample[12*p +: 12])
    );
  end

  pwlc_align u_align (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .level        (level),
    .dec_valid    (dec_valid),
    .arm          (arm),
    .flush        (flush),
    .rd_en        (rd_en),
    .sample_valid (sample_valid),
    .aligned      (aligned),
    .align_retry  (align_retry),
    .overflow     (overflow),
    .underflow    (underflow),
    .fail_lanes   (fail_lanes),
    .latency      (latency)
  );

  // stand-in for the data path: valid reaches the output at edge 12
  logic [10:0] valid_pipe;

  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:0], sample_valid};
    end
  end

  assign dec_valid = valid_pipe[10];

  // sample checker
  int errors = 0;
  int checks = 0;
  int read_cycles = 0;
  int data_reads = 0;
  bit check_on = 1'b0;

  function automatic int word_position(logic [11:0] word);
    if (word == MARKER) begin
      return -1;
    end
    if (word == 12'h000) begin
      return -2;
    end
    return int'(word[10:2]);
  endfunction

  always @(posedge core_clk) begin
    if (check_on && sample_valid) begin
      int position;
      read_cycles++;
      position = word_position(sample[11:0]);
      if (position >= 0) begin
        data_reads++;
      end
      for (int p = 0; p < 4; p++) begin
        logic [11:0] word;
        word = sample[12*p +: 12];
        checks++;
        if (read_cycles == 1 && word != MARKER) begin
          $display("FAIL first read of lane %0d is %h, not the marker", p, word);
          errors++;
        end else if (word_position(word) != position) begin
          $display("FAIL read %0d: lane %0d word %h, lane 0 word %h", read_cycles, p, word,
                   sample[11:0]);
          errors++;
        end else if (position >= 0 && word[1:0] != 2'(p)) begin
          $display("FAIL read %0d: lane %0d carries lane %0d's word", read_cycles, p, word[1:0]);
          errors++;
        end
      end
    end
  end

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  // sample between edges
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // restart all four converter streams together
  task automatic restart_streams(int s0, int s1, int s2, int s3);
    skew[0] = s0;
    skew[1] = s1;
    skew[2] = s2;
    skew[3] = s3;
    for (int p = 0; p < 4; p++) begin
      word_count[p] = 0;
      marker_time[p] = 0.0;
    end
    read_cycles = 0;
    data_reads = 0;
  endtask

  // pin reset, with new lane clock phases
  task automatic pin_reset();
    check_on = 1'b0;
    rst_n = 1'b0;
    for (int p = 0; p < 4; p++) begin
      fclk_shift[p] = real'($urandom_range(0, 7000)) / 1000.0;
    end
    #(4.0 * RING_PERIOD);
    rst_n = 1'b1;
  endtask

  // One alignment case. The marker spread is measured in core cycles at the
  // capture flops: up to 2 must align, 3 or more must retry.
  int aligned_cases = 0;
  int retry_cases = 0;
  int edge_cases = 0;

  task automatic run_case(int s0, int s1, int s2, int s3, bit miss2);
    real first;
    real last;
    real spread;
    int  waited;
    bit  expect_align;
    bit  expect_retry;

    pin_reset();
    missing[2] = miss2;
    restart_streams(s0, s1, s2, s3);
    check_on = 1'b1;
    waited = 0;
    while (waited < 700) begin
      wait_core(1);
      waited++;
      if (aligned && data_reads > 200) begin
        break;
      end
    end

    first = 1.0e12;
    last = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (!(miss2 && p == 2)) begin
        first = (marker_time[p] < first) ? marker_time[p] : first;
        last = (marker_time[p] > last) ? marker_time[p] : last;
      end
    end
    spread = (last - first) / CORE_PERIOD;
    expect_align = !miss2 && spread <= 2.0;
    expect_retry = miss2 || spread >= 3.0;

    if (expect_align) begin
      expect_true(aligned, $sformatf("spread %.2f: not aligned", spread));
      expect_true(data_reads > 200, $sformatf("spread %.2f: %0d data reads", spread, data_reads));
      expect_true(latency == 8'd12, $sformatf("latency %0d", latency));
      expect_true(!overflow && !underflow, "FIFO fault flagged in a clean run");
    end
    if (expect_retry) begin
      expect_true(!aligned && align_retry, $sformatf("spread %.2f: aligned %0b retry %0b", spread,
                                                     aligned, align_retry));
      expect_true(latency == 8'd0, "latency moved without reads");
      for (int p = 0; p < 4; p++) begin
        if (miss2 && p == 2) begin
          expect_true(!fail_lanes[p], "lane without marker shown in fail_lanes");
        end else if ((marker_time[p] - first) / CORE_PERIOD < 3.0) begin
          expect_true(fail_lanes[p], $sformatf("leading lane %0d missing in fail_lanes", p));
        end else if ((marker_time[p] - first) / CORE_PERIOD >= 4.0) begin
          expect_true(!fail_lanes[p], $sformatf("late lane %0d shown in fail_lanes", p));
        end
      end
    end
    if (aligned) begin
      aligned_cases++;
    end else begin
      retry_cases++;
    end
    if (!expect_align && !expect_retry) begin
      edge_cases++;
    end
    $display("skew %0d %0d %0d %0d missing %0b spread %.2f: aligned %0b retry %0b fail_lanes %b reads %0d",
             s0, s1, s2, s3, miss2, spread, aligned, align_retry, fail_lanes, read_cycles);
    missing[2] = 1'b0;
  endtask

  initial begin
    int cycles;
    for (int p = 0; p < 4; p++) begin
      fclk_half[p] = CORE_PERIOD / 2.0 * (1.0 + 0.00003 * (p - 1.5));
      fclk_shift[p] = 0.0;
      fclk_stop[p] = 1'b0;
      missing[p] = 1'b0;
      word_count[p] = 0;
      lane_index[p] = -1;
      skew[p] = 0;
      lane_data[p] = '0;
    end

    // reset from the pin
    #(3.0 * RING_PERIOD);
    expect_true(core_srst && dp_srst, "core resets low while rst_n is low");
    expect_true(lane_rst_n == 4'b0 && !ring_rst_n, "lane and ring resets released during rst_n");

    // word skews, each with new lane clock phases
    run_case(0, 0, 0, 0, 1'b0);
    run_case(0, 1, 2, 0, 1'b0);
    run_case(2, 0, 1, 1, 1'b0);
    run_case(0, 3, 3, 0, 1'b0);
    run_case(2, 2, 2, 2, 1'b0);
    run_case(0, 0, 0, 4, 1'b0);
    run_case(8, 0, 0, 0, 1'b0);
    run_case(0, 12, 0, 0, 1'b0);
    run_case(0, 0, 0, 0, 1'b1);
    run_case(0, 1, 0, 1, 1'b1);
    for (int n = 0; n < 40; n++) begin
      run_case($urandom_range(0, 4), $urandom_range(0, 4), $urandom_range(0, 4),
               $urandom_range(0, 4), 1'b0);
    end
    $display("%0d cases aligned, %0d retried, %0d between 2 and 3 cycles", aligned_cases,
             retry_cases, edge_cases);

    // underflow: lane 1 stops its clock for a while
    run_case(1, 0, 0, 0, 1'b0);
    check_on = 1'b0;
    fclk_stop[1] = 1'b1;
    wait_core(10);
    fclk_stop[1] = 1'b0;
    wait_core(20);
    expect_true(underflow, "underflow not flagged");

    // overflow: lane 2 runs 3% fast
    run_case(0, 0, 0, 0, 1'b0);
    check_on = 1'b0;
    fclk_half[2] = CORE_PERIOD / 2.0 * 0.97;
    wait_core(250);
    fclk_half[2] = CORE_PERIOD / 2.0;
    expect_true(overflow && !underflow, "overflow not flagged alone");

    // datapath reset: waits for idle banks, at least 8 cycles, until the request falls
    dp_idle = 1'b0;
    @(posedge ring_clk);
    dp_req = 1'b1;
    @(posedge ring_clk);
    dp_req = 1'b0;
    wait_core(6);
    expect_true(dp_hold && dp_active && !dp_srst, "hold not raised ahead of the datapath reset");
    wait_core(20);
    expect_true(!dp_srst && aligned, "datapath reset started while a bank was busy");
    dp_idle = 1'b1;
    cycles = 0;
    while (!dp_srst && cycles < 10) begin
      wait_core(1);
      cycles++;
    end
    expect_true(dp_srst == 1'b1, "datapath reset did not start");
    cycles = 0;
    while (dp_srst) begin
      wait_core(1);
      cycles++;
    end
    $display("short request: datapath reset lasted %0d cycles", cycles);
    expect_true(cycles == 8, "short request did not give exactly 8 reset cycles");
    cycles = 0;
    while (flush && !arm) begin
      wait_core(1);
      cycles++;
    end
    expect_true(cycles == 8, $sformatf("flush lasted %0d cycles", cycles));
    expect_true(!dp_active && !dp_hold, "dp_active held after the reset");
    expect_true(!overflow && !underflow && !align_retry && !aligned, "status kept over the reset");
    expect_true(!core_srst, "core_srst asserted by the datapath reset");

    // a long request holds the reset until it falls, lanes realign after it
    @(posedge ring_clk);
    dp_req = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_true(dp_srst && lane_rst_n == 4'b0, "lanes not held in reset");
    repeat (5) @(posedge ring_clk);
    dp_req = 1'b0;
    cycles = 0;
    while (dp_srst) begin
      wait_core(1);
      cycles++;
    end
    $display("long request: datapath reset ended %0d cycles after the request fell", cycles);
    expect_true(cycles >= 2 && cycles <= 4, "reset end not tied to the request");
    restart_streams(1, 0, 0, 1);
    check_on = 1'b1;
    wait_core(500);
    expect_true(aligned && data_reads > 200, "no realignment after the datapath reset");
    expect_true(latency == 8'd12, "latency after the datapath reset");

    // scan mode blocks the resets, and its clock gates load every entry
    check_on = 1'b0;
    scan_mode = 1'b1;
    rst_n = 1'b0;
    wait_core(4);
    expect_true(!core_srst && !dp_srst && lane_rst_n == 4'b1111 && ring_rst_n,
                "scan mode does not hold the resets released");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
