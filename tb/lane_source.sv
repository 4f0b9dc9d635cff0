// converter lane with its forwarded clock
module lane_source #(
  parameter int LANE = 0
) (
  // Starts low. From an unknown start the first assignment would be a falling
  // edge at time 0, which counts a word and shifts this lane by one.
  output logic        fclk = 1'b0,
  output logic [11:0] data
);
  import pwlc_tb_pkg::*;

  int count = 0;
  int word_k = -1;
  int drift_ps = 0;
  int drift_target_ps = 0;
  int step;
  bit repeat_pulse = 1'b0;

  // clock, drifting one picosecond every 16 cycles
  initial begin
    wait (clocks_running);
    #(lane_phase[LANE]);
    forever begin

      // A stalled lane loses words, and a rushed one takes each word twice.
      while (lane_stall[LANE] > 0) begin
        #(clock_period);
        count++;
        lane_stall[LANE]--;
      end
      if (lane_rush[LANE] > 0) begin
        lane_rush[LANE]--;
        repeat_pulse = 1'b1;
        fclk = 1'b1;
        #(clock_period / 4.0);
        fclk = 1'b0;
        #(clock_period / 4.0);
        repeat_pulse = 1'b0;
        fclk = 1'b1;
        #(clock_period / 4.0);
        fclk = 1'b0;
        #(clock_period / 4.0);
        continue;
      end

      fclk = 1'b1;
      if (count % 16 == 0 && drift_ps != drift_target_ps) begin
        step = (drift_target_ps > drift_ps) ? 1 : -1;
        drift_ps += step;
        #(clock_period / 2.0 + 0.001 * step);
      end else begin
        #(clock_period / 2.0);
      end
      if (drift_ps == drift_target_ps)
        drift_target_ps = rand_range(-drift_limit_ps, drift_limit_ps);
      fclk = 1'b0;
      #(clock_period / 2.0);
    end
  end

  always @(posedge fclk)
    record_capture(LANE, word_k, data, $realtime);

  // data changes half a period after the capturing edge
  always @(negedge fclk) begin
    bit [47:0] word;
    if (!repeat_pulse) begin
      count++;
      word_k = count - 1 - lane_skew[LANE];
      word = stream_word(word_k);
      if (stream_is_marker(word_k) && (lane_no_marker[LANE] || word_k == lane_drop_marker[LANE]))
        data <= '0;
      else
        data <= word[12 * LANE +: 12];
    end
  end

  initial
    data = '0;

endmodule
