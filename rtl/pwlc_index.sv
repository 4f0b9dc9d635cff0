// Grid index of one phase.
// The amplitude row and fraction come from the sample itself and the slope
// column and fraction from its difference to the previous sample. The macro
// addresses are registered here and go to the port A pins without further
// logic.
module pwlc_index #(
  parameter int PHASE = 0,
  parameter int FRAC_W = 7
) (
  input  logic              core_clk,
  input  logic              dp_srst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              load,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]       sample,
  input  logic [11:0]       prev_sample,
  input  logic              sample_valid,
  output logic [7:0]        addr_even,
  output logic [7:0]        addr_odd,
  output logic              lo_odd,
  output logic              clamp_row,
  output logic [4:0]        row,
  output logic [3:0]        col,
  output logic [FRAC_W-1:0] fa,
  output logic [FRAC_W-1:0] fs,
  output logic [11:0]       x,
  output logic              valid
);

  // previous sample
  // Phase 0 follows phase 3 of the cycle before, which we keep here.
  logic [11:0] previous;

  if (PHASE == 0) begin : g_wrap
    logic [11:0] last_sample;

    always_ff @(posedge core_clk) begin
      if (dp_srst) begin
        last_sample <= '0;
      end else if (load) begin
        last_sample <= prev_sample;
      end
    end

    assign previous = last_sample;
  end else begin : g_direct
    assign previous = prev_sample;
  end

  // amplitude
  logic [11:0]       amplitude;
  logic [4:0]        row_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FRAC_W+6:0] amplitude_scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign amplitude = {~sample[11], sample[10:0]};
  assign row_next = amplitude[11:7];
  assign amplitude_scaled = {amplitude[6:0], FRAC_W'(0)};

  // slope
  logic [12:0]       slope;
  logic [12:0]       slope_offset;
  logic [3:0]        col_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FRAC_W+8:0] slope_scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slope = {sample[11], sample} - {previous[11], previous};
  assign slope_offset = {~slope[12], slope[11:0]};
  assign col_next = slope_offset[12:9];
  assign slope_scaled = {slope_offset[8:0], FRAC_W'(0)};

  // macro addresses
  // Row 31 has no upper neighbour, and its even read is not used.
  logic       clamp_next;
  logic [3:0] even_row;

  assign clamp_next = row_next == 5'd31;
  assign even_row = clamp_next ? 4'd15 : row_next[4:1] + {3'b0, row_next[0]};

  always_ff @(posedge core_clk) begin
    addr_even <= {even_row, col_next};
    addr_odd <= {row_next[4:1], col_next};
    lo_odd <= row_next[0];
    clamp_row <= clamp_next;
    row <= row_next;
    col <= col_next;
    fa <= amplitude_scaled[FRAC_W+6:7];
    fs <= slope_scaled[FRAC_W+8:9];
    x <= sample;
  end

  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      valid <= 1'b0;
    end else begin
      valid <= sample_valid;
    end
  end

endmodule
