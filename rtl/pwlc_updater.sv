// Least-squares updater. Every fourth output cycle we take the sample of one
// phase, compare it with the calibration tone model (phase loop phi and the
// shared quadrature estimate chat) and turn the residual et into dithered
// offset and gain steps for the four corners of its cell, sent to that
// phase's bank as one request. Everything runs on a four-cycle schedule: the
// two 16x17 multipliers serve the tone and both loops and, in their spare
// slots, three of the corner products et*w. The fourth follows from the
// weights summing to 2^2F.
module pwlc_updater #(
  parameter int FRAC_W = 7
) (
  input  logic                core_clk,
  input  logic                dp_srst,
  input  logic                cal_en,
  input  logic                tbl_en,
  input  logic [3:0]          mu_shift,
  input  logic [3:0]          kp_shift,
  input  logic [31:0]         freq,
  input  logic [15:0]         ampl,
  input  logic [15:0]         settle,
  // Row and fa follow from x, so only x, col and fs are queued. Requests
  // that the banks drop under hold need no care here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]         row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]         col,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*FRAC_W-1:0] fa,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4*FRAC_W-1:0] fs,
  input  logic [47:0]         x,
  input  logic                index_valid,
  input  logic [55:0]         y,
  input  logic                y_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                hold,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          upd_req,
  output logic                upd_even_en,
  output logic                upd_odd_en,
  output logic [3:0]          upd_even_addr,
  output logic [3:0]          upd_odd_addr,
  output logic [3:0]          upd_col,
  output logic [35:0]         upd_even_delta,
  output logic [35:0]         upd_odd_delta,
  output logic                settled
);

  localparam int F = FRAC_W;
  localparam int CORNER_W = 2 * F + 16;
  localparam int OFFSET_W = 2 * F + 17;
  localparam int GAIN_W = 2 * F + 28;
  localparam int DITHER_O_W = 2 * F + 15;
  localparam int DITHER_G_W = 2 * F + 25;
  localparam logic [31:0] SEED = 32'h2545F491;

  // Schedule. For a sample whose y loads at edge m, the register loaded at
  // edge m+d sees slot (d+1) mod 4 in the cycle before:
  //   m-9  queue capture            m-5  theta from phi of k-2
  //   m-3  cosine fetch             m-2  sine fetch
  //   m-1  mq = ampl*cos            m    ampl*sin, chat*mq
  //   m+1  e, take                  m+2  et, e*mq
  //   m+3  et*mq, phi               m+4  chat, w11 and w10
  //   m+5  et*w11, et*w10, w01      m+6  et*w01, random step
  //   m+6 .. m+9   corners 11, 01, 00, 10
  //   m+7 .. m+10  dithered residuals
  //   m+8 .. m+11  shift, clip and merge into the request

  function automatic logic signed [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sd32767;
    end
    if (value < -24'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [8:0] sat9(input logic signed [23:0] value);
    if (value > 24'sd255) begin
      return 9'sd255;
    end
    if (value < -24'sd256) begin
      return -9'sd256;
    end
    return value[8:0];
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] a;
    logic [31:0] b;
    a = value ^ (value << 13);
    b = a ^ (a >> 17);
    return b ^ (b << 5);
  endfunction

  // cycle count
  logic [3:0] cycle;
  logic [1:0] slot;
  logic [1:0] group;
  logic       running;

  assign slot = cycle[1:0];
  assign group = cycle[3:2];

  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      cycle <= '0;
      running <= 1'b0;
    end else if (index_valid) begin
      cycle <= cycle + 4'd1;
      running <= 1'b1;
    end
  end

  // index queue
  logic [11:0]  queue_x   [1:5];
  logic [3:0]   queue_col [1:5];
  logic [F-1:0] queue_fs  [1:4];

  always_ff @(posedge core_clk) begin
    if (index_valid && slot == 2'd0) begin
      queue_x[1] <= x[12*group +: 12];
      queue_col[1] <= col[4*group +: 4];
      queue_fs[1] <= fs[F*group +: F];
      for (int i = 2; i <= 5; i++) begin
        queue_x[i] <= queue_x[i-1];
        queue_col[i] <= queue_col[i-1];
      end
      for (int i = 2; i <= 4; i++) begin
        queue_fs[i] <= queue_fs[i-1];
      end
    end
  end

  // samples taken and updates in flight
  logic        take;
  logic [4:0]  taken;
  logic [9:0]  update;
  logic [15:0] remaining;

  assign take = y_valid && cal_en && slot == 2'd2;

  always_ff @(posedge core_clk) begin
    if (dp_srst || !cal_en) begin
      taken <= '0;
      update <= '0;
      remaining <= settle;
    end else begin
      taken <= {taken[3:0], take};
      update <= {update[8:0], take && tbl_en && remaining == '0};
      if (take && remaining != '0) begin
        remaining <= remaining - 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      settled <= 1'b0;
    end else begin
      settled <= cal_en && remaining == '0;
    end
  end

  // tone phase, base counting 16*freq per sample slot
  logic [27:0] base;
  logic [1:0]  theta_phase;
  logic [31:0] phi;
  logic [31:0] phi_step;
  logic [31:0] theta_sum;
  logic [15:0] theta;
  logic [46:0] corr_scaled;
  logic signed [31:0] loop_q;

  // The first slot-0 edge after a reset is the capture of cycle 0, which is
  // no theta slot, hence running.
  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      base <= '0;
    end else if (index_valid && running && slot == 2'd0) begin
      base <= base + freq[27:0];
    end
  end

  assign theta_phase = group - 2'd1;
  assign corr_scaled = {{3{loop_q[31]}}, loop_q, 12'd0};
  assign phi_step = taken[1] ? 32'(corr_scaled >> kp_shift) : 32'd0;
  assign theta_sum = {base, 4'd0} + (theta_phase[0] ? freq : 32'd0) + (theta_phase[1] ? {freq[30:0], 1'b0} : 32'd0)
                   + phi + phi_step;

  always_ff @(posedge core_clk) begin
    if (dp_srst || !cal_en) begin
      phi <= '0;
    end else begin
      phi <= phi + phi_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot == 2'd0) begin
      theta <= 16'(theta_sum >> 16);
    end
  end

  // tone model, cosine then sine
  logic [15:0]        angle;
  logic signed [15:0] sine;

  assign angle = slot == 2'd2 ? theta + 16'h4000 : theta;

  pwlc_sine u_sine (
    .clk   (core_clk),
    .angle (angle),
    .sine  (sine)
  );

  // corner weights: w11 = fa*fs and w10 = fa*W - w11, then w01 = fs*W - w11
  logic [F-1:0]   weight_fa;
  logic [F-1:0]   weight_fs;
  logic [2*F-1:0] weight_11;
  logic [2*F-1:0] weight_a;
  logic [2*F-1:0] weight_b;

  assign weight_fa = F'({queue_x[4][6:0], F'(0)} >> 7);
  assign weight_fs = queue_fs[4];
  assign weight_11 = weight_fa * weight_fs;

  always_ff @(posedge core_clk) begin
    if (slot == 2'd2) begin
      weight_a <= {weight_fs, F'(0)} - weight_a;
    end else begin
      weight_a <= weight_11;
    end
    weight_b <= {weight_fa, F'(0)} - weight_11;
  end

  // multiplier A: ampl*cos, ampl*sin, et*w11, et*w01
  logic [15:0]        tone_a;
  logic signed [15:0] tone_b;
  logic signed [32:0] tone_product;
  logic signed [31:0] tone_q;
  logic signed [16:0] mq;
  logic signed [15:0] et;

  assign tone_a = slot[1] ? 16'(weight_a) : ampl;
  assign tone_b = slot[1] ? et : sine;
  assign tone_product = $signed({1'b0, tone_a}) * tone_b;

  always_ff @(posedge core_clk) begin
    tone_q <= 32'(tone_product);
    if (slot == 2'd0) begin
      mq <= 17'(tone_product >>> 15);
    end
  end

  // multiplier B: chat*mq, et*w10, e*mq, et*mq
  logic signed [13:0]         y_taken;
  logic [1:0]                 sample_phase;
  logic signed [15:0]         e;
  logic signed [15:0]         chat;
  logic signed [16:0]         loop_a;
  logic signed [15:0]         loop_b;
  logic signed [31:0]         loop_product;
  logic signed [CORNER_W-1:0] corner_10;

  assign loop_a = slot == 2'd2 ? $signed({1'b0, 16'(weight_b)}) : mq;

  always_comb begin
    case (slot)
      2'd1: loop_b = chat;
      2'd3: loop_b = e;
      default: loop_b = et;
    endcase
  end

  // every product is below 2^31 in magnitude
  assign loop_product = loop_a * loop_b;

  always_ff @(posedge core_clk) begin
    if (slot == 2'd2) begin
      corner_10 <= CORNER_W'(loop_product);
    end else begin
      loop_q <= loop_product;
    end
  end

  // loops
  assign sample_phase = group - 2'd2;
  assign y_taken = y[14*sample_phase +: 14];

  always_ff @(posedge core_clk) begin
    e <= sat16(24'(y_taken) - 24'(tone_q >>> 15));
    if (slot == 2'd3) begin
      et <= sat16(24'(e) - 24'($signed(loop_q[31:15])));
    end
  end

  always_ff @(posedge core_clk) begin
    if (dp_srst || !cal_en) begin
      chat <= '0;
    end else if (taken[2]) begin
      chat <= sat16(24'(chat) + 24'($signed(loop_q[31:12])));
    end
  end

  // random generator
  logic [31:0] random_state;

  always_ff @(posedge core_clk) begin
    if (dp_srst || !cal_en) begin
      random_state <= SEED;
    end else if (taken[4]) begin
      random_state <= xorshift(random_state);
    end
  end

  // corners 11, 01, 00, 10 in turn; 00 is et*2^2F less the other three
  logic signed [CORNER_W-1:0] corner_00;
  logic signed [CORNER_W-1:0] corner_rest;
  logic signed [CORNER_W-1:0] corner;

  assign corner_rest = slot == 2'd3 ? CORNER_W'({et, (2*F)'(0)}) - CORNER_W'(corner_10) : corner_00;

  always_ff @(posedge core_clk) begin
    corner_00 <= corner_rest - CORNER_W'(tone_q);
    case (slot)
      2'd1: corner <= corner_00;
      2'd2: corner <= corner_10;
      default: corner <= CORNER_W'(tone_q);
    endcase
  end

  // dithered residuals, scaled down by the fixed part of the shift
  logic [1:0]                 residual_corner;
  logic [31:0]                rotated;
  logic [31:0]                rotated_gain;
  logic [DITHER_O_W-1:0]      dither_offset;
  logic [DITHER_G_W-1:0]      dither_gain;
  logic signed [11:0]         corner_x;
  logic signed [OFFSET_W-1:0] residual_offset;
  logic signed [GAIN_W-1:0]   residual_gain;
  logic signed [16:0]         offset_scaled;
  logic signed [17:0]         gain_scaled;

  always_comb begin
    case (slot)
      2'd0: residual_corner = 2'd3;
      2'd1: residual_corner = 2'd1;
      2'd2: residual_corner = 2'd0;
      default: residual_corner = 2'd2;
    endcase
  end

  always_comb begin
    case (residual_corner)
      2'd0: rotated = random_state;
      2'd1: rotated = {random_state[7:0], random_state[31:8]};
      2'd2: rotated = {random_state[15:0], random_state[31:16]};
      default: rotated = {random_state[23:0], random_state[31:24]};
    endcase
  end

  // The dither keeps the top 2F+mu (offset) or 2F+10+mu (gain) bits of the
  // rotated word, so both are right shifts by 15-mu of a fixed alignment.
  assign rotated_gain = {rotated[3:0], rotated[31:4]};
  assign dither_offset = rotated[31:17-2*F] >> ~mu_shift;
  assign dither_gain = {rotated_gain, (2*F-7)'(0)} >> ~mu_shift;
  assign corner_x = slot == 2'd0 ? queue_x[4] : queue_x[5];

  assign residual_offset = $signed({1'b0, dither_offset}) - corner;
  assign residual_gain = GAIN_W'($signed({1'b0, dither_gain})) - corner_x * corner;

  always_ff @(posedge core_clk) begin
    offset_scaled <= 17'(residual_offset >>> (2 * F));
    gain_scaled <= 18'(residual_gain >>> (2 * F + 10));
  end

  // shift by mu, clip and merge into the request fields
  // Steps of one sample share the sign of et (and of et*x for gain), so a
  // saturating sum of clipped steps equals the clip of the exact sum.
  logic [1:0]        merge_corner;
  logic              merge_first;
  logic [4:0]        merge_row;
  logic              top_row;
  logic              last_col;
  logic [1:0]        target;
  logic signed [8:0] offset_step;
  logic signed [8:0] gain_step;
  logic signed [8:0] offset_field [4];
  logic signed [8:0] gain_field   [4];
  logic signed [8:0] offset_base;
  logic signed [8:0] gain_base;
  logic signed [8:0] offset_sum;
  logic signed [8:0] gain_sum;

  always_comb begin
    case (slot)
      2'd1: merge_corner = 2'd3;
      2'd2: merge_corner = 2'd1;
      2'd3: merge_corner = 2'd0;
      default: merge_corner = 2'd2;
    endcase
  end

  assign merge_first = slot == 2'd1;
  assign merge_row = {~queue_x[5][11], queue_x[5][10:7]};
  assign top_row = merge_row == 5'd31;
  assign last_col = queue_col[5] == 4'd15;

  // field {odd macro, column c+1}
  assign target = {(merge_corner[1] && !top_row) ^ merge_row[0], merge_corner[0] && !last_col};

  assign offset_step = sat9(24'(offset_scaled >>> mu_shift));
  assign gain_step = sat9(24'(gain_scaled >>> mu_shift));
  assign offset_base = merge_first ? 9'sd0 : offset_field[target];
  assign gain_base = merge_first ? 9'sd0 : gain_field[target];
  assign offset_sum = sat9(24'(offset_base) + 24'(offset_step));
  assign gain_sum = sat9(24'(gain_base) + 24'(gain_step));

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (2'(i) == target) begin
        offset_field[i] <= offset_sum;
        gain_field[i] <= gain_sum;
      end else if (merge_first) begin
        offset_field[i] <= '0;
        gain_field[i] <= '0;
      end
    end
  end

  assign upd_even_delta = {gain_field[1], offset_field[1], gain_field[0], offset_field[0]};
  assign upd_odd_delta = {gain_field[3], offset_field[3], gain_field[2], offset_field[2]};

  // request
  always_ff @(posedge core_clk) begin
    if (dp_srst || !cal_en) begin
      upd_req <= '0;
    end else begin
      upd_req <= update[9] ? 4'b0001 << (group - 2'd1) : 4'b0000;
    end
  end

  always_ff @(posedge core_clk) begin
    upd_even_en <= !top_row;
    upd_even_addr <= 4'((6'(merge_row) + 6'd1) >> 1);
    upd_odd_addr <= merge_row[4:1];
    upd_col <= queue_col[5];
  end

  // Every cell has a point in the odd macro: its lower row when that row is
  // odd, else its upper row.
  assign upd_odd_en = 1'b1;

endmodule
