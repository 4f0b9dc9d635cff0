// Bilinear interpolation and gain of one phase.
// The slope fraction interpolates each row of corners (edges 6 and 7), the
// amplitude fraction interpolates between the rows (edges 8 and 9), and the
// result is applied as offset and gain to the sample (edges 10 to 12). The
// amplitude and gain multiplies are split into two partial products each,
// which are summed one edge later.
module pwlc_interp #(
  parameter int FRAC_W = 7
) (
  input  logic              core_clk,
  input  logic              dp_srst,
  input  logic [7:0]        base_o0,
  input  logic [7:0]        base_g0,
  input  logic [7:0]        base_o1,
  input  logic [7:0]        base_g1,
  input  logic [8:0]        diff_o0,
  input  logic [8:0]        diff_g0,
  input  logic [8:0]        diff_o1,
  input  logic [8:0]        diff_g1,
  input  logic [FRAC_W-1:0] fa,
  input  logic [FRAC_W-1:0] fs,
  input  logic [11:0]       x,
  input  logic              valid,
  output logic [13:0]       y,
  output logic              y_valid
);

  localparam int F = FRAC_W;
  localparam int FA_LO = F / 2;
  localparam int FA_HI = F - FA_LO;

  // index delays, edges 3 to 9
  logic [F-1:0] fs_3;
  logic [F-1:0] fs_4;
  logic [F-1:0] fs_5;
  logic [F-1:0] fa_3;
  logic [F-1:0] fa_4;
  logic [F-1:0] fa_5;
  logic [F-1:0] fa_6;
  logic [F-1:0] fa_7;
  logic [11:0]  x_3;
  logic [11:0]  x_4;
  logic [11:0]  x_5;
  logic [11:0]  x_6;
  logic [11:0]  x_7;
  logic [11:0]  x_8;
  logic [11:0]  x_9;

  always_ff @(posedge core_clk) begin
    fs_3 <= fs;
    fs_4 <= fs_3;
    fs_5 <= fs_4;
    fa_3 <= fa;
    fa_4 <= fa_3;
    fa_5 <= fa_4;
    fa_6 <= fa_5;
    fa_7 <= fa_6;
    x_3 <= x;
    x_4 <= x_3;
    x_5 <= x_4;
    x_6 <= x_5;
    x_7 <= x_6;
    x_8 <= x_7;
    x_9 <= x_8;
  end

  // slope products, edge 6
  logic signed [F:0]   slope_fraction;
  logic signed [8+F:0] slope_o0_6;
  logic signed [8+F:0] slope_g0_6;
  logic signed [8+F:0] slope_o1_6;
  logic signed [8+F:0] slope_g1_6;
  logic signed [7:0]   base_o0_6;
  logic signed [7:0]   base_g0_6;
  logic signed [7:0]   base_o1_6;
  logic signed [7:0]   base_g1_6;

  assign slope_fraction = $signed({1'b0, fs_5});

  always_ff @(posedge core_clk) begin
    slope_o0_6 <= $signed(diff_o0) * slope_fraction;
    slope_g0_6 <= $signed(diff_g0) * slope_fraction;
    slope_o1_6 <= $signed(diff_o1) * slope_fraction;
    slope_g1_6 <= $signed(diff_g1) * slope_fraction;
    base_o0_6 <= $signed(base_o0);
    base_g0_6 <= $signed(base_g0);
    base_o1_6 <= $signed(base_o1);
    base_g1_6 <= $signed(base_g1);
  end

  // row sums S0 and S1 - S0, edge 7
  // Every corner pair comes from two 8-bit points, so a row sum and the
  // interpolated value stay within one point scaled by 2^F. The widths from
  // here on rely on that.
  logic signed [8+F:0] row_o0;
  logic signed [8+F:0] row_g0;
  logic signed [8+F:0] row_o1;
  logic signed [8+F:0] row_g1;
  logic signed [7+F:0] lower_o_7;
  logic signed [7+F:0] lower_g_7;
  logic signed [8+F:0] rise_o_7;
  logic signed [8+F:0] rise_g_7;

  assign row_o0 = $signed({base_o0_6[7], base_o0_6, F'(0)}) + slope_o0_6;
  assign row_g0 = $signed({base_g0_6[7], base_g0_6, F'(0)}) + slope_g0_6;
  assign row_o1 = $signed({base_o1_6[7], base_o1_6, F'(0)}) + slope_o1_6;
  assign row_g1 = $signed({base_g1_6[7], base_g1_6, F'(0)}) + slope_g1_6;

  always_ff @(posedge core_clk) begin
    lower_o_7 <= row_o0[7+F:0];
    lower_g_7 <= row_g0[7+F:0];
    rise_o_7 <= row_o1 - row_o0;
    rise_g_7 <= row_g1 - row_g0;
  end

  // amplitude partial products, edge 8
  logic signed [FA_LO:0]     amp_fraction_lo;
  logic signed [FA_HI:0]     amp_fraction_hi;
  logic signed [8+F+FA_LO:0] amp_o_lo_8;
  logic signed [8+F+FA_HI:0] amp_o_hi_8;
  logic signed [8+F+FA_LO:0] amp_g_lo_8;
  logic signed [8+F+FA_HI:0] amp_g_hi_8;
  logic signed [7+F:0]       lower_o_8;
  logic signed [7+F:0]       lower_g_8;

  assign amp_fraction_lo = $signed({1'b0, fa_7[FA_LO-1:0]});
  assign amp_fraction_hi = $signed({1'b0, fa_7[F-1:FA_LO]});

  always_ff @(posedge core_clk) begin
    amp_o_lo_8 <= rise_o_7 * amp_fraction_lo;
    amp_o_hi_8 <= rise_o_7 * amp_fraction_hi;
    amp_g_lo_8 <= rise_g_7 * amp_fraction_lo;
    amp_g_hi_8 <= rise_g_7 * amp_fraction_hi;
    lower_o_8 <= lower_o_7;
    lower_g_8 <= lower_g_7;
  end

  // interpolated offset and gain, edge 9
  localparam int AMP_W = 8 + 2 * F;

  // verilator lint_off UNUSEDSIGNAL
  logic signed [AMP_W-1:0] amp_o_sum;
  logic signed [AMP_W-1:0] amp_g_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [7+F:0]   value_o_9;
  logic signed [7+F:0]   value_g_9;

  assign amp_o_sum = $signed({lower_o_8, F'(0)}) + AMP_W'(amp_o_lo_8) + (AMP_W'(amp_o_hi_8) <<< FA_LO);
  assign amp_g_sum = $signed({lower_g_8, F'(0)}) + AMP_W'(amp_g_lo_8) + (AMP_W'(amp_g_hi_8) <<< FA_LO);

  always_ff @(posedge core_clk) begin
    value_o_9 <= amp_o_sum[AMP_W-1:F];
    value_g_9 <= amp_g_sum[AMP_W-1:F];
  end

  // gain partial products and offset term, edge 10
  // The offset term is kept in units of 2^10 with the rounding half added.
  logic signed [6:0]    sample_lo;
  logic signed [5:0]    sample_hi;
  logic signed [14+F:0] offset_10;
  logic signed [13+F:0] gain_lo_10;
  logic signed [13+F:0] gain_hi_10;

  assign sample_lo = $signed({1'b0, x_9[5:0]});
  assign sample_hi = $signed(x_9[11:6]);

  always_ff @(posedge core_clk) begin
    offset_10 <= $signed({x_9, (F+2)'(0)}) + (15+F)'(value_o_9) + $signed((15+F)'(1) << (F-1));
    gain_lo_10 <= value_g_9 * sample_lo;
    gain_hi_10 <= value_g_9 * sample_hi;
  end

  // sum and round, edge 11
  localparam int TOTAL_W = 25 + F;

  // verilator lint_off UNUSEDSIGNAL
  logic signed [TOTAL_W-1:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [14:0]   rounded_11;

  assign total = $signed({offset_10, 10'b0}) + TOTAL_W'(gain_lo_10) + (TOTAL_W'(gain_hi_10) <<< 6);

  always_ff @(posedge core_clk) begin
    rounded_11 <= total[TOTAL_W-1:F+10];
  end

  // saturate, edge 12
  logic [8:0] valid_pipe;

  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      valid_pipe <= '0;
      y_valid <= 1'b0;
      y <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], valid};
      y_valid <= valid_pipe[8];
      if (rounded_11[14] != rounded_11[13]) begin
        y <= rounded_11[14] ? 14'h2000 : 14'h1FFF;
      end else begin
        y <= rounded_11[13:0];
      end
    end
  end

endmodule
