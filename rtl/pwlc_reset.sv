// Reset generation for the core, lane and ring domains.
// The core sees rst_n only through a plain two-flop synchronizer, so that its
// resets are registers that change at core_clk edges. A datapath reset
// request from the ring first holds off new table updates, waits until every
// bank is idle and then resets the core and the lanes for at least 8 cycles
// and until the request has been withdrawn.
module pwlc_reset (
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       scan_mode,
  input  logic       core_clk,
  input  logic [3:0] fclk,
  input  logic       ring_clk,
  input  logic       dp_req,
  input  logic       dp_idle,
  output logic       core_srst,
  output logic       dp_srst,
  output logic       dp_hold,
  output logic       dp_active,
  output logic [3:0] lane_rst_n,
  output logic       ring_rst_n
);

  // ring domain
  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n)
  );

  // core domain
  logic rst_n_core;
  logic request;

  sync_2ff u_rst_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_n_core)
  );

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (dp_req),
    .q     (request)
  );

  logic core_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= ~rst_n_core;
  end

  // The resets are gated after their registers because those registers
  // toggle with the scan chain during shift.
  assign core_srst = core_reset & ~scan_mode;

  // datapath reset sequence
  logic       holding;
  logic       resetting;
  logic [2:0] reset_count;
  logic       reset_done;
  logic       holding_next;
  logic       resetting_next;
  logic       dp_reset;

  assign reset_done = resetting & (reset_count == 3'd7) & ~request;

  always_comb begin
    holding_next = holding;
    resetting_next = resetting;
    if (!holding) begin
      holding_next = request;
    end else if (!resetting) begin
      resetting_next = dp_idle;
    end else if (reset_done) begin
      holding_next = 1'b0;
      resetting_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      holding <= 1'b0;
      resetting <= 1'b0;
      reset_count <= '0;
    end else begin
      holding <= holding_next;
      resetting <= resetting_next;
      if (resetting) begin
        reset_count <= reset_count + {2'b0, ~&reset_count};
      end else begin
        reset_count <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    dp_reset <= ~rst_n_core | resetting_next;
  end

  assign dp_srst = dp_reset & ~scan_mode;
  assign dp_hold = holding;
  assign dp_active = holding;

  // lane domains
  // Scan mode blocks the datapath reset because its register shifts with
  // the chain.
  logic lane_arst_n;

  assign lane_arst_n = rst_n & ~(resetting & ~scan_mode);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_sync u_lane_reset (
      .clk       (fclk[lane]),
      .arst_n    (lane_arst_n),
      .scan_mode (scan_mode),
      .rst_n_out (lane_rst_n[lane])
    );
  end

endmodule
