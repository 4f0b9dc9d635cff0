// Lane alignment and FIFO read control.
// After 8 cycles of flushing, the lanes are armed and fill their FIFOs from
// their markers. Reading starts on all four lanes at once when every level
// has reached 1, while a level of 4 on any lane means the markers were too
// far apart and we flush and arm again. Once running, the FIFOs are read
// every cycle until the next reset.
module pwlc_align (
  input  logic        core_clk,
  input  logic        dp_srst,
  input  logic [15:0] level,
  input  logic        dec_valid,
  output logic        arm,
  output logic        flush,
  output logic        rd_en,
  output logic        sample_valid,
  output logic        aligned,
  output logic        align_retry,
  output logic        overflow,
  output logic        underflow,
  output logic [3:0]  fail_lanes,
  output logic [7:0]  latency
);

  typedef enum logic [1:0] {
    FLUSH = 2'b00,
    ARMED = 2'b01,
    RUN   = 2'b11
  } state_t;

  state_t     state;
  logic [2:0] flush_count;

  // level checks
  logic [3:0] started;
  logic [3:0] too_full;
  logic [3:0] over;

  for (genvar lane = 0; lane < 4; lane++) begin : g_level
    logic [3:0] fill;

    assign fill = level[4*lane +: 4];
    assign started[lane] = fill != 4'd0;
    assign too_full[lane] = fill >= 4'd4;
    assign over[lane] = fill >= 4'd8;
  end

  // state
  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      state <= FLUSH;
      flush_count <= '0;
      align_retry <= 1'b0;
      fail_lanes <= '0;
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      case (state)
        FLUSH: begin
          flush_count <= flush_count + 3'd1;
          if (flush_count == 3'd7) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (|too_full) begin
            state <= FLUSH;
            align_retry <= 1'b1;
            fail_lanes <= started;
          end else if (&started) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!(&started)) begin
            underflow <= 1'b1;
          end
          if (|over) begin
            overflow <= 1'b1;
          end
        end
        default: begin
          state <= FLUSH;
        end
      endcase
    end
  end

  // Arm and aligned cross into other clock domains, so each is taken
  // straight from one state bit, with no decode that could glitch.
  assign arm = state[0];
  assign flush = state == FLUSH;
  assign rd_en = state == RUN;
  assign aligned = state[1];

  // read tracking
  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      sample_valid <= 1'b0;
      latency <= '0;
    end else begin
      sample_valid <= rd_en;
      if (rd_en && !dec_valid) begin
        latency <= latency + 8'd1;
      end
    end
  end

endmodule
