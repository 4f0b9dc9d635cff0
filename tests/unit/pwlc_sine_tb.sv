// Exhaustive check of the tone model sine against the table formula
module pwlc_sine_tb;

  logic               clk;
  logic [15:0]        angle = '0;
  logic signed [15:0] sine;

  int table_t [0:256];
  int quarter [0:64];
  int expected [$];
  int errors = 0;
  int checked = 0;

  pwlc_sine dut (
    .clk   (clk),
    .angle (angle),
    .sine  (sine)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int reference(logic [31:0] theta);
    int i;
    int step;
    i = int'(theta >> 24);
    step = int'((theta >> 16) & 32'd255);
    return table_t[i] + (((table_t[i + 1] - table_t[i]) * step) >>> 8);
  endfunction

  initial begin
    for (int i = 0; i <= 64; i++) begin
      quarter[i] = $rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * i / 256.0) + 0.5));
    end
    for (int i = 0; i <= 256; i++) begin
      if (i <= 64) table_t[i] = quarter[i];
      else if (i <= 128) table_t[i] = quarter[128 - i];
      else if (i <= 192) table_t[i] = -quarter[i - 128];
      else table_t[i] = -quarter[256 - i];
    end

    for (int a = 0; a < 65536 + 2; a++) begin
      @(negedge clk);
      if (a >= 2) begin
        if (int'(sine) != expected[0]) begin
          errors++;
          if (errors < 10) $display("angle %04h: sine %0d, expected %0d", a - 2, sine, expected[0]);
        end
        checked++;
        void'(expected.pop_front());
      end
      angle = 16'(a);
      expected.push_back(reference({angle, 16'h0000}));
    end

    // the low half of theta never matters
    if (reference(32'h1234_ffff) != reference(32'h1234_0000)) errors++;

    if (errors == 0 && checked == 65536) $display("PASS pwlc_sine: %0d angles", checked);
    else $display("FAIL pwlc_sine: %0d errors in %0d angles", errors, checked);
    $finish;
  end

endmodule
