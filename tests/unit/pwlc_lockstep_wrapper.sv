// pwlc for the lockstep bench: the new copy drives the pins, release 1.5's runs beside it
module pwlc #(
  parameter int FRAC_W = 5
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        fclk0,
  input  logic        fclk1,
  input  logic        fclk2,
  input  logic        fclk3,
  input  logic [11:0] lane0_data,
  input  logic [11:0] lane1_data,
  input  logic [11:0] lane2_data,
  input  logic [11:0] lane3_data,

  output logic [13:0] dec_data0,
  output logic [13:0] dec_data1,
  output logic [13:0] dec_data2,
  output logic [13:0] dec_data3,
  output logic        dec_valid,

  input  logic        ring_clk,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  localparam logic [15:0] REFERENCE_ID = 16'h7032;
  localparam logic [7:0]  NODE = 8'h3C;
  localparam logic [7:0]  REG_ID = 8'h00;

  // outputs of both copies
  logic [13:0] reference_dec_data [4];
  logic        reference_dec_valid;
  logic [7:0]  reference_ring_out_data;
  logic        reference_ring_out_valid;
  logic [12:0] reference_scan_out;

  logic [13:0] new_dec_data [4];
  logic        new_dec_valid;
  logic [7:0]  new_ring_out_data;
  logic        new_ring_out_valid;
  logic [12:0] new_scan_out;

  pwlc_ref #(
    .FRAC_W (FRAC_W)
  ) u_reference (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .fclk0          (fclk0),
    .fclk1          (fclk1),
    .fclk2          (fclk2),
    .fclk3          (fclk3),
    .lane0_data     (lane0_data),
    .lane1_data     (lane1_data),
    .lane2_data     (lane2_data),
    .lane3_data     (lane3_data),
    .dec_data0      (reference_dec_data[0]),
    .dec_data1      (reference_dec_data[1]),
    .dec_data2      (reference_dec_data[2]),
    .dec_data3      (reference_dec_data[3]),
    .dec_valid      (reference_dec_valid),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (reference_ring_out_data),
    .ring_out_valid (reference_ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  pwlc_respin #(
    .FRAC_W (FRAC_W)
  ) u_respin (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .fclk0          (fclk0),
    .fclk1          (fclk1),
    .fclk2          (fclk2),
    .fclk3          (fclk3),
    .lane0_data     (lane0_data),
    .lane1_data     (lane1_data),
    .lane2_data     (lane2_data),
    .lane3_data     (lane3_data),
    .dec_data0      (new_dec_data[0]),
    .dec_data1      (new_dec_data[1]),
    .dec_data2      (new_dec_data[2]),
    .dec_data3      (new_dec_data[3]),
    .dec_valid      (new_dec_valid),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (new_ring_out_data),
    .ring_out_valid (new_ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (new_scan_out)
  );

  assign dec_data0 = new_dec_data[0];
  assign dec_data1 = new_dec_data[1];
  assign dec_data2 = new_dec_data[2];
  assign dec_data3 = new_dec_data[3];
  assign dec_valid = new_dec_valid;
  assign ring_out_data = new_ring_out_data;
  assign ring_out_valid = new_ring_out_valid;
  assign scan_out = new_scan_out;

  // ring domain reset of both copies
  // The bench resets the ring domain alone by forcing dut.ring_rst_n low,
  // which here is this net. We pass the force on to both copies at once.
  // The net has a driver of its own so that a release brings it back high.
  wire ring_rst_n = 1'b1;

  int ring_resets_forced = 0;

`ifdef RING_RESET_FORCE
  always @(ring_rst_n)
    if (ring_rst_n === 1'b0) begin
      ring_resets_forced++;
      force u_reference.ring_rst_n = 1'b0;
      force u_respin.ring_rst_n = 1'b0;
    end else begin
      release u_reference.ring_rst_n;
      release u_respin.ring_rst_n;
    end
`endif

  // ID values
  logic [15:0] new_id;
  bit          new_id_given;

  initial
    new_id_given = $value$plusargs("lockstep_new_id=%h", new_id);

  // verdict
  int  mismatches = 0;
  bit  concluded = 1'b0;
  int  core_cycles = 0;
  int  ring_cycles = 0;
  int  lane_cycles [4] = '{0, 0, 0, 0};
  int  id_bytes = 0;
  int  id_answers = 0;

  // events, counted on release 1.5's copy
  int  rst_n_events = 0;
  int  rst_n_in_traffic = 0;
  int  dp_resets = 0;
  int  dp_resets_in_traffic = 0;
  int  ring_resets = 0;
  int  lane_resets = 0;
  int  lane_resets_in_traffic = 0;
  int  cal_on_cycles = 0;
  int  cal_off_cycles = 0;
  int  raw_cycles = 0;
  int  update_requests = 0;
  int  host_writes = 0;
  int  host_reads = 0;
  int  host_fills = 0;

  function automatic void summary();
    int lanes;
    lanes = lane_cycles[0] + lane_cycles[1] + lane_cycles[2] + lane_cycles[3];
    $display("LOCKSTEP CYCLES dec_data0=%0d dec_data1=%0d dec_data2=%0d dec_data3=%0d dec_valid=%0d ring_out_data=%0d ring_out_valid=%0d scan_out[12:5]=%0d scan_out[4]=%0d scan_out[3:0]=%0d id_bytes=%0d",
             core_cycles, core_cycles, core_cycles, core_cycles, core_cycles, ring_cycles, ring_cycles,
             core_cycles, ring_cycles, lanes, id_bytes);
    $display("LOCKSTEP EVENTS rst_n=%0d rst_n_in_traffic=%0d dp_reset=%0d dp_reset_in_traffic=%0d ring_reset=%0d ring_reset_alone=%0d lane_reset=%0d lane_reset_in_traffic=%0d cal_on=%0d cal_off=%0d raw=%0d updates=%0d host_writes=%0d host_reads=%0d fills=%0d id_reads=%0d",
             rst_n_events, rst_n_in_traffic, dp_resets, dp_resets_in_traffic, ring_resets, ring_resets_forced,
             lane_resets, lane_resets_in_traffic, cal_on_cycles, cal_off_cycles, raw_cycles, update_requests,
             host_writes, host_reads, host_fills, id_answers);
  endfunction

  // A failed run ends at once. The simulators differ on what a failure in
  // a final block does to the exit code, so we end here with $fatal, after
  // the summary.
  function automatic void stop(string reason);
    if (concluded)
      return;
    concluded = 1'b1;
    summary();
    $display("LOCKSTEP FAIL: %s", reason);
    $fatal(1, "lockstep: %s", reason);
  endfunction

  initial begin
    #0;
    if (!new_id_given)
      stop("no +lockstep_new_id=HEX, the ID the new copy must answer");
  end

  final
    if (!concluded) begin
      concluded = 1'b1;
      summary();
      if (core_cycles == 0 || ring_cycles == 0 || lane_cycles[0] == 0)
        $display("LOCKSTEP FAIL: a clock never ran, nothing compared");
      else
        $display("LOCKSTEP PASS: release 1.5 and the new copy equal on every output over %0d core, %0d ring and %0d lane 0 cycles, %0d ID reads answered %04h and %04h",
                 core_cycles, ring_cycles, lane_cycles[0], id_answers, REFERENCE_ID, new_id);
    end

  function automatic void mismatch(string clock_name, int cycle, string port, logic [15:0] reference_value,
                                   logic [15:0] new_value);
    mismatches++;
    $display("LOCKSTEP MISMATCH at %0.3f ns, %s cycle %0d, %s: release 1.5 %h, new %h",
             $realtime, clock_name, cycle, port, reference_value, new_value);
  endfunction

  // core_clk outputs
  // Every output is sampled at the falling edge of its clock, half a period
  // before the edge that takes the next value.
  logic       last_reference_valid;
  logic [3:0] last_lane_rst_n;
  logic       last_resetting;
  logic       last_rst_n;

  always @(negedge core_clk) begin
    logic traffic;
    if (!concluded) begin
      core_cycles++;
      for (int p = 0; p < 4; p++)
        if (new_dec_data[p] !== reference_dec_data[p])
          mismatch("core_clk", core_cycles, $sformatf("dec_data%0d", p), 16'(reference_dec_data[p]),
                   16'(new_dec_data[p]));
      if (new_dec_valid !== reference_dec_valid)
        mismatch("core_clk", core_cycles, "dec_valid", 16'(reference_dec_valid), 16'(new_dec_valid));
      if (new_scan_out[12:5] !== reference_scan_out[12:5])
        mismatch("core_clk", core_cycles, "scan_out[12:5]", 16'(reference_scan_out[12:5]), 16'(new_scan_out[12:5]));
      if (mismatches > 0)
        stop($sformatf("%0d outputs differ at core_clk cycle %0d", mismatches, core_cycles));

      traffic = last_reference_valid === 1'b1;
      if (last_rst_n === 1'b1 && rst_n === 1'b0) begin
        rst_n_events++;
        if (traffic)
          rst_n_in_traffic++;
      end
      if (last_resetting === 1'b0 && u_reference.u_reset.resetting === 1'b1) begin
        dp_resets++;
        if (traffic)
          dp_resets_in_traffic++;
      end
      for (int lane = 0; lane < 4; lane++)
        if (last_lane_rst_n[lane] === 1'b1 && u_reference.lane_rst_n[lane] === 1'b0) begin
          lane_resets++;
          if (traffic)
            lane_resets_in_traffic++;
        end
      if (reference_dec_valid === 1'b1) begin
        if (u_reference.cal_en === 1'b1)
          cal_on_cycles++;
        else
          cal_off_cycles++;
        if (u_reference.raw === 1'b1)
          raw_cycles++;
      end
      if (|u_reference.upd_req === 1'b1)
        update_requests++;
      if (|u_reference.host_req === 1'b1)
        case (u_reference.host_op)
          3'd1: host_writes++;
          3'd4: host_fills++;
          default: host_reads++;
        endcase
      last_reference_valid = reference_dec_valid;
      last_rst_n = rst_n;
      last_resetting = u_reference.u_reset.resetting;
      last_lane_rst_n = u_reference.lane_rst_n;
    end
  end

  // ring_clk outputs
  // Bytes 3 and 4 of a read of ID addressed to this node carry each
  // release's own ID, so there each side is held to its own value instead.
  int         frame_byte = -1;
  logic [7:0] frame_node;
  logic [7:0] frame_command;
  logic [7:0] frame_register;
  logic       last_ring_rst_n;

  always @(negedge ring_clk) begin
    bit   id_answer;
    logic [7:0] reference_expected;
    logic [7:0] new_expected;
    if (!concluded) begin
      ring_cycles++;
      if (reference_ring_out_valid !== 1'b1)
        frame_byte = -1;
      else if (frame_byte < 7)
        frame_byte++;
      case (frame_byte)
        0: frame_node = reference_ring_out_data;
        1: frame_command = reference_ring_out_data;
        2: frame_register = reference_ring_out_data;
        default: ;
      endcase
      id_answer = (frame_byte == 3 || frame_byte == 4) && frame_node === NODE && frame_command[0] === 1'b0
                  && frame_register === REG_ID;

      if (new_ring_out_valid !== reference_ring_out_valid)
        mismatch("ring_clk", ring_cycles, "ring_out_valid", 16'(reference_ring_out_valid), 16'(new_ring_out_valid));
      if (id_answer) begin
        id_bytes++;
        if (frame_byte == 4)
          id_answers++;
        reference_expected = frame_byte == 3 ? REFERENCE_ID[15:8] : REFERENCE_ID[7:0];
        new_expected = frame_byte == 3 ? new_id[15:8] : new_id[7:0];
        if (reference_ring_out_data !== reference_expected || new_ring_out_data !== new_expected) begin
          mismatches++;
          $display("LOCKSTEP MISMATCH at %0.3f ns, ring_clk cycle %0d, ring_out_data byte %0d of an ID read: release 1.5 %h, expected %h of %04h; new %h, expected %h of %04h",
                   $realtime, ring_cycles, frame_byte, reference_ring_out_data, reference_expected, REFERENCE_ID,
                   new_ring_out_data, new_expected, new_id);
        end
      end else if (new_ring_out_data !== reference_ring_out_data) begin
        mismatch("ring_clk", ring_cycles, "ring_out_data", 16'(reference_ring_out_data), 16'(new_ring_out_data));
      end
      if (new_scan_out[4] !== reference_scan_out[4])
        mismatch("ring_clk", ring_cycles, "scan_out[4]", 16'(reference_scan_out[4]), 16'(new_scan_out[4]));
      if (mismatches > 0)
        stop($sformatf("%0d outputs differ at ring_clk cycle %0d", mismatches, ring_cycles));

      if (last_ring_rst_n === 1'b1 && u_reference.ring_rst_n === 1'b0)
        ring_resets++;
      last_ring_rst_n = u_reference.ring_rst_n;
    end
  end

  // lane clock outputs
  // Chains 0 to 3 belong to the lane clocks.
  function automatic void compare_lane(int lane);
    if (concluded)
      return;
    lane_cycles[lane]++;
    if (new_scan_out[lane] !== reference_scan_out[lane]) begin
      mismatch($sformatf("fclk%0d", lane), lane_cycles[lane], $sformatf("scan_out[%0d]", lane),
               16'(reference_scan_out[lane]), 16'(new_scan_out[lane]));
      stop($sformatf("scan_out[%0d] differs at fclk%0d cycle %0d", lane, lane, lane_cycles[lane]));
    end
  endfunction

  always @(negedge fclk0) compare_lane(0);
  always @(negedge fclk1) compare_lane(1);
  always @(negedge fclk2) compare_lane(2);
  always @(negedge fclk3) compare_lane(3);

endmodule
