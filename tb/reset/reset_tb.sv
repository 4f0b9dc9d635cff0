// Four-state reset check of the layout netlist, from an all-unknown start
`timescale 1ns/1ps

module reset_tb;

  localparam realtime FAST_PERIOD = 7.1428;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RUN_LENGTH = 1500.0;

  // rst_n for its minimum length, four ring_clk periods
  localparam realtime RESET_LENGTH = 4 * RING_PERIOD;

  // Every domain leaves reset through a two-stage synchronizer, and the
  // ring's is the slowest: its second ring_clk edge after the release comes
  // within two periods.
  localparam realtime SETTLE = 2 * RING_PERIOD + 1.0;

  localparam logic [11:0] MARKER = 12'h5A5;
  localparam int MARKER_PERIOD = 32;

  // ports
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [3:0]  fclk = '0;
  logic        rst_n = 1'b0;
  logic [11:0] lane_data [4];
  logic [13:0] dec_data [4];
  logic        dec_valid;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  pwlc dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .fclk0          (fclk[0]),
    .fclk1          (fclk[1]),
    .fclk2          (fclk[2]),
    .fclk3          (fclk[3]),
    .lane0_data     (lane_data[0]),
    .lane1_data     (lane_data[1]),
    .lane2_data     (lane_data[2]),
    .lane3_data     (lane_data[3]),
    .dec_data0      (dec_data[0]),
    .dec_data1      (dec_data[1]),
    .dec_data2      (dec_data[2]),
    .dec_data3      (dec_data[3]),
    .dec_valid      (dec_valid),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "register_checks.svh"

  // clocks, each with its own phase
  realtime core_phase;
  realtime ring_phase;
  realtime lane_phase [4];

  initial begin
    core_phase = $urandom_range(0, 7142) / 1000.0;
    ring_phase = $urandom_range(0, 39999) / 1000.0;
    foreach (lane_phase[lane])
      lane_phase[lane] = $urandom_range(0, 7142) / 1000.0;
    $display("phases: core_clk %.3f ns, fclk0..3 %.3f %.3f %.3f %.3f ns, ring_clk %.3f ns",
             core_phase, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3], ring_phase);

    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(FAST_PERIOD / 2);
          core_clk = 1'b0;
          #(FAST_PERIOD / 2);
        end
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2);
        end
      end
    join_none
    for (int lane = 0; lane < 4; lane++) begin
      fork
        automatic int clock_lane = lane;
        begin
          #(lane_phase[clock_lane]);
          forever begin
            fclk[clock_lane] = 1'b1;
            #(FAST_PERIOD / 2);
            fclk[clock_lane] = 1'b0;
            #(FAST_PERIOD / 2);
          end
        end
      join_none
    end
  end

  // converter sync pattern, changing half a period after each capture edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int word = 0;

    initial
      lane_data[lane] = MARKER;

    always @(negedge fclk[lane]) begin
      word++;
      lane_data[lane] <= (word % MARKER_PERIOD == 0) ? MARKER : 12'h000;
    end
  end

  // outputs, sampled mid-cycle from the release on
  bit watching = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_dec_valid = 0;
  int unknown_ring_valid = 0;
  int unknown_ring_data = 0;
  realtime first_unknown [string];
  realtime dec_valid_rise = -1.0;
  bit dec_valid_fell = 1'b0;

  always @(negedge core_clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown(dec_valid)) begin
        unknown_dec_valid++;
        if (!first_unknown.exists("dec_valid"))
          first_unknown["dec_valid"] = $realtime;
      end else if (dec_valid && dec_valid_rise < 0) begin
        dec_valid_rise = $realtime;
      end else if (!dec_valid && dec_valid_rise >= 0) begin
        dec_valid_fell = 1'b1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_ring_valid++;
        if (!first_unknown.exists("ring_out_valid"))
          first_unknown["ring_out_valid"] = $realtime;
      end
      if ($isunknown(ring_out_data)) begin
        unknown_ring_data++;
        if (!first_unknown.exists("ring_out_data"))
          first_unknown["ring_out_data"] = $realtime;
      end
    end
  end

  // control registers, sampled mid-cycle from the end of settling on
  bit watching_registers = 1'b0;
  int register_samples = 0;
  int unknown_samples [REGISTER_COUNT];
  logic [63:0] settled_value [REGISTER_COUNT];
  logic [63:0] final_value [REGISTER_COUNT];

  always @(negedge core_clk) begin
    if (watching_registers) begin
      register_samples++;
      for (int index = 0; index < REGISTER_COUNT; index++)
        if ($isunknown(register_value(index)))
          unknown_samples[index]++;
    end
  end

  // checks
  int failures = 0;

  function automatic string bits_text(logic [63:0] value, int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      case (value[bit_index])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    return text;
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic void report(string name, string detail, bit good);
    $display("%s %s %s", pad(good ? "ok" : "FAIL", 6), pad(name, 40), detail);
    if (!good)
      failures++;
  endfunction

  function automatic void report_output(string name, int unknown, int samples);
    string detail;
    if (unknown == 0)
      detail = $sformatf("known in all %0d samples", samples);
    else
      detail = $sformatf("unknown in %0d of %0d samples, first at %.3f ns",
                         unknown, samples, first_unknown[name]);
    report(name, detail, unknown == 0);
  endfunction

  // A simulator that started its registers at zero would pass every check
  // below, so we first make sure the start is unknown.
  initial begin
    automatic int unknown_at_start = 0;
    #0.001;
    for (int index = 0; index < REGISTER_COUNT; index++)
      if ($isunknown(register_value(index)))
        unknown_at_start++;
    report("registers unknown at the start", $sformatf("%0d of %0d at %.3f ns", unknown_at_start, REGISTER_COUNT,
           $realtime), unknown_at_start > 0);

    #(RESET_LENGTH - 0.001);
    $display("rst_n released at %.3f ns", $realtime);
    rst_n = 1'b1;
    watching = 1'b1;

    // dec_valid and ring_out_valid must be low while in reset, and every
    // domain is still in reset at the release.
    report("dec_valid at release", $sformatf("%b", dec_valid), dec_valid === 1'b0);
    report("ring_out_valid at release", $sformatf("%b", ring_out_valid), ring_out_valid === 1'b0);

    #(SETTLE);
    $display("registers sampled at %.3f ns, after settling", $realtime);
    for (int index = 0; index < REGISTER_COUNT; index++)
      settled_value[index] = register_value(index);
    watching_registers = 1'b1;

    #(RUN_LENGTH - RESET_LENGTH - SETTLE);
    $display("registers sampled at %.3f ns, end of run", $realtime);
    for (int index = 0; index < REGISTER_COUNT; index++)
      final_value[index] = register_value(index);

    // control outputs
    $display("");
    $display("outputs, from the release to the end of the run");
    report_output("dec_valid", unknown_dec_valid, core_samples);
    report_output("ring_out_valid", unknown_ring_valid, ring_samples);
    report_output("ring_out_data", unknown_ring_data, ring_samples);
    if (dec_valid_rise >= 0)
      report("dec_valid rises after alignment", $sformatf("at %.3f ns", dec_valid_rise), !dec_valid_fell);
    else
      report("dec_valid rises after alignment", "never rose", 1'b0);

    // scan_out is defined only as tied low in the RTL, and dec_data only
    // while dec_valid is high, so both are shown and not judged. Nothing
    // exempts ring_out_data while ring_out_valid is low, so it is judged at
    // every sample.
    $display("%s %s %b", pad("info", 6), pad("scan_out", 40), scan_out);
    for (int phase = 0; phase < 4; phase++)
      $display("%s %s %b", pad("info", 6), pad($sformatf("dec_data%0d", phase), 40), dec_data[phase]);

    // control registers
    $display("");
    $display("control registers, %0d samples from the end of settling to the end of the run", register_samples);
    $display("%s %s %s %s %s %s", pad("", 6), pad("group", 34), pad("register", 40), pad("after settling", 16),
             pad("end of run", 16), "unknown samples");
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      automatic bit good = !$isunknown(settled_value[index]) && !$isunknown(final_value[index])
                           && unknown_samples[index] == 0;
      $display("%s %s %s %s %s %0d", pad(good ? "ok" : "FAIL", 6), pad(register_group[index], 34),
               pad(register_name[index], 40), pad(bits_text(settled_value[index], register_width[index]), 16),
               pad(bits_text(final_value[index], register_width[index]), 16), unknown_samples[index]);
      if (!good)
        failures++;
    end

    $display("");
    if (register_samples == 0)
      report("register samples", "none taken", 1'b0);
    if (failures == 0) begin
      $display("PASS reset check: %0d registers and 3 control outputs known after reset", REGISTER_COUNT);
    end else begin
      $display("FAIL reset check: %0d failed checks", failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
