// Directed tests of pwlc_bank with the PDK model of the table macro
module pwlc_bank_tb;

  parameter int SEED = 1;

  logic        core_clk = 1'b0;
  logic        dp_srst;
  logic [7:0]  addr_even;
  logic [7:0]  addr_odd;
  logic        lo_odd;
  logic        clamp_row;
  logic [7:0]  base_o0;
  logic [7:0]  base_g0;
  logic [7:0]  base_o1;
  logic [7:0]  base_g1;
  logic [8:0]  diff_o0;
  logic [8:0]  diff_g0;
  logic [8:0]  diff_o1;
  logic [8:0]  diff_g1;
  logic        hold;
  logic        upd_req;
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
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        idle;

  pwlc_bank #(
    .PHASE (0)
  ) dut (
    .core_clk       (core_clk),
    .dp_srst        (dp_srst),
    .addr_even      (addr_even),
    .addr_odd       (addr_odd),
    .lo_odd         (lo_odd),
    .clamp_row      (clamp_row),
    .base_o0        (base_o0),
    .base_g0        (base_g0),
    .base_o1        (base_o1),
    .base_g1        (base_g1),
    .diff_o0        (diff_o0),
    .diff_g0        (diff_g0),
    .diff_o1        (diff_o1),
    .diff_g1        (diff_g1),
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
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .idle           (idle)
  );

  always #5 core_clk = ~core_clk;

  // port B monitor
  // Every operation that a macro latches is logged with the number of the
  // edge that latched it. Stimulus changes 1 time unit after an edge.
  typedef struct {
    int          edge_no;
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
  } access_t;

  int      edge_no = 0;
  int      ack_edge = -1;
  access_t seen [2][$];
  int      errors = 0;
  int      checks = 0;

  always @(posedge core_clk) begin
    access_t a;
    edge_no = edge_no + 1;
    a.edge_no = edge_no;
    if (dut.u_even.b_men && (dut.u_even.b_wen || dut.u_even.b_ren)) begin
      a.write = dut.u_even.b_wen;
      a.addr = dut.u_even.b_addr;
      a.data = dut.u_even.b_wen ? dut.u_even.b_din : 32'h0;
      seen[0].push_back(a);
    end
    if (dut.u_odd.b_men && (dut.u_odd.b_wen || dut.u_odd.b_ren)) begin
      a.write = dut.u_odd.b_wen;
      a.addr = dut.u_odd.b_addr;
      a.data = dut.u_odd.b_wen ? dut.u_odd.b_din : 32'h0;
      seen[1].push_back(a);
    end
    if (host_ack) begin
      ack_edge = edge_no - 1;
    end
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 30) begin
      $display("error: edge %0d: %s", edge_no, what);
    end
  endtask

  task automatic tick(int n = 1);
    repeat (n) @(posedge core_clk);
    #1;
  endtask

  // table model
  logic [31:0] table_ref [2][256];

  function automatic logic [31:0] peek(int m, int a);
    if (m == 0) begin
      return dut.u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
    end
    return dut.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
  endfunction

  task automatic poke(int m, int a, logic [31:0] value);
    if (m == 0) begin
      dut.u_even.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = value;
    end else begin
      dut.u_odd.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = value;
    end
    table_ref[m][a] = value;
  endtask

  task automatic check_table(string name);
    int bad;
    bad = 0;
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 256; a++) begin
        if (peek(m, a) !== table_ref[m][a]) begin
          bad++;
          if (bad <= 4) begin
            fail($sformatf("%s: macro %0d word %0d is %h, expected %h", name, m, a, peek(m, a), table_ref[m][a]));
          end
        end
      end
    end
    checks++;
  endtask

  function automatic logic [7:0] sat8(int value);
    if (value > 127) begin
      return 8'h7F;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return 8'(value);
  endfunction

  function automatic logic [15:0] add_point(logic [15:0] point, logic [8:0] delta_o, logic [8:0] delta_g);
    logic [7:0] o;
    logic [7:0] g;
    o = sat8(int'($signed(point[7:0])) + int'($signed(delta_o)));
    g = sat8(int'($signed(point[15:8])) + int'($signed(delta_g)));
    return {g, o};
  endfunction

  // expected accesses
  access_t want [2][$];

  task automatic expect_access(int m, int at, bit write, int a, logic [31:0] data);
    access_t e;
    e.edge_no = at;
    e.write = write;
    e.addr = 8'(a);
    e.data = write ? data : 32'h0;
    want[m].push_back(e);
    if (write) begin
      table_ref[m][a] = data;
    end
  endtask

  task automatic expect_update(int t, int m, int row, int c, logic [35:0] delta);
    int          w;
    logic [15:0] new_c;
    logic [15:0] new_next;
    logic [31:0] old_prev;
    logic [31:0] old_next;
    w = row * 16;
    new_c = add_point(table_ref[m][w + c][15:0], delta[8:0], delta[17:9]);
    new_next = new_c;
    if (c < 15) begin
      new_next = add_point(table_ref[m][w + c + 1][15:0], delta[26:18], delta[35:27]);
    end
    old_prev = c > 0 ? table_ref[m][w + c - 1] : 32'h0;
    old_next = c < 15 ? table_ref[m][w + c + 1] : 32'h0;
    if (c > 0) begin
      expect_access(m, t + 1, 1'b0, w + c - 1, 0);
    end
    expect_access(m, t + 2, 1'b0, w + c, 0);
    if (c < 15) begin
      expect_access(m, t + 3, 1'b0, w + c + 1, 0);
    end
    if (c > 0) begin
      expect_access(m, t + 5, 1'b1, w + c - 1, {new_c, old_prev[15:0]});
    end
    expect_access(m, t + 6, 1'b1, w + c, {new_next, new_c});
    if (c < 15) begin
      expect_access(m, t + 7, 1'b1, w + c + 1, {c == 14 ? new_next : old_next[31:16], new_next});
    end
  endtask

  task automatic expect_host_write(int t, int row, int c, logic [15:0] value);
    int          m;
    int          w;
    logic [31:0] old_prev;
    logic [31:0] old_cur;
    m = row % 2;
    w = (row / 2) * 16;
    old_prev = c > 0 ? table_ref[m][w + c - 1] : 32'h0;
    old_cur = table_ref[m][w + c];
    if (c > 0) begin
      expect_access(m, t + 1, 1'b0, w + c - 1, 0);
    end
    expect_access(m, t + 2, 1'b0, w + c, 0);
    if (c > 0) begin
      expect_access(m, t + 5, 1'b1, w + c - 1, {value, old_prev[15:0]});
    end
    expect_access(m, t + 6, 1'b1, w + c, {c == 15 ? value : old_cur[31:16], value});
  endtask

  task automatic check_accesses(string name);
    for (int m = 0; m < 2; m++) begin
      if (seen[m].size() != want[m].size()) begin
        fail($sformatf("%s: macro %0d saw %0d accesses, expected %0d", name, m, seen[m].size(), want[m].size()));
      end
      for (int i = 0; i < seen[m].size() && i < want[m].size(); i++) begin
        if (seen[m][i].edge_no != want[m][i].edge_no || seen[m][i].write != want[m][i].write ||
            seen[m][i].addr != want[m][i].addr || seen[m][i].data !== want[m][i].data) begin
          fail($sformatf("%s: macro %0d access %0d: %s %h %h at edge %0d, expected %s %h %h at edge %0d",
                         name, m, i,
                         seen[m][i].write ? "write" : "read", seen[m][i].addr, seen[m][i].data, seen[m][i].edge_no,
                         want[m][i].write ? "write" : "read", want[m][i].addr, want[m][i].data, want[m][i].edge_no));
        end
      end
      seen[m].delete();
      want[m].delete();
    end
    checks++;
  endtask

  // requests
  // Each task raises its request for one cycle and returns the edge T
  // that takes it.
  task automatic upd_issue(output int t, input bit even_en, input bit odd_en, input int even_row, input int odd_row,
                           input int c, input logic [35:0] even_delta, input logic [35:0] odd_delta);
    upd_req = 1'b1;
    upd_even_en = even_en;
    upd_odd_en = odd_en;
    upd_even_addr = 4'(even_row);
    upd_odd_addr = 4'(odd_row);
    upd_col = 4'(c);
    upd_even_delta = even_delta;
    upd_odd_delta = odd_delta;
    tick();
    t = edge_no;
    upd_req = 1'b0;
    upd_even_en = 1'bx;
    upd_odd_en = 1'bx;
    upd_even_addr = 'x;
    upd_odd_addr = 'x;
    upd_col = 'x;
    upd_even_delta = 'x;
    upd_odd_delta = 'x;
  endtask

  task automatic host_issue(output int t, input logic [2:0] op, input int row, input int c, input logic [15:0] value);
    host_req = 1'b1;
    host_op = op;
    host_row = 5'(row);
    host_col = 4'(c);
    host_wdata = value;
    tick();
    t = edge_no;
    host_req = 1'b0;
    host_op = 'x;
    host_row = 'x;
    host_col = 'x;
    host_wdata = 'x;
  endtask

  task automatic wait_ack(string name, int expected);
    int limit;
    limit = 300;
    ack_edge = -1;
    while (ack_edge < 0 && limit > 0) begin
      tick();
      limit--;
    end
    if (ack_edge != expected) begin
      fail($sformatf("%s: host_ack after edge %0d, expected %0d", name, ack_edge, expected));
    end
    if (host_ack) begin
      fail($sformatf("%s: host_ack longer than one cycle", name));
    end
  endtask

  task automatic wait_idle(string name);
    tick(2);
    if (!idle) begin
      fail($sformatf("%s: bank not idle", name));
    end
  endtask

  task automatic host_read(string name, int row, int c, logic [2:0] op);
    int t;
    int m;
    int a;
    m = row % 2;
    a = (row / 2) * 16 + c;
    host_issue(t, op, row, c, 16'h0);
    expect_access(m, t + 2, 1'b0, a, 0);
    wait_ack(name, t + 4);
    if (host_rdata !== table_ref[m][a]) begin
      fail($sformatf("%s: read of row %0d word %0d gave %h, expected %h", name, row, c, host_rdata, table_ref[m][a]));
    end
    tick(4);
    check_accesses(name);
  endtask

  // Every copy of the point at (row, c) is read back by word reads.
  task automatic read_copies(string name, int row, int c);
    host_read(name, row, c, 3'd3);
    host_read(name, row, c, 3'd2);
    if (c > 0) begin
      host_read(name, row, c - 1, 3'd3);
    end
    if (c < 15) begin
      host_read(name, row, c + 1, 3'd3);
    end
  endtask

  task automatic random_table();
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 256; a++) begin
        poke(m, a, $urandom());
      end
    end
  endtask

  // port A reads
  // The index drives the addresses at edge 2 and the bank outputs follow
  // at edge 5, so an expectation is checked three edges later.
  task automatic drive_index(int row, int c);
    int even_row;
    even_row = row == 31 ? 15 : (row + 1) / 2;
    addr_even = {4'(even_row), 4'(c)};
    addr_odd = {4'(row / 2), 4'(c)};
    lo_odd = row[0];
    clamp_row = row == 31;
  endtask

  function automatic logic [31:0] lower_word(int row, int c);
    return table_ref[row % 2][(row / 2) * 16 + c];
  endfunction

  function automatic logic [31:0] upper_word(int row, int c);
    if (row == 31) begin
      return table_ref[1][15 * 16 + c];
    end
    return table_ref[(row + 1) % 2][((row + 1) / 2) * 16 + c];
  endfunction

  task automatic check_corners(string name, logic [31:0] lower, logic [31:0] upper);
    logic [8:0] d_o0;
    logic [8:0] d_g0;
    logic [8:0] d_o1;
    logic [8:0] d_g1;
    d_o0 = {lower[23], lower[23:16]} - {lower[7], lower[7:0]};
    d_g0 = {lower[31], lower[31:24]} - {lower[15], lower[15:8]};
    d_o1 = {upper[23], upper[23:16]} - {upper[7], upper[7:0]};
    d_g1 = {upper[31], upper[31:24]} - {upper[15], upper[15:8]};
    if (base_o0 !== lower[7:0] || base_g0 !== lower[15:8] || diff_o0 !== d_o0 || diff_g0 !== d_g0 ||
        base_o1 !== upper[7:0] || base_g1 !== upper[15:8] || diff_o1 !== d_o1 || diff_g1 !== d_g1) begin
      fail($sformatf("%s: corners %h %h %h %h / %h %h %h %h, expected words %h / %h", name,
                     base_o0, base_g0, diff_o0, diff_g0, base_o1, base_g1, diff_o1, diff_g1, lower, upper));
    end
    checks++;
  endtask

  task automatic port_a_random(int cycles);
    logic [31:0] lower [4];
    logic [31:0] upper [4];
    int          row;
    int          c;
    for (int i = 0; i < cycles + 3; i++) begin
      if (i >= 3) begin
        check_corners("port A", lower[i % 4], upper[i % 4]);
      end
      if (i < cycles) begin
        row = i < 64 ? i % 32 : $urandom_range(0, 31);
        c = $urandom_range(0, 15);
        drive_index(row, c);
        lower[(i + 3) % 4] = lower_word(row, c);
        upper[(i + 3) % 4] = upper_word(row, c);
      end
      tick();
    end
  endtask

  // tests
  task automatic test_fill();
    int t;
    host_issue(t, 3'd4, 0, 0, 16'hA55A);
    for (int a = 0; a < 256; a++) begin
      expect_access(0, t + 1 + a, 1'b1, a, 32'hA55A_A55A);
      expect_access(1, t + 1 + a, 1'b1, a, 32'hA55A_A55A);
    end
    wait_ack("fill", t + 256);
    wait_idle("fill");
    check_accesses("fill");
    check_table("fill");
  endtask

  task automatic test_host_write(int row, int c, logic [15:0] value);
    int    t;
    string name;
    name = $sformatf("host write row %0d col %0d", row, c);
    host_issue(t, 3'd1, row, c, value);
    expect_host_write(t, row, c, value);
    wait_ack(name, t + 6);
    wait_idle(name);
    check_accesses(name);
    check_table(name);
    read_copies(name, row, c);
  endtask

  task automatic test_update(bit even_en, bit odd_en, int even_row, int odd_row, int c,
                             logic [35:0] even_delta, logic [35:0] odd_delta);
    int    t;
    string name;
    name = $sformatf("update col %0d rows %0d/%0d en %b%b", c, even_row, odd_row, odd_en, even_en);
    upd_issue(t, even_en, odd_en, even_row, odd_row, c, even_delta, odd_delta);
    if (even_en) begin
      expect_update(t, 0, even_row, c, even_delta);
    end
    if (odd_en) begin
      expect_update(t, 1, odd_row, c, odd_delta);
    end
    tick(9);
    wait_idle(name);
    check_accesses(name);
    check_table(name);
  endtask

  function automatic logic [35:0] deltas(int o0, int g0, int o1, int g1);
    return {9'(g1), 9'(o1), 9'(g0), 9'(o0)};
  endfunction

  // Primary copies near the limits, so that the deltas saturate.
  task automatic set_primary(int m, int row, int c, int o, int g);
    logic [31:0] word;
    word = table_ref[m][row * 16 + c];
    poke(m, row * 16 + c, {word[31:16], 8'(g), 8'(o)});
  endtask

  task automatic test_updates();
    for (int k = 0; k < 4; k++) begin
      int c;
      c = k == 0 ? 0 : k == 1 ? 1 : k == 2 ? 14 : 15;
      set_primary(0, 3, c, 120, -120);
      set_primary(1, 11, c, -100, 100);
      if (c < 15) begin
        set_primary(0, 3, c + 1, -128, 127);
        set_primary(1, 11, c + 1, 5, -7);
      end
      test_update(1'b1, 1'b1, 3, 11, c, deltas(200, -200, -1, 1), deltas(-256, 255, 100, -100));
      test_update(1'b0, 1'b1, 0, 15, c, deltas(0, 0, 0, 0), deltas(3, -4, 255, -256));
      test_update(1'b1, 1'b0, 15, 0, c, deltas(-17, 33, 1, -1), deltas(0, 0, 0, 0));
    end
  endtask

  // A write latched at the edge of a port A read of the same word must be
  // seen by that read. The addresses stay put, so the outputs after edge E
  // show the words as read at edge E-2, and we check every edge.
  task automatic watch_collision(string name, int t, int write_even, int write_odd, bit lo,
                                 logic [31:0] old_even, logic [31:0] new_even,
                                 logic [31:0] old_odd, logic [31:0] new_odd);
    logic [31:0] even_word;
    logic [31:0] odd_word;
    if (old_even == new_even && write_even < t + 12 || old_odd == new_odd && write_odd < t + 12) begin
      fail($sformatf("%s: watched word does not change", name));
    end
    while (edge_no < t + 12) begin
      tick();
      if (edge_no >= t + 3) begin
        even_word = edge_no - 2 >= write_even ? new_even : old_even;
        odd_word = edge_no - 2 >= write_odd ? new_odd : old_odd;
        check_corners($sformatf("%s, edge T+%0d", name, edge_no - t), lo ? odd_word : even_word, lo ? even_word : odd_word);
      end
    end
    wait_idle(name);
    check_accesses(name);
    check_table(name);
  endtask

  task automatic collision_host(string name, int row, int c, int even_addr, int odd_addr, int write_edge);
    int          t;
    logic [31:0] old_even;
    logic [31:0] old_odd;
    random_table();
    addr_even = 8'(even_addr);
    addr_odd = 8'(odd_addr);
    lo_odd = 1'b0;
    clamp_row = 1'b0;
    old_even = table_ref[0][even_addr];
    old_odd = table_ref[1][odd_addr];
    tick(4);
    host_issue(t, 3'd1, row, c, 16'h5AC3);
    expect_host_write(t, row, c, 16'h5AC3);
    watch_collision(name, t, row % 2 == 0 ? t + write_edge : 1 << 30, row % 2 == 1 ? t + write_edge : 1 << 30, 1'b0,
                    old_even, table_ref[0][even_addr], old_odd, table_ref[1][odd_addr]);
  endtask

  task automatic collision_update(string name, int c, int even_row, int odd_row, int even_word, int odd_word, bit lo);
    int          t;
    logic [31:0] old_even;
    logic [31:0] old_odd;
    random_table();
    addr_even = {4'(even_row), 4'(even_word)};
    addr_odd = {4'(odd_row), 4'(odd_word)};
    lo_odd = lo;
    clamp_row = 1'b0;
    old_even = table_ref[0][even_row * 16 + even_word];
    old_odd = table_ref[1][odd_row * 16 + odd_word];
    tick(4);
    upd_issue(t, 1'b1, 1'b1, even_row, odd_row, c, deltas(-30, 30, 11, 12), deltas(40, -40, 13, 14));
    expect_update(t, 0, even_row, c, deltas(-30, 30, 11, 12));
    expect_update(t, 1, odd_row, c, deltas(40, -40, 13, 14));
    watch_collision(name, t, t + 6 + even_word - c, t + 6 + odd_word - c, lo,
                    old_even, table_ref[0][even_row * 16 + even_word], old_odd, table_ref[1][odd_row * 16 + odd_word]);
  endtask

  task automatic test_collision();
    collision_host("collision host word c", 6, 5, 3 * 16 + 5, 3 * 16 + 5, 6);
    collision_host("collision host word c-1", 6, 5, 3 * 16 + 4, 0, 5);
    collision_host("collision host odd word c", 13, 15, 0, 6 * 16 + 15, 6);
    collision_update("collision update words c-1 and c+1", 9, 4, 7, 8, 10, 1'b0);
    collision_update("collision update words c", 9, 2, 13, 9, 9, 1'b1);
    collision_update("collision update words c+1 and c-1", 1, 11, 5, 2, 0, 1'b1);
  endtask

  task automatic test_arbitration();
    int t_upd;
    int t_host;

    // Host request while an update runs waits for its end.
    random_table();
    upd_issue(t_upd, 1'b1, 1'b0, 5, 0, 7, deltas(1, 2, 3, 4), 0);
    tick(1);
    host_issue(t_host, 3'd1, 9, 3, 16'hBEEF);
    if (!idle) begin
      checks++;
    end else begin
      fail("arbitration: idle while busy");
    end
    expect_update(t_upd, 0, 5, 7, deltas(1, 2, 3, 4));
    expect_host_write(t_upd + 8, 9, 3, 16'hBEEF);
    wait_ack("host after update", t_upd + 14);
    wait_idle("host after update");
    check_accesses("host after update");
    check_table("host after update");

    // Update arriving during a host access runs next.
    host_issue(t_host, 3'd1, 20, 14, 16'h1357);
    upd_issue(t_upd, 1'b1, 1'b1, 1, 2, 12, deltas(-5, 5, -6, 6), deltas(7, -7, 8, -8));
    expect_host_write(t_host, 20, 14, 16'h1357);
    expect_update(t_host + 8, 0, 1, 12, deltas(-5, 5, -6, 6));
    expect_update(t_host + 8, 1, 2, 12, deltas(7, -7, 8, -8));
    wait_ack("update after host", t_host + 6);
    tick(12);
    wait_idle("update after host");
    check_accesses("update after host");
    check_table("update after host");

    // Both in one cycle: the host goes first.
    host_req = 1'b1;
    host_op = 3'd3;
    host_row = 5'd17;
    host_col = 4'd2;
    upd_issue(t_upd, 1'b0, 1'b1, 0, 8, 0, 0, deltas(11, 12, 13, 14));
    host_req = 1'b0;
    expect_access(1, t_upd + 2, 1'b0, 8 * 16 + 2, 0);
    wait_ack("host first", t_upd + 4);
    if (host_rdata !== table_ref[1][8 * 16 + 2]) begin
      fail("host first: wrong read data");
    end
    expect_update(t_upd + 8, 1, 8, 0, deltas(11, 12, 13, 14));
    tick(14);
    wait_idle("host first");
    if (host_rdata !== table_ref[1][8 * 16 + 2]) begin
      fail("host first: read data not held");
    end
    check_accesses("host first");
    check_table("host first");

    // An update during a fill starts at the edge of its last write, and a
    // second one while the first waits is dropped.
    host_issue(t_host, 3'd4, 0, 0, 16'h0F0F);
    tick(4);
    upd_issue(t_upd, 1'b1, 1'b1, 6, 6, 8, deltas(1, 2, 3, 4), deltas(5, 6, 7, 8));
    tick(20);
    upd_issue(t_upd, 1'b1, 1'b1, 7, 7, 2, deltas(9, 9, 9, 9), deltas(9, 9, 9, 9));
    for (int a = 0; a < 256; a++) begin
      expect_access(0, t_host + 1 + a, 1'b1, a, 32'h0F0F_0F0F);
      expect_access(1, t_host + 1 + a, 1'b1, a, 32'h0F0F_0F0F);
    end
    expect_update(t_host + 256, 0, 6, 8, deltas(1, 2, 3, 4));
    expect_update(t_host + 256, 1, 6, 8, deltas(5, 6, 7, 8));
    wait_ack("update after fill", t_host + 256);
    tick(10);
    wait_idle("update after fill");
    check_accesses("update after fill");
    check_table("update after fill");

    // Back to back updates, the second taken at T+8.
    upd_issue(t_upd, 1'b1, 1'b0, 9, 0, 4, deltas(1, 1, 1, 1), 0);
    tick(7);
    upd_issue(t_host, 1'b1, 1'b0, 9, 0, 5, deltas(2, 2, 2, 2), 0);
    if (t_host != t_upd + 8) begin
      fail("back to back: second request not at T+8");
    end
    expect_update(t_upd, 0, 9, 4, deltas(1, 1, 1, 1));
    expect_update(t_host, 0, 9, 5, deltas(2, 2, 2, 2));
    tick(10);
    wait_idle("back to back");
    check_accesses("back to back");
    check_table("back to back");
  endtask

  task automatic test_hold();
    int t;
    hold = 1'b1;
    upd_issue(t, 1'b1, 1'b1, 3, 4, 6, deltas(50, 50, 50, 50), deltas(60, 60, 60, 60));
    tick(1);
    hold = 1'b0;
    for (int i = 0; i < 20; i++) begin
      if (!idle) begin
        fail("hold: bank busy after a dropped request");
      end
      tick();
    end
    check_accesses("hold");
    check_table("hold");

    // The engine still takes requests afterwards.
    test_update(1'b1, 1'b1, 3, 4, 6, deltas(50, 50, 50, 50), deltas(60, 60, 60, 60));
  endtask

  task automatic test_reset();
    // A reset in the middle of an update stops it, with no write after it.
    int t;
    upd_issue(t, 1'b1, 1'b1, 10, 10, 3, deltas(1, 1, 1, 1), deltas(1, 1, 1, 1));
    tick(3);
    dp_srst = 1'b1;
    tick(1);
    dp_srst = 1'b0;
    tick(10);
    for (int m = 0; m < 2; m++) begin
      if (seen[m].size() != 3) begin
        fail($sformatf("reset: macro %0d saw %0d accesses, expected the 3 reads", m, seen[m].size()));
      end
      seen[m].delete();
    end
    if (!idle) begin
      fail("reset: not idle");
    end
    check_table("reset");
  endtask

  initial begin
    void'($urandom(SEED));
    dp_srst = 1'b1;
    hold = 1'b0;
    upd_req = 1'b0;
    host_req = 1'b0;
    drive_index(0, 0);
    tick(4);
    dp_srst = 1'b0;
    tick(2);
    if (!idle || host_ack) begin
      fail("not idle after reset");
    end
    for (int m = 0; m < 2; m++) begin
      seen[m].delete();
    end

    test_fill();
    random_table();
    port_a_random(300);

    test_host_write(4, 0, 16'h8001);
    test_host_write(9, 1, 16'h7F80);
    test_host_write(20, 14, 16'h00FF);
    test_host_write(31, 15, 16'hC33C);
    test_host_write(2, 15, 16'h1234);
    test_host_write(31, 0, 16'h4321);
    test_host_write(0, 14, 16'hFFFF);

    random_table();
    test_updates();
    port_a_random(100);

    test_collision();
    test_arbitration();
    test_hold();
    test_reset();

    $display("pwlc_bank: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
