// Scan shift through every chain of the layout netlist
`timescale 1ns/1ps

module scan_tb;

  // chain lengths and probed flop pins, written by the scan rules check
  `include "chains.svh"

  localparam int MARGIN = 24;
  localparam int PATTERNS = 4;
  localparam int RING_CHAIN = 4;
  localparam string PATTERN_NAME [PATTERNS] = '{"zeros", "ones", "alternating", "random"};

  // one 25 MHz source for all six clocks
  logic clock = 1'b0;
  always #20 clock = ~clock;

  logic              scan_mode;
  logic [12:0]       scan_in = '0;
  wire  [12:0]       scan_out;
  wire  [4*14-1:0]   dec_data;
  wire               dec_valid;
  wire  [7:0]        ring_out_data;
  wire               ring_out_valid;

  pwlc dut (
    .core_clk       (clock),
    .rst_n          (1'b1),
    .fclk0          (clock),
    .fclk1          (clock),
    .fclk2          (clock),
    .fclk3          (clock),
    .lane0_data     (12'd0),
    .lane1_data     (12'd0),
    .lane2_data     (12'd0),
    .lane3_data     (12'd0),
    .dec_data0      (dec_data[0 +: 14]),
    .dec_data1      (dec_data[14 +: 14]),
    .dec_data2      (dec_data[28 +: 14]),
    .dec_data3      (dec_data[42 +: 14]),
    .dec_valid      (dec_valid),
    .ring_clk       (clock),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // patterns
  int  pattern_length [SCAN_CHAINS];
  bit  random_bits [SCAN_CHAINS][$];

  function automatic bit pattern_bit(int chain, int index);
    int pattern = index / pattern_length[chain];
    int offset = index % pattern_length[chain];
    case (pattern)
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'((offset + chain) % 2);
      default: return random_bits[chain][offset];
    endcase
  endfunction

  // datapath reset activity
  // The CTRL dp_reset bit (ring chain) and the core's datapath reset state
  // shift along with the patterns. The alternating pattern must toggle the
  // bit at least every other cycle and the random one every eighth, and the
  // lane reset synchronizers must never see a reset in scan mode. Toggles
  // count against the pattern that passes the bit's flop, which enters the
  // chain as many cycles earlier as the flop lies from scan_in.
  int dp_reset_toggles [PATTERNS];
  int resetting_toggles;
  int lane_resets [4];
  int window;

  logic dp_reset_last = 1'bx;
  logic resetting_last = 1'bx;

  always @(probe_dp_reset) begin
    if (!$isunknown({probe_dp_reset, dp_reset_last}))
      dp_reset_toggles[window]++;
    dp_reset_last = probe_dp_reset;
  end

  always @(probe_resetting) begin
    if (!$isunknown({probe_resetting, resetting_last}))
      resetting_toggles++;
    resetting_last = probe_resetting;
  end

  always @(negedge probe_lane0_reset) lane_resets[0]++;
  always @(negedge probe_lane1_reset) lane_resets[1]++;
  always @(negedge probe_lane2_reset) lane_resets[2]++;
  always @(negedge probe_lane3_reset) lane_resets[3]++;

  // shift and compare
  int errors [SCAN_CHAINS];
  int first_error [SCAN_CHAINS];
  logic first_got [SCAN_CHAINS];
  int cycles;
  bit failed;

  initial begin
    if (!$value$plusargs("scan_mode=%b", scan_mode))
      scan_mode = 1'b1;
    if (SCAN_CHAINS != $bits(scan_in))
      $fatal(1, "SCAN %0d chains in the netlist's description, %0d scan inputs", SCAN_CHAINS, $bits(scan_in));
    if (PROBE_DP_RESET_CHAIN != RING_CHAIN)
      $fatal(1, "SCAN FAIL: %s is on chain %0d, not on the ring chain %0d", PROBE_DP_RESET, PROBE_DP_RESET_CHAIN, RING_CHAIN);
    if (!SCAN_TRACED)
      $display("SCAN note: the rules check could not trace every chain, lengths are as far as it came");

    cycles = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      pattern_length[chain] = SCAN_LENGTH[chain] + MARGIN;
      for (int index = 0; index < pattern_length[chain]; index++)
        random_bits[chain].push_back(1'($urandom));
      cycles = PATTERNS * pattern_length[chain] + SCAN_LENGTH[chain] > cycles
             ? PATTERNS * pattern_length[chain] + SCAN_LENGTH[chain] : cycles;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    $display("SCAN scan_mode %b, %0d shift cycles of 40 ns, patterns of chain length + %0d bits",
             scan_mode, cycles + 1, MARGIN);

    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the shifting edge.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      window = cycle < PROBE_DP_RESET_POSITION ? 0 : (cycle - PROBE_DP_RESET_POSITION) / pattern_length[RING_CHAIN];
      window = window < PATTERNS ? window : PATTERNS - 1;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        automatic int index = cycle - SCAN_LENGTH[chain];
        if (index >= 0 && index < PATTERNS * pattern_length[chain]
            && scan_out[chain] !== pattern_bit(chain, index)) begin
          if (errors[chain] == 0) begin
            first_error[chain] = index;
            first_got[chain] = scan_out[chain];
          end
          errors[chain]++;
        end
        scan_in[chain] = cycle < PATTERNS * pattern_length[chain] ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    // results
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN chain %0d length %0d ok", chain, SCAN_LENGTH[chain]);
      end else begin
        automatic int index = first_error[chain];
        failed = 1;
        $display("SCAN chain %0d length %0d FAIL: %0d of %0d bits wrong, first at bit %0d of pattern %s (got %b, expected %b)",
                 chain, SCAN_LENGTH[chain], errors[chain], PATTERNS * pattern_length[chain],
                 index % pattern_length[chain], PATTERN_NAME[index / pattern_length[chain]],
                 first_got[chain], pattern_bit(chain, index));
      end
    end

    $display("SCAN %s toggled %0d times (while shifting zeros %0d, ones %0d, alternating %0d, random %0d)",
             PROBE_DP_RESET, dp_reset_toggles.sum(), dp_reset_toggles[0], dp_reset_toggles[1],
             dp_reset_toggles[2], dp_reset_toggles[3]);
    $display("SCAN %s toggled %0d times", PROBE_RESETTING, resetting_toggles);
    $display("SCAN reset inputs of the lane reset synchronizers fell %0d, %0d, %0d and %0d times",
             lane_resets[0], lane_resets[1], lane_resets[2], lane_resets[3]);
    if (dp_reset_toggles[2] < pattern_length[RING_CHAIN] / 2 || dp_reset_toggles[3] < pattern_length[RING_CHAIN] / 8) begin
      failed = 1;
      $display("SCAN FAIL: the datapath reset bit toggled too rarely to test the blocking");
    end
    if (scan_mode && lane_resets.sum() != 0) begin
      failed = 1;
      $display("SCAN FAIL: the datapath reset reached the lane reset synchronizers in scan mode");
    end

    if (failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains shifted %0d patterns each", SCAN_CHAINS, PATTERNS);
    end
    $finish;
  end

endmodule
