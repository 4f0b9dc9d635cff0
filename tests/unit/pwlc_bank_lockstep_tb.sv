// Lockstep of release 1.5's pwlc_bank (renamed pwlc_bank_ref) and release 1.6's or 1.7's
`timescale 1ns / 1ps

module pwlc_bank_lockstep_tb;

  localparam real CORE_PERIOD = 7.1428;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd4;
  localparam logic [2:0] READ_OPS [6] = '{3'd0, 3'd2, 3'd3, 3'd5, 3'd6, 3'd7};
  localparam int MAX_SHOWN = 10;
  localparam int HISTORY = 8;
  localparam int ACK_LIMIT = 1000;
  localparam int IDLE_LIMIT = 1000;

  logic core_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // inputs
  logic        dp_srst;
  logic [7:0]  addr_even;
  logic [7:0]  addr_odd;
  logic        lo_odd;
  logic        clamp_row;
  logic        hold;
  logic        upd_req;
  logic        release_upd_req;
  logic        upd_even_en;
  logic        upd_odd_en;
  logic [3:0]  upd_even_addr;
  logic [3:0]  upd_odd_addr;
  logic [3:0]  upd_col;
  logic [35:0] upd_even_delta;
  logic [35:0] upd_odd_delta;
  logic        host_req;
  logic [2:0]  host_op;
  logic [4:0]  host_row;
  logic [3:0]  host_col;
  logic [15:0] host_wdata;

  // outputs
  // Index 0 is release 1.5, index 1 the respin.
  logic [7:0]  base_o0 [2];
  logic [7:0]  base_g0 [2];
  logic [7:0]  base_o1 [2];
  logic [7:0]  base_g1 [2];
  logic [8:0]  diff_o0 [2];
  logic [8:0]  diff_g0 [2];
  logic [8:0]  diff_o1 [2];
  logic [8:0]  diff_g1 [2];
  logic        host_ack [2];
  logic [31:0] host_rdata [2];
  logic        idle [2];

  pwlc_bank_ref #(
    .PHASE (0)
  ) u_release (
    .core_clk       (core_clk),
    .dp_srst        (dp_srst),
    .addr_even      (addr_even),
    .addr_odd       (addr_odd),
    .lo_odd         (lo_odd),
    .clamp_row      (clamp_row),
    .base_o0        (base_o0[0]),
    .base_g0        (base_g0[0]),
    .base_o1        (base_o1[0]),
    .base_g1        (base_g1[0]),
    .diff_o0        (diff_o0[0]),
    .diff_g0        (diff_g0[0]),
    .diff_o1        (diff_o1[0]),
    .diff_g1        (diff_g1[0]),
    .hold           (hold),
    .upd_req        (release_upd_req),
    .upd_even_en    (upd_even_en),
    .upd_odd_en     (upd_odd_en),
    .upd_even_addr  (upd_even_addr),
    .upd_odd_addr   (upd_odd_addr),
    .upd_col        (upd_col),
    .upd_even_delta (upd_even_delta),
    .upd_odd_delta  (upd_odd_delta),
    .host_req       (host_req),
    .host_op        (host_op),
    .host_row       (host_row),
    .host_col       (host_col),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack[0]),
    .host_rdata     (host_rdata[0]),
    .idle           (idle[0])
  );

  pwlc_bank #(
    .PHASE (0)
  ) u_respin (
    .core_clk       (core_clk),
    .dp_srst        (dp_srst),
    .addr_even      (addr_even),
    .addr_odd       (addr_odd),
    .lo_odd         (lo_odd),
    .clamp_row      (clamp_row),
    .base_o0        (base_o0[1]),
    .base_g0        (base_g0[1]),
    .base_o1        (base_o1[1]),
    .base_g1        (base_g1[1]),
    .diff_o0        (diff_o0[1]),
    .diff_g0        (diff_g0[1]),
    .diff_o1        (diff_o1[1]),
    .diff_g1        (diff_g1[1]),
    .hold           (hold),
    .upd_req        (upd_req),
    .upd_even_en    (upd_even_en),
    .upd_odd_en     (upd_odd_en),
    .upd_even_addr  (upd_even_addr),
    .upd_odd_addr   (upd_odd_addr),
    .upd_col        (upd_col),
    .upd_even_delta (upd_even_delta),
    .upd_odd_delta  (upd_odd_delta),
    .host_req       (host_req),
    .host_op        (host_op),
    .host_row       (host_row),
    .host_col       (host_col),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack[1]),
    .host_rdata     (host_rdata[1]),
    .idle           (idle[1])
  );

  // release rules
  // Release 1.6 reads port A again after every port B write to the standing
  // word. Release 1.7 leaves out an update's write-back of a word that stays
  // the same, which then keeps the flag set, and at row 31 it never reads
  // the even macro and clears the even flag. Host writes and fills are
  // always written.
  string bank_release;
  bit    release_17 = 1'b0;

  // Release 1.7 takes no update request while it runs a fill, from the edge
  // after the fill starts to the edge that ends it, so release 1.5's bank
  // sees none there either.
  assign release_upd_req = upd_req && !(release_17 && u_release.run && u_release.fill_run);

  // macro pins
  // Release 1.5's port B writes every word of a request, so its pins tell
  // what the macros latch at the coming edge, and its macro model tells
  // whether a write leaves the word as it is.
  function automatic bit port_b_writes(int m);
    if (m == 0) begin
      return u_release.u_even.b_men === 1'b1 && u_release.u_even.b_wen === 1'b1;
    end
    return u_release.u_odd.b_men === 1'b1 && u_release.u_odd.b_wen === 1'b1;
  endfunction

  function automatic bit port_b_reads(int m);
    if (m == 0) begin
      return u_release.u_even.b_men === 1'b1 && u_release.u_even.b_wen === 1'b0;
    end
    return u_release.u_odd.b_men === 1'b1 && u_release.u_odd.b_wen === 1'b0;
  endfunction

  function automatic logic [7:0] port_b_address(int m);
    return m == 0 ? u_release.u_even.b_addr : u_release.u_odd.b_addr;
  endfunction

  function automatic logic [31:0] port_b_data(int m);
    return m == 0 ? u_release.u_even.b_din : u_release.u_odd.b_din;
  endfunction

  function automatic logic [31:0] release_word(int m, logic [7:0] address);
    if (m == 0) begin
      return u_release.u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    end
    return u_release.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
  endfunction

  function automatic bit port_b_unchanged(int m);
    return port_b_writes(m) && port_b_data(m) === release_word(m, port_b_address(m));
  endfunction

  function automatic bit port_b_update();
    return u_release.run_upd === 1'b1;
  endfunction

  function automatic bit respin_port_b_writes(int m);
    if (m == 0) begin
      return u_respin.u_even.b_men === 1'b1 && u_respin.u_even.b_wen === 1'b1;
    end
    return u_respin.u_odd.b_men === 1'b1 && u_respin.u_odd.b_wen === 1'b1;
  endfunction

  function automatic logic respin_a_men(int m);
    return m == 0 ? u_respin.u_even.a_men : u_respin.u_odd.a_men;
  endfunction

  function automatic logic [7:0] port_a_address(int m);
    return m == 0 ? addr_even : addr_odd;
  endfunction

  function automatic bit chance(int per_mille);
    return $urandom_range(0, 999) < per_mille;
  endfunction

  // Both banks start from the same random tables.
  task automatic load_tables();
    logic [31:0] word;
    for (int a = 0; a < 256; a++) begin
      word = $urandom();
      u_release.u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = word;
      u_respin.u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = word;
      word = $urandom();
      u_release.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = word;
      u_respin.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = word;
    end
  endtask

  // edge monitor
  // Runs at every edge before the stimulus moves (it changes 1 ns after the
  // edge), so it sees what the edge latches.
  typedef struct {
    int         edge_no;
    logic       srst;
    logic       hold;
    logic       upd_req;
    logic       host_req;
    logic [7:0] a_addr [2];
    logic       a_men [2];
    logic       lo_odd;
    logic       clamp_row;
    bit         b_write [2];
    bit         b_unchanged [2];
    bit         b_read [2];
    logic [7:0] b_addr [2];
  } history_t;

  history_t history [HISTORY];

  int edge_no = 0;
  bit reset_seen = 1'b0;
  bit started = 1'b0;
  bit last_srst = 1'b0;
  bit last_clamp = 1'b0;
  logic [7:0] last_a [2];
  bit         last_write [2];
  bit         last_kept [2];
  bit         last_unchanged [2];
  logic [7:0] last_write_addr [2];
  logic [7:0] recent_write [2];
  int         recent_write_edge [2] = '{-100, -100};
  bit         fresh [2] = '{1'b0, 1'b0};

  int skips = 0;
  int row31_skips = 0;
  int write_then_same = 0;
  int unchanged_writes = 0;
  int unchanged_host_writes = 0;
  int unchanged_then_same = 0;
  int moves_onto_written = 0;
  int collisions = 0;
  int moves_into_collision = 0;
  int row31_edges = 0;
  int same_after_row31 = 0;
  int respin_skips = 0;
  int respin_left_out = 0;
  int port_a_off = 0;
  int port_b_off = 0;
  int updates = 0;
  int host_writes = 0;
  int host_reads = 0;
  int fills = 0;
  int resets = 0;
  int requested_resets = 0;
  int holds = 0;

  bit         host_waiting = 1'b0;
  logic [2:0] host_waiting_op;
  int         host_waited = 0;
  int         host_gap = 0;

  task automatic off_rule(string port, int m, string respin_does, string rule_does);
    if (port_a_off + port_b_off == 0) begin
      show_history();
    end
    if (port == "A") begin
      port_a_off++;
    end else begin
      port_b_off++;
    end
    if (port_a_off + port_b_off <= MAX_SHOWN) begin
      $display("RULE edge %0d %s macro port %s: the respin %s where release %s's rule %s",
               edge_no, m == 0 ? "even" : "odd", port, respin_does, bank_release, rule_does);
    end
  endtask

  always @(posedge core_clk) begin
    history_t h;
    logic [7:0] a [2];
    bit unused [2];
    bit write [2];
    bit unchanged [2];
    bit unchanged_host [2];
    bit kept [2];
    bit skip [2];
    bit same [2];
    edge_no++;

    // what each rule makes of this edge
    for (int m = 0; m < 2; m++) begin
      a[m] = port_a_address(m);
      unused[m] = release_17 && m == 0 && clamp_row === 1'b1;
      write[m] = port_b_writes(m);
      unchanged[m] = port_b_unchanged(m) && port_b_update();
      unchanged_host[m] = port_b_unchanged(m) && !port_b_update();
      kept[m] = write[m] && !(release_17 && unchanged[m]);
      same[m] = a[m] == last_a[m];
      skip[m] = unused[m] || (fresh[m] && same[m]);
    end

    h.edge_no = edge_no;
    h.srst = dp_srst;
    h.hold = hold;
    h.upd_req = upd_req;
    h.host_req = host_req;
    h.lo_odd = lo_odd;
    h.clamp_row = clamp_row;
    for (int m = 0; m < 2; m++) begin
      h.a_addr[m] = a[m];
      h.a_men[m] = respin_a_men(m);
      h.b_write[m] = write[m];
      h.b_unchanged[m] = unchanged[m] || unchanged_host[m];
      h.b_read[m] = port_b_reads(m);
      h.b_addr[m] = port_b_address(m);
    end
    history[edge_no % HISTORY] = h;

    for (int m = 0; m < 2; m++) begin
      if (started) begin
        if (same[m]) begin
          if (last_kept[m] && last_write_addr[m] == a[m]) begin
            write_then_same++;
          end
          if (last_unchanged[m] && last_write_addr[m] == a[m]) begin
            unchanged_then_same++;
          end
        end else if (last_write[m] && last_write_addr[m] == a[m]) begin
          moves_onto_written++;
        end
        if (unused[m]) begin
          row31_skips++;
        end else if (skip[m]) begin
          skips++;
        end
        if (unchanged[m]) begin
          unchanged_writes++;
        end
        if (unchanged_host[m]) begin
          unchanged_host_writes++;
        end
        if (write[m] && port_b_address(m) == a[m]) begin
          collisions++;
          if (!same[m]) begin
            moves_into_collision++;
          end
        end
        if (respin_a_men(m) === 1'b0) begin
          respin_skips++;
        end
        if (write[m] && !respin_port_b_writes(m)) begin
          respin_left_out++;
        end

        if (respin_a_men(m) !== !skip[m]) begin
          off_rule("A", m, respin_a_men(m) === 1'b1 ? "reads" : respin_a_men(m) === 1'b0 ? "skips" : "drives A_MEN unknown",
                   skip[m] ? "skips" : "reads");
        end
        if (respin_port_b_writes(m) != kept[m]) begin
          off_rule("B", m, kept[m] ? "leaves the write out" : "writes", kept[m] ? "writes" : "leaves it out");
        end
      end

      // A reset and a row-31 edge clear the flag, and so does a write to the
      // standing word, counting only the writes that the release makes.
      fresh[m] = !dp_srst && !unused[m] && !(kept[m] && port_b_address(m) == a[m]);
      last_a[m] = a[m];
      last_write[m] = write[m];
      last_kept[m] = kept[m];
      last_unchanged[m] = unchanged[m];
      last_write_addr[m] = port_b_address(m);
      if (write[m]) begin
        recent_write[m] = last_write_addr[m];
        recent_write_edge[m] = edge_no;
      end
    end

    if (started) begin
      if (clamp_row === 1'b1) begin
        row31_edges++;
      end else if (last_clamp && same[0] && !dp_srst) begin
        same_after_row31++;
      end
    end
    last_clamp = clamp_row === 1'b1;

    if (started && !dp_srst && u_release.start_upd === 1'b1) begin
      updates++;
    end

    if (host_waiting && host_ack[0] === 1'b1) begin
      host_waiting = 1'b0;
      host_gap = $urandom_range(2, 40);
      if (started) begin
        if (host_waiting_op == OP_FILL) begin
          fills++;
        end else if (host_waiting_op == OP_WRITE) begin
          host_writes++;
        end else begin
          host_reads++;
        end
      end
    end

    // A reset drops any request in flight, with no acknowledge.
    if (dp_srst) begin
      host_waiting = 1'b0;
      reset_seen = 1'b1;
      if (started && !last_srst) begin
        resets++;
      end
    end else if (reset_seen) begin
      started = 1'b1;
    end
    last_srst = dp_srst;
  end

  // output compare
  int compared = 0;
  int mismatches = 0;
  int first_mismatch = 0;

  function automatic string port_b_letter(history_t h, int m);
    if (h.b_unchanged[m]) begin
      return "U";
    end
    return h.b_write[m] ? "W" : h.b_read[m] ? "R" : "-";
  endfunction

  task automatic show_history();
    history_t h;
    $display("inputs at the last %0d edges (a: port A address and respin A_MEN; b: port B write W, unchanged word U, read R, and address):",
             HISTORY);
    for (int i = HISTORY - 1; i >= 0; i--) begin
      if (edge_no - i > 0) begin
        h = history[(edge_no - i) % HISTORY];
        $display("  edge %0d: dp_srst %b hold %b upd_req %b host_req %b lo_odd %b clamp_row %b even a %h/%b b %s %h odd a %h/%b b %s %h",
                 h.edge_no, h.srst, h.hold, h.upd_req, h.host_req, h.lo_odd, h.clamp_row,
                 h.a_addr[0], h.a_men[0], port_b_letter(h, 0), h.b_addr[0],
                 h.a_addr[1], h.a_men[1], port_b_letter(h, 1), h.b_addr[1]);
      end
    end
  endtask

  task automatic compare(string name, logic [31:0] release_value, logic [31:0] respin_value);
    if (respin_value !== release_value) begin
      mismatches++;
      if (mismatches <= MAX_SHOWN) begin
        $display("MISMATCH cycle %0d (after edge %0d) %s: release 1.5 %h, respin %h",
                 compared, edge_no, name, release_value, respin_value);
      end
      if (mismatches == 1) begin
        first_mismatch = compared;
        show_history();
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (started) begin
      compared++;
      compare("base_o0", base_o0[0], base_o0[1]);
      compare("base_g0", base_g0[0], base_g0[1]);
      compare("base_o1", base_o1[0], base_o1[1]);
      compare("base_g1", base_g1[0], base_g1[1]);
      compare("diff_o0", diff_o0[0], diff_o0[1]);
      compare("diff_g0", diff_g0[0], diff_g0[1]);
      compare("diff_o1", diff_o1[0], diff_o1[1]);
      compare("diff_g1", diff_g1[0], diff_g1[1]);
      compare("host_ack", host_ack[0], host_ack[1]);
      compare("host_rdata", host_rdata[0], host_rdata[1]);
      compare("idle", idle[0], idle[1]);
    end
  end

  // port A stimulus
  // An address stays for a random number of edges, often many, and then
  // moves, often to the word that port B writes at the coming edge or wrote
  // at the last ones.
  logic [7:0] port_a [2];
  int         dwell [2] = '{0, 0};

  function automatic int dwell_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 40) begin
      return $urandom_range(0, 3);
    end
    if (pick < 80) begin
      return $urandom_range(4, 30);
    end
    return $urandom_range(31, 300);
  endfunction

  task automatic step_port_a();
    int pick;
    for (int m = 0; m < 2; m++) begin
      if (dwell[m] > 0) begin
        dwell[m]--;
      end else begin
        pick = $urandom_range(0, 99);
        if (pick < 25 && port_b_writes(m)) begin
          port_a[m] = port_b_address(m);
        end else if (pick < 50 && edge_no - recent_write_edge[m] < 3) begin
          port_a[m] = recent_write[m];
        end else if (pick < 70) begin
          port_a[m] = 1'($urandom_range(0, 1)) ? port_a[m] + 8'd1 : port_a[m] - 8'd1;
        end else begin
          port_a[m] = 8'($urandom());
        end
        dwell[m] = dwell_length();
      end
    end
    if (chance(30)) begin
      lo_odd = 1'($urandom_range(0, 1));
    end
    if (chance(30)) begin
      clamp_row = chance(100);
    end

    // row 31
    // We drive row 31 only as the index does, with lo_odd high and both
    // macros at row 15 in one column: release 1.7 leaves the even word
    // stale there, and only lo_odd low would use it. Off row 31 the two
    // addresses and lo_odd move on their own, wider than the index, since
    // the bank treats the macros apart there. The even address stays
    // after row 31 until it moves, as at row 30.
    if (clamp_row) begin
      lo_odd = 1'b1;
      port_a[1][7:4] = 4'd15;
      port_a[0] = port_a[1];
    end
    addr_even = port_a[0];
    addr_odd = port_a[1];
  endtask

  // port B stimulus
  function automatic logic [35:0] random_deltas();
    logic [35:0] deltas;
    deltas = 36'({$urandom(), $urandom()});
    if (chance(500)) begin
      for (int i = 0; i < 4; i++) begin
        deltas[9 * i +: 9] = 9'($signed($urandom_range(0, 32)) - 16);
      end
    end
    return deltas;
  endfunction

  // Six in ten requests aim at the words port A reads, so that their writes
  // land on them.
  task automatic step_updater();
    int m;
    upd_req = 1'b0;
    upd_even_en = 1'bx;
    upd_odd_en = 1'bx;
    upd_even_addr = 'x;
    upd_odd_addr = 'x;
    upd_col = 'x;
    upd_even_delta = 'x;
    upd_odd_delta = 'x;
    if (chance(150)) begin
      upd_req = 1'b1;
      upd_even_en = chance(850);
      upd_odd_en = chance(850);
      upd_even_delta = random_deltas();
      upd_odd_delta = random_deltas();
      if (chance(600)) begin
        m = $urandom_range(0, 1);
        upd_even_addr = port_a[0][7:4];
        upd_odd_addr = port_a[1][7:4];
        upd_col = port_a[m][3:0] + 4'($urandom_range(0, 2)) - 4'd1;
      end else begin
        upd_even_addr = 4'($urandom());
        upd_odd_addr = 4'($urandom());
        upd_col = 4'($urandom());
      end
    end
  endtask

  // One host request at a time, as the ring node sends them. The bank
  // drops a host request that comes before the last cycle of the one
  // before, and a read is acknowledged three cycles ahead of that, so the
  // next request waits at least two cycles after host_ack.
  task automatic step_host();
    int m;
    int pick;
    host_req = 1'b0;
    host_op = 'x;
    host_row = 'x;
    host_col = 'x;
    host_wdata = 'x;
    if (host_waiting) begin
      host_waited++;
      if (host_waited > ACK_LIMIT) begin
        $display("FAIL lp bank lockstep: no host_ack %0d cycles after a request", ACK_LIMIT);
        $error("host request not acknowledged");
        $finish;
      end
    end else if (host_gap > 0) begin
      host_gap--;
    end else if (chance(60)) begin
      pick = $urandom_range(0, 999);
      if (pick < 15) begin
        host_op = OP_FILL;
      end else if (pick < 550) begin
        host_op = OP_WRITE;
      end else begin
        host_op = READ_OPS[$urandom_range(0, 5)];
      end
      if (chance(600)) begin
        m = $urandom_range(0, 1);
        host_row = {port_a[m][7:4], 1'(m)};
        host_col = port_a[m][3:0] + 4'($urandom_range(0, 1));
      end else begin
        host_row = 5'($urandom());
        host_col = 4'($urandom());
      end
      host_wdata = 16'($urandom());
      if (host_op == OP_WRITE && chance(150)) begin
        host_wdata = 16'(release_word(host_row[0], {host_row[4:1], host_col}));
      end
      host_req = 1'b1;
      host_waiting = 1'b1;
      host_waiting_op = host_op;
      host_waited = 0;
    end
  endtask

  // resets and hold
  // A requested reset holds off updates, waits until the bank is idle and
  // resets for 8 to 12 cycles, as the core's reset sequence does. An abrupt
  // one, as from rst_n, comes at any edge and lasts 1 to 10 cycles.
  int reset_left = 0;
  int hold_left = 0;
  bit waiting_idle = 1'b0;
  int idle_waited = 0;
  bit requested = 1'b0;

  task automatic step_resets();
    if (reset_left > 0) begin
      reset_left--;
      dp_srst = reset_left > 0;
      if (reset_left == 0 && requested) begin
        hold = 1'b0;
        requested = 1'b0;
      end
    end else if (waiting_idle) begin
      idle_waited++;
      if (idle[0] === 1'b1) begin
        waiting_idle = 1'b0;
        requested_resets++;
        reset_left = $urandom_range(8, 12);
        dp_srst = 1'b1;
      end else if (idle_waited > IDLE_LIMIT) begin
        $display("FAIL lp bank lockstep: bank not idle %0d cycles after hold", IDLE_LIMIT);
        $error("bank not idle under hold");
        $finish;
      end
    end else if (hold_left > 0) begin
      hold_left--;
      hold = hold_left > 0;
    end else if (chance(1)) begin
      reset_left = $urandom_range(1, 10);
      dp_srst = 1'b1;
    end else if (chance(1)) begin
      hold = 1'b1;
      requested = 1'b1;
      waiting_idle = 1'b1;
      idle_waited = 0;
    end else if (chance(1)) begin
      holds++;
      hold = 1'b1;
      hold_left = $urandom_range(1, 40);
    end
  endtask

  // counts
  int missing = 0;

  task automatic require(string name, int count);
    $display("  %s: %0d", name, count);
    if (count == 0) begin
      missing++;
      $display("FAIL lp bank lockstep: no %s", name);
      $error("event never seen");
    end
  endtask

  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
    if (!$value$plusargs("bank_release=%s", bank_release)
        || !(bank_release == "1.6" || bank_release == "1.7")) begin
      $display("FAIL lp bank lockstep: no rule for +bank_release=%s, give 1.6 or 1.7", bank_release);
      $error("unknown release rule");
      $finish;
    end
    release_17 = bank_release == "1.7";
    load_tables();
    for (int m = 0; m < 2; m++) begin
      port_a[m] = 8'($urandom());
    end
    addr_even = port_a[0];
    addr_odd = port_a[1];
    lo_odd = 1'b0;
    clamp_row = 1'b0;
    hold = 1'b0;
    step_updater();
    step_host();

    // Outputs are compared from the end of the first reset on. Until then
    // both banks hold unknowns, and they agree on them.
    dp_srst = 1'b1;
    reset_left = $urandom_range(1, 10);

    while (compared < cycles && mismatches < MAX_SHOWN) begin
      @(posedge core_clk);
      #1;
      step_resets();
      step_port_a();
      step_updater();
      step_host();
    end

    $display("pwlc_bank lockstep: %0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches > 0) begin
      $display("FAIL lp bank lockstep: %0d mismatches, the first at cycle %0d", mismatches, first_mismatch);
      $error("respin differs from release 1.5");
    end else if (compared < cycles) begin
      $display("FAIL lp bank lockstep: only %0d of %0d cycles compared", compared, cycles);
      $error("run cut short");
    end else begin
      $display("events:");
      require("same-address reads skipped", skips);
      if (release_17) begin
        require("even reads left out at row 31", row31_skips);
      end
      require("same address after a write to it", write_then_same);
      require("unchanged update write-backs", unchanged_writes);
      require("same address after an unchanged write-back to it", unchanged_then_same);
      require("unchanged words of host writes and fills", unchanged_host_writes);
      require("moves onto the word just written", moves_onto_written);
      require("same-edge collisions", collisions);
      require("moves into a same-edge collision", moves_into_collision);
      require("row-31 edges", row31_edges);
      require("same even address after row 31", same_after_row31);
      require("respin edges with A_MEN low", respin_skips);
      if (release_17) begin
        require("port B writes the respin left out", respin_left_out);
      end
      require("updates", updates);
      require("host writes", host_writes);
      require("host reads", host_reads);
      require("fills", fills);
      require("resets, abrupt and requested", resets);
      require("requested resets", requested_resets);
      require("holds", holds);
      // The respin must skip exactly the reads and writes its rule allows,
      // or the outputs could agree with no power saved.
      if (port_a_off > 0 || port_b_off > 0) begin
        $display("FAIL lp bank lockstep: %0d port A and %0d port B edges off release %s's rule, %0d reads skipped where the rule skips %0d",
                 port_a_off, port_b_off, bank_release, respin_skips, skips + row31_skips);
        $error("respin enables off its rule");
      end else if (missing == 0) begin
        $display("PASS lp bank lockstep: %0d cycles, release %s's bank equal to release 1.5 at every output and on its rule",
                 compared, bank_release);
      end
    end
    $finish;
  end

endmodule
