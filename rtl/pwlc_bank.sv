// Coefficient tables of one phase.
// Port A of the even and odd row macros reads the two corner words of every
// sample, takes the word instead that port B writes at the same edge, sorts
// the words into lower and upper row and forms the slope differences. Port B
// serves one request at a time in eight slots (three reads, a gap, three
// writes, a gap), host before updater unless an update is in progress, and a
// fill writes every word of both macros in 256 cycles.
module pwlc_bank #(
  // verilator lint_off UNUSEDPARAM
  parameter int PHASE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        core_clk,
  input  logic        dp_srst,

  input  logic [7:0]  addr_even,
  input  logic [7:0]  addr_odd,
  input  logic        lo_odd,
  input  logic        clamp_row,
  output logic [7:0]  base_o0,
  output logic [7:0]  base_g0,
  output logic [7:0]  base_o1,
  output logic [7:0]  base_g1,
  output logic [8:0]  diff_o0,
  output logic [8:0]  diff_g0,
  output logic [8:0]  diff_o1,
  output logic [8:0]  diff_g1,

  input  logic        hold,
  input  logic        upd_req,
  input  logic        upd_even_en,
  input  logic        upd_odd_en,
  input  logic [3:0]  upd_even_addr,
  input  logic [3:0]  upd_odd_addr,
  input  logic [3:0]  upd_col,
  input  logic [35:0] upd_even_delta,
  input  logic [35:0] upd_odd_delta,

  input  logic        host_req,
  input  logic [2:0]  host_op,
  input  logic [4:0]  host_row,
  input  logic [3:0]  host_col,
  input  logic [15:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        idle
);

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd4;

  // Index 0 is the even row macro, index 1 the odd one.
  logic [7:0]  a_addr [2];
  logic [31:0] a_dout [2];
  logic [1:0]  pin_men;
  logic [1:0]  pin_wen;
  logic [3:0]  pin_row [2];
  logic [3:0]  pin_col;
  logic [31:0] pin_din [2];
  logic [31:0] b_dout [2];

  assign a_addr[0] = addr_even;
  assign a_addr[1] = addr_odd;

  // Port B writes go through to B_DOUT (B_REN follows B_MEN). One edge
  // after a write the read register holds the written word, and the bypass
  // takes it from there.
  sram_2p_256x32 u_even (
    .clk    (core_clk),
    .a_addr (a_addr[0]),
    .a_dout (a_dout[0]),
    .b_men  (pin_men[0]),
    .b_wen  (pin_wen[0]),
    .b_ren  (pin_men[0]),
    .b_addr ({pin_row[0], pin_col}),
    .b_din  (pin_din[0]),
    .b_dout (b_dout[0])
  );

  sram_2p_256x32 u_odd (
    .clk    (core_clk),
    .a_addr (a_addr[1]),
    .a_dout (a_dout[1]),
    .b_men  (pin_men[1]),
    .b_wen  (pin_wen[1]),
    .b_ren  (pin_men[1]),
    .b_addr ({pin_row[1], pin_col}),
    .b_din  (pin_din[1]),
    .b_dout (b_dout[1])
  );

  // port B read words
  // B_DOUT comes 5.54 ns after the clock at the slow corner. These
  // registers take it with no logic in front, which lets the layout place
  // them at the macro pins.
  logic [31:0] read_word [2];

  always_ff @(posedge core_clk) begin
    read_word <= b_dout;
  end

  // collision compare, edge 3
  logic [1:0] hit_3;
  logic       lo_odd_3;
  logic       clamp_row_3;

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      hit_3[m] <= pin_wen[m] && {pin_row[m], pin_col} == a_addr[m];
    end
    lo_odd_3 <= lo_odd;
    clamp_row_3 <= clamp_row;
  end

  // port A words, edge 4
  logic [1:0]  hit_4;
  logic [31:0] read_4 [2];
  logic        lo_odd_4;
  logic        clamp_row_4;

  always_ff @(posedge core_clk) begin
    read_4 <= a_dout;
    hit_4 <= hit_3;
    lo_odd_4 <= lo_odd_3;
    clamp_row_4 <= clamp_row_3;
  end

  // bypass and sort, edge 5
  logic [31:0] word_even;
  logic [31:0] word_odd;
  logic [31:0] lower;
  logic [31:0] upper;

  assign word_even = hit_4[0] ? read_word[0] : read_4[0];
  assign word_odd = hit_4[1] ? read_word[1] : read_4[1];
  assign lower = lo_odd_4 ? word_odd : word_even;
  assign upper = clamp_row_4 ? word_odd : (lo_odd_4 ? word_even : word_odd);

  always_ff @(posedge core_clk) begin
    base_o0 <= lower[7:0];
    base_g0 <= lower[15:8];
    diff_o0 <= {lower[23], lower[23:16]} - {lower[7], lower[7:0]};
    diff_g0 <= {lower[31], lower[31:24]} - {lower[15], lower[15:8]};
    base_o1 <= upper[7:0];
    base_g1 <= upper[15:8];
    diff_o1 <= {upper[23], upper[23:16]} - {upper[7], upper[7:0]};
    diff_g1 <= {upper[31], upper[31:24]} - {upper[15], upper[15:8]};
  end

  // port B request state
  logic        run;
  logic        run_upd;
  logic [2:0]  step;
  logic        upd_pend;
  logic        host_pend;

  logic [1:0]  upd_en_q;
  logic [3:0]  upd_row_q [2];
  logic [3:0]  upd_col_q;
  logic [35:0] upd_delta_q [2];
  logic        host_fill_q;
  logic        host_write_q;
  logic [4:0]  host_row_q;
  logic [3:0]  host_col_q;
  logic [15:0] host_wdata_q;

  // arbitration
  logic fill_run;
  logic last;
  logic free;
  logic upd_take;
  logic host_take;
  logic upd_ready;
  logic host_ready;
  logic start_upd;
  logic start_host;
  logic start;

  assign fill_run = !run_upd && host_fill_q;
  assign last = run && (fill_run ? {pin_row[0], pin_col} == 8'hFF : step == 3'd7);
  assign free = !run || last;
  assign upd_take = upd_req && !hold && !upd_pend && !(run && run_upd && !last);
  assign host_take = host_req && !host_pend && !(run && !run_upd && !last);
  assign upd_ready = upd_take || upd_pend;
  assign host_ready = host_take || host_pend;
  assign start_host = free && host_ready;
  assign start_upd = free && !host_ready && upd_ready;
  assign start = start_host || start_upd;

  // request fields
  // The first read is loaded at the edge that takes a request, so the
  // slot logic works on the values the request registers are about to get.
  logic [1:0]  upd_en_next;
  logic [3:0]  upd_row_next [2];
  logic [3:0]  upd_col_next;
  logic        host_fill_next;
  logic        host_write_next;
  logic [4:0]  host_row_next;
  logic [3:0]  host_col_next;
  logic [15:0] host_wdata_next;

  assign upd_en_next = upd_take ? {upd_odd_en, upd_even_en} : upd_en_q;
  assign upd_row_next[0] = upd_take ? upd_even_addr : upd_row_q[0];
  assign upd_row_next[1] = upd_take ? upd_odd_addr : upd_row_q[1];
  assign upd_col_next = upd_take ? upd_col : upd_col_q;
  assign host_fill_next = host_take ? host_op == OP_FILL : host_fill_q;
  assign host_write_next = host_take ? host_op == OP_WRITE : host_write_q;
  assign host_row_next = host_take ? host_row : host_row_q;
  assign host_col_next = host_take ? host_col : host_col_q;
  assign host_wdata_next = host_take ? host_wdata : host_wdata_q;

  always_ff @(posedge core_clk) begin
    upd_en_q <= upd_en_next;
    upd_row_q <= upd_row_next;
    upd_col_q <= upd_col_next;
    host_fill_q <= host_fill_next;
    host_write_q <= host_write_next;
    host_row_q <= host_row_next;
    host_col_q <= host_col_next;
    host_wdata_q <= host_wdata_next;
  end

  // The deltas of point c+1 move down once point c is formed, and the
  // adders always take the low half. At column 15 they stay put and the
  // adders form point c a second time.
  always_ff @(posedge core_clk) begin
    if (upd_take) begin
      upd_delta_q[0] <= upd_even_delta;
      upd_delta_q[1] <= upd_odd_delta;
    end else if (run_upd && step == 3'd3 && upd_col_q != 4'd15) begin
      upd_delta_q[0][17:0] <= upd_delta_q[0][35:18];
      upd_delta_q[1][17:0] <= upd_delta_q[1][35:18];
    end
  end

  // A fill leaves the step at 7 and fires none of the word slots.
  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      run <= 1'b0;
      run_upd <= 1'b0;
      step <= 3'd7;
      upd_pend <= 1'b0;
      host_pend <= 1'b0;
    end else begin
      run <= start || (run && !last);
      if (start) begin
        run_upd <= start_upd;
      end
      if (start) begin
        step <= start_host && host_fill_next ? 3'd7 : 3'd0;
      end else if (step != 3'd7) begin
        step <= step + 3'd1;
      end
      upd_pend <= upd_ready && !start_upd;
      host_pend <= host_ready && !start_host;
    end
  end

  assign idle = !run && !upd_pend && !host_pend;

  // current request
  logic       is_upd;
  logic       is_fill;
  logic       is_write;
  logic       is_read;
  logic [3:0] col;
  logic [3:0] row [2];
  logic [1:0] active;

  assign is_upd = start ? start_upd : run_upd;
  assign is_fill = !is_upd && host_fill_next;
  assign is_write = !is_upd && host_write_next;
  assign is_read = !is_upd && !host_fill_next && !host_write_next;
  assign col = is_upd ? upd_col_next : host_col_next;
  assign row[0] = is_upd ? upd_row_next[0] : host_row_next[4:1];
  assign row[1] = is_upd ? upd_row_next[1] : host_row_next[4:1];
  assign active[0] = is_upd ? upd_en_next[0] : !host_row_next[0];
  assign active[1] = is_upd ? upd_en_next[1] : host_row_next[0];

  // slots
  logic has_prev;
  logic has_next;
  logic read_prev;
  logic read_cur;
  logic read_next;
  logic write_prev;
  logic write_cur;
  logic write_next;
  logic fill_go;
  logic [3:0] slot_col;

  assign has_prev = (is_upd || is_write) && col != 4'd0;
  assign has_next = is_upd && col != 4'd15;
  assign read_prev = start && has_prev;
  assign read_cur = step == 3'd0;
  assign read_next = step == 3'd1 && has_next;
  assign write_prev = step == 3'd3 && has_prev;
  assign write_cur = step == 3'd4 && (is_upd || is_write);
  assign write_next = step == 3'd5 && has_next;
  assign fill_go = is_fill && (start || (run && !last));

  always_comb begin
    if (start || step == 3'd3) begin
      slot_col = col - 4'd1;
    end else if (step == 3'd0 || step == 3'd4) begin
      slot_col = col;
    end else begin
      slot_col = col + 4'd1;
    end
  end

  // port B pins
  logic [1:0] read_go;
  logic [1:0] write_go;
  logic [7:0] fill_addr;

  assign fill_addr = start ? 8'h00 : {pin_row[0], pin_col} + 8'h01;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_go[m] = active[m] && (read_prev || read_cur || read_next);
      write_go[m] = active[m] && (write_prev || write_cur || write_next);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (dp_srst) begin
        pin_men[m] <= 1'b0;
        pin_wen[m] <= 1'b0;
      end else begin
        pin_men[m] <= fill_go || read_go[m] || write_go[m];
        pin_wen[m] <= fill_go || write_go[m];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      pin_row[m] <= fill_go ? fill_addr[7:4] : row[m];
    end
    pin_col <= fill_go ? fill_addr[3:0] : slot_col;
  end

  // write data
  // B_DOUT keeps its word over idle edges. The read register therefore holds
  // word c-1 at step 2, word c at step 3 and word c+1 at steps 4 and 5 (word
  // c at column 15 and for a host write). Each new half word enters the top
  // of the write register and moves down at the next edge.
  logic        take_low;
  logic        take_high;
  logic [15:0] new_point [2];
  logic [15:0] din_next [2];

  assign take_low = step == 3'd2;
  assign take_high = (step == 3'd4 && is_write && col != 4'd15) || (step == 3'd5 && col != 4'd14);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      new_point[m][7:0] = add_sat(read_word[m][7:0], upd_delta_q[m][8:0]);
      new_point[m][15:8] = add_sat(read_word[m][15:8], upd_delta_q[m][17:9]);
      if (take_low) begin
        din_next[m] = read_word[m][15:0];
      end else if (take_high) begin
        din_next[m] = read_word[m][31:16];
      end else if (is_upd) begin
        din_next[m] = new_point[m];
      end else begin
        din_next[m] = host_wdata_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 2; m++) begin
      pin_din[m][31:16] <= din_next[m];
      pin_din[m][15:0] <= start && is_fill ? host_wdata_next : pin_din[m][31:16];
    end
  end

  // host result
  always_ff @(posedge core_clk) begin
    if (run && is_read && step == 3'd3) begin
      host_rdata <= host_row_q[0] ? read_word[1] : read_word[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= (fill_run && last) || (run && ((is_read && step == 3'd3) || (is_write && step == 3'd5)));
    end
  end

  function automatic logic [7:0] add_sat(input logic [7:0] value, input logic [8:0] delta);
    logic [9:0] sum;
    sum = {{2{value[7]}}, value} + {delta[8], delta};
    if (sum[9] && !(&sum[8:7])) begin
      return 8'h80;
    end
    if (!sum[9] && |sum[8:7]) begin
      return 8'h7F;
    end
    return sum[7:0];
  endfunction

endmodule
