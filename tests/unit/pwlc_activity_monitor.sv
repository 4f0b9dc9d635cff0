// Streaming-window activity counters, bound into a copy of release 1.6 by pwlc_activity_binds.sv

// window edges of core_clk
// Every counter takes the bench's window flag at the falling edge of its own
// clock, since the bench raises and drops the flag at a rising core_clk edge.
module pwlc_activity_window (
  input logic clock
);

  bit      open;
  bit      reported;
  longint  cycles;
  realtime first_edge;
  realtime last_edge;

  always @(negedge clock)
    open = pwlc_tb_pkg::window_on;

  always @(posedge clock) begin
    if (open) begin
      if (cycles == 0)
        first_edge = $realtime;
      last_edge = $realtime;
      cycles++;
    end else if (cycles > 0 && !reported) begin
      $display("ACTIVITY window %m first_edge_ns %0.3f last_edge_ns %0.3f cycles %0d", first_edge, last_edge, cycles);
      reported = 1'b1;
    end
  end

endmodule

// one register group
// Each rising edge compares the value ahead of it with the value ahead of the
// edge before, so what it counts is the change that the edge before made.
module pwlc_activity_group #(
  parameter int WIDTH = 1,
  parameter bit PRESENT = 1'b1
) (
  input logic             clock,
  input logic [WIDTH-1:0] value
);

  bit               open;
  bit               reported;
  logic [WIDTH-1:0] last;
  longint           cycles;
  longint           toggles;
  longint           changes;
  longint           unknown;

  always @(negedge clock)
    open = pwlc_tb_pkg::window_on;

  always @(posedge clock) begin
    if (open) begin
      cycles++;
      if ($isunknown(value) || $isunknown(last)) begin
        unknown++;
      end else begin
        toggles += $countones(value ^ last);
        if (value != last)
          changes++;
      end
    end else if (PRESENT && cycles > 0 && !reported) begin
      $display("ACTIVITY register %m width %0d cycles %0d toggles %0d changes %0d unknown %0d", WIDTH, cycles,
               toggles, changes, unknown);
      reported = 1'b1;
    end
    last = value;
  end

endmodule

