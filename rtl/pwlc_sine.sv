// Tone model sine of angle (theta[31:16]), two registers deep
module pwlc_sine (
  input  logic               clk,
  input  logic [15:0]        angle,
  output logic signed [15:0] sine
);

  logic [5:0]  address;
  logic [14:0] level;
  logic [9:0]  step;

  logic [14:0] level_q;
  logic [9:0]  step_q;
  logic [7:0]  fraction_q;
  logic        falling_q;
  logic        negative_q;

  logic [17:0]        product;
  logic [15:0]        start;
  logic signed [18:0] slope;
  logic signed [15:0] magnitude;

  // quarter-wave fold
  assign address = angle[14] ? ~angle[13:8] : angle[13:8];

  pwlc_sine_rom u_rom (
    .address (address),
    .level   (level),
    .step    (step)
  );

  always_ff @(posedge clk) begin
    level_q    <= level;
    step_q     <= step;
    fraction_q <= angle[7:0];
    falling_q  <= angle[14];
    negative_q <= angle[15];
  end

  // We interpolate the magnitude and negate last. The floor of the spec's
  // signed step then turns into a ceiling, hence the 255 on negative angles.
  assign product   = step_q * fraction_q;
  assign start     = falling_q ? {1'b0, level_q} + {6'd0, step_q} : {1'b0, level_q};
  assign slope     = (falling_q ? -$signed({1'b0, product}) : $signed({1'b0, product}))
                   + (negative_q ? 19'sd255 : 19'sd0);
  assign magnitude = $signed(start) + 16'(slope >>> 8);

  always_ff @(posedge clk) begin
    sine <= negative_q ? -magnitude : magnitude;
  end

endmodule
