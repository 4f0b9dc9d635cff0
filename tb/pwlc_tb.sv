`timescale 1ns/1ps
// pwlc top-level testbench
module pwlc_tb;
  import pwlc_tb_pkg::*;
  import pwlc_tb_tests_pkg::*;

  logic        fclk0;
  logic        fclk1;
  logic        fclk2;
  logic        fclk3;
  logic [11:0] lane0_data;
  logic [11:0] lane1_data;
  logic [11:0] lane2_data;
  logic [11:0] lane3_data;
  logic [13:0] dec_data0;
  logic [13:0] dec_data1;
  logic [13:0] dec_data2;
  logic [13:0] dec_data3;
  logic        dec_valid;
  logic [12:0] scan_out;

  bench_if bench ();

  pwlc dut (
    .core_clk       (bench.core_clk),
    .rst_n          (bench.rst_n),
    .fclk0          (fclk0),
    .fclk1          (fclk1),
    .fclk2          (fclk2),
    .fclk3          (fclk3),
    .lane0_data     (lane0_data),
    .lane1_data     (lane1_data),
    .lane2_data     (lane2_data),
    .lane3_data     (lane3_data),
    .dec_data0      (dec_data0),
    .dec_data1      (dec_data1),
    .dec_data2      (dec_data2),
    .dec_data3      (dec_data3),
    .dec_valid      (dec_valid),
    .ring_clk       (bench.ring_clk),
    .ring_in_data   (bench.ring_in_data),
    .ring_in_valid  (bench.ring_in_valid),
    .ring_out_data  (bench.ring_out_data),
    .ring_out_valid (bench.ring_out_valid),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (13'd0),
    .scan_out       (scan_out)
  );

  lane_source #(.LANE(0)) u_lane0 (.fclk(fclk0), .data(lane0_data));
  lane_source #(.LANE(1)) u_lane1 (.fclk(fclk1), .data(lane1_data));
  lane_source #(.LANE(2)) u_lane2 (.fclk(fclk2), .data(lane2_data));
  lane_source #(.LANE(3)) u_lane3 (.fclk(fclk3), .data(lane3_data));

  pwlc_test test;

  // clocks
  initial begin
    wait (clocks_running);
    #(test.core_phase);
    forever begin
      bench.core_clk = 1'b1;
      #(clock_period / 2.0);
      bench.core_clk = 1'b0;
      #(clock_period / 2.0);
    end
  end

  initial begin
    wait (clocks_running);
    #(test.ring_phase);
    forever begin
      bench.ring_clk = 1'b1;
      #20.0;
      bench.ring_clk = 1'b0;
      #20.0;
    end
  end

  // outputs change only at a rising core_clk edge
  real last_core_edge = -1.0;
  bit output_monitor = 1'b0;

  always @(posedge bench.core_clk)
    last_core_edge = $realtime;

  always @(dec_valid or dec_data0 or dec_data1 or dec_data2 or dec_data3)
    if (output_monitor && $realtime != last_core_edge)
      fail($sformatf("dec_valid or dec_data changed at %0.3f ns, not at a core_clk edge", $realtime));

  // scoreboard, with outputs registered at the previous edge
  always @(posedge bench.core_clk) begin
    int y [4];
    edge_count++;
    edge_time[edge_count % EDGE_LOG] = $realtime;
    y[0] = sext(int'(dec_data0), 14);
    y[1] = sext(int'(dec_data1), 14);
    y[2] = sext(int'(dec_data2), 14);
    y[3] = sext(int'(dec_data3), 14);
    observe_output(edge_count - 1, dec_valid, y);
  end

  initial begin
    int unsigned seed;
    logic_table = new;
    view_table = new;
    readback = new;
    snapshot = new;
    updater = new;
    test = new(bench);

    if (!$value$plusargs("test=%s", test.test_name))
      test.test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 7.1428;
    rng_seed(seed);
    for (int lane = 0; lane < 4; lane++)
      lane_phase[lane] = clock_period * real'(rand_range(0, 999)) / 1000.0;
    test.core_phase = clock_period * real'(rand_range(0, 999)) / 1000.0;
    test.ring_phase = 40.0 * real'(rand_range(0, 999)) / 1000.0;

    // Whole-word skews are whole-cycle skews only with lanes of one phase.
    // The core edges are kept about half a period from the lane edges,
    // because where they meet a zero-delay netlist can settle each lane's
    // pointer crossing its own way and add a cycle of skew.
    if (test.test_name == "align") begin
      for (int lane = 0; lane < 4; lane++)
        lane_phase[lane] = clock_period * 0.45;
      test.core_phase = lane_phase[0] + clock_period * real'(rand_range(400, 600)) / 1000.0;
      drift_limit_ps = 0;
    end

    note($sformatf("test %s, seed %0d, core_clk period %0.4f ns", test.test_name, seed, clock_period));
    fork
      test.watchdog(8.0e6);
    join_none

    // A real falling edge lets every asynchronous reset act at once.
    #0.5;
    bench.rst_n = 1'b0;
    clocks_start = $realtime;
    clocks_running = 1'b1;
    @(posedge bench.core_clk);
    output_monitor = 1'b1;
    test.run_test();
    test.finish_run();
  end

endmodule