// samples of one index
module pwlc_activity_rows (
  input logic clock,
  input logic valid,
  input logic clamp_row
);

  bit     open;
  bit     reported;
  longint cycles;
  longint samples;
  longint top_row;

  always @(negedge clock)
    open = pwlc_tb_pkg::window_on;

  always @(posedge clock) begin
    if (open) begin
      cycles++;
      if (valid === 1'b1) begin
        samples++;
        if (clamp_row === 1'b1)
          top_row++;
      end
    end else if (cycles > 0 && !reported) begin
      $display("ACTIVITY rows %m cycles %0d samples %0d row31 %0d", cycles, samples, top_row);
      reported = 1'b1;
    end
  end

endmodule

// macro ports of one bank
// A write is judged against the word that the macro model holds at its
// address ahead of the edge, and a shadow of the words written checks that
// word. The pins at an edge carry the request state of the edge before, so we
// keep its source and step for one edge.
module pwlc_activity_port (
  input logic        clock,
  input logic [1:0]  a_men,
  input logic        clamp_row,
  input logic [1:0]  b_men,
  input logic [1:0]  b_wen,
  input logic [15:0] b_addr,
  input logic [63:0] b_din,
  input logic [63:0] held,
  input logic        is_upd,
  input logic        run_upd,
  input logic [2:0]  step,
  input logic [1:0]  upd_en,
  input logic [3:0]  upd_col,
  input logic [71:0] upd_delta
);

  localparam int HOST = 0;
  localparam int UPDATER = 1;

  bit          open;
  bit          reported;
  longint      cycles;
  logic [31:0] shadow [2][256];
  bit          known [2][256];

  // request of the edge before
  int          source_q;
  logic [2:0]  step_q;
  logic [35:0] delta_q [2];
  logic [3:0]  col_q;

  // counts by source and macro
  longint writes [2][2];
  longint same [2][2];
  longint reads [2][2];
  longint requests [2];
  longint zero_requests [2];
  longint same_zero [2];
  longint same_saturated [2];
  longint changed_zero [2];
  longint shadow_misses [2];
  longint unknown [2];
  longint a_reads [2];
  longint top_row;
  longint top_row_even_reads;

  logic [7:0]  address;
  logic [31:0] word;
  logic [31:0] held_word;
  bit          zero;

  always @(negedge clock)
    open = pwlc_tb_pkg::window_on;

  // deltas of the points in a written word
  // Step 3 writes word c-1 with point c on top, step 4 word c with points c
  // and c+1 (c twice at column 15) and step 5 word c+1 with point c+1 below.
  function automatic logic [35:0] word_deltas(input logic [2:0] slot, input logic [35:0] delta, input logic [3:0] col);
    case (slot)
      3'd3: return {18'd0, delta[17:0]};
      3'd4: return col == 4'd15 ? {18'd0, delta[17:0]} : delta;
      3'd5: return {delta[35:18], 18'd0};
      default: return delta;
    endcase
  endfunction

  always @(posedge clock) begin
    for (int m = 0; m < 2; m++) begin
      address = b_addr[8*m +: 8];
      word = b_din[32*m +: 32];
      held_word = held[32*m +: 32];
      if (b_men[m] === 1'b1 && b_wen[m] === 1'b1) begin
        if (open) begin
          if ($isunknown({word, held_word, address})) begin
            unknown[m]++;
          end else begin
            writes[source_q][m]++;
            if (known[m][address] && shadow[m][address] !== held_word)
              shadow_misses[m]++;
            zero = word_deltas(step_q, delta_q[m], col_q) == '0;
            if (word == held_word) begin
              same[source_q][m]++;
              if (source_q == UPDATER && zero)
                same_zero[m]++;
              else if (source_q == UPDATER)
                same_saturated[m]++;
            end else if (source_q == UPDATER && zero) begin
              changed_zero[m]++;
            end
          end
        end
        if (!$isunknown(address)) begin
          shadow[m][address] = word;
          known[m][address] = 1'b1;
        end
      end else if (b_men[m] === 1'b1 && open) begin
        reads[source_q][m]++;
      end
      if (open && a_men[m] === 1'b1)
        a_reads[m]++;
    end

    if (open) begin
      cycles++;
      if (clamp_row === 1'b1) begin
        top_row++;
        if (a_men[0] === 1'b1)
          top_row_even_reads++;
      end
    end else if (cycles > 0 && !reported) begin
      $display("ACTIVITY port_b %m macro u_even updater_writes %0d updater_same %0d host_writes %0d host_same %0d updater_reads %0d host_reads %0d requests %0d zero_requests %0d same_zero_delta %0d same_saturated %0d changed_zero_delta %0d shadow_misses %0d unknown %0d",
               writes[UPDATER][0], same[UPDATER][0], writes[HOST][0], same[HOST][0], reads[UPDATER][0],
               reads[HOST][0], requests[0], zero_requests[0], same_zero[0], same_saturated[0], changed_zero[0],
               shadow_misses[0], unknown[0]);
      $display("ACTIVITY port_b %m macro u_odd updater_writes %0d updater_same %0d host_writes %0d host_same %0d updater_reads %0d host_reads %0d requests %0d zero_requests %0d same_zero_delta %0d same_saturated %0d changed_zero_delta %0d shadow_misses %0d unknown %0d",
               writes[UPDATER][1], same[UPDATER][1], writes[HOST][1], same[HOST][1], reads[UPDATER][1],
               reads[HOST][1], requests[1], zero_requests[1], same_zero[1], same_saturated[1], changed_zero[1],
               shadow_misses[1], unknown[1]);
      $display("ACTIVITY port_a %m cycles %0d u_even_reads %0d u_odd_reads %0d row31 %0d row31_even_reads %0d", cycles,
               a_reads[0], a_reads[1], top_row, top_row_even_reads);
      reported = 1'b1;
    end

    source_q = is_upd === 1'b1 ? UPDATER : HOST;
    step_q = step;
    if (run_upd === 1'b1 && step == 3'd0) begin
      delta_q[0] = upd_delta[35:0];
      delta_q[1] = upd_delta[71:36];
      col_q = upd_col;
      for (int m = 0; m < 2; m++)
        if (open && upd_en[m] === 1'b1) begin
          requests[m]++;
          if (delta_q[m] == '0)
            zero_requests[m]++;
        end
    end
  end

endmodule
