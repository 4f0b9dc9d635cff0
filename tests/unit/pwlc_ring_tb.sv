// Unit testbench of the ring node: forwarding, registers, refusals and the table handshake with stand-in banks
`timescale 1ns / 1ps

module pwlc_ring_tb;

  localparam real CORE_PERIOD = 7.1428;
  localparam real RING_PERIOD = 40.0;
  localparam logic [7:0] NODE = 8'h3C;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  logic         ring_rst_n = 1'b0;
  logic         core_srst = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         cal_en;
  logic         tbl_en;
  logic [3:0]   mu_shift;
  logic [3:0]   kp_shift;
  logic [31:0]  freq;
  logic [15:0]  ampl;
  logic [15:0]  settle;
  logic         dp_req;
  logic         aligned = 1'b0;
  logic         align_retry = 1'b0;
  logic         overflow = 1'b0;
  logic         underflow = 1'b0;
  logic [3:0]   fail_lanes = '0;
  logic         settled = 1'b0;
  logic         dp_active = 1'b0;
  logic [7:0]   latency = '0;
  logic [3:0]   host_req;
  logic [2:0]   host_op;
  logic [4:0]   host_row;
  logic [3:0]   host_col;
  logic [15:0]  host_wdata;
  logic [3:0]   host_ack = '0;
  logic [127:0] host_rdata = '0;

  pwlc_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cal_en         (cal_en),
    .tbl_en         (tbl_en),
    .mu_shift       (mu_shift),
    .kp_shift       (kp_shift),
    .freq           (freq),
    .ampl           (ampl),
    .settle         (settle),
    .dp_req         (dp_req),
    .aligned        (aligned),
    .align_retry    (align_retry),
    .overflow       (overflow),
    .underflow      (underflow),
    .fail_lanes     (fail_lanes),
    .settled        (settled),
    .dp_active      (dp_active),
    .latency        (latency),
    .core_clk       (core_clk),
    .core_srst      (core_srst),
    .host_req       (host_req),
    .host_op        (host_op),
    .host_row       (host_row),
    .host_col       (host_col),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  // stand-in banks: each answers after its own delay and logs every request
  typedef struct {
    logic [2:0]  op;
    logic [4:0]  row;
    logic [3:0]  col;
    logic [15:0] wdata;
  } request_t;

  request_t bank_log [4][$];
  int       bank_delay [4] = '{200, 240, 280, 320};
  int       fill_delay = 260;
  bit       bank_busy [4];
  int       pulse_errors = 0;

  for (genvar p = 0; p < 4; p++) begin : g_bank
    always @(posedge core_clk) begin
      if (host_req[p]) begin
        request_t entry;
        int delay;
        if (bank_busy[p]) begin
          pulse_errors++;
        end
        entry.op = host_op;
        entry.row = host_row;
        entry.col = host_col;
        entry.wdata = host_wdata;
        bank_log[p].push_back(entry);
        bank_busy[p] = 1'b1;
        delay = (host_op == 3'd4) ? fill_delay + 7 * p : bank_delay[p];
        fork
          begin
            logic [2:0] op;
            logic [4:0] row;
            logic [3:0] col;
            op = host_op;
            row = host_row;
            col = host_col;
            repeat (delay) @(posedge core_clk);
            if (host_op != op || host_row != row || host_col != col) begin
              pulse_errors++;
            end
            host_ack[p] <= 1'b1;
            if (op == 3'd2 || op == 3'd3) begin
              host_rdata[32*p +: 32] <= {4'hA, 4'(p), 3'b0, row, 4'h0, col, 8'h5C};
            end
            @(posedge core_clk);
            host_ack[p] <= 1'b0;
            bank_busy[p] = 1'b0;
          end
        join_none
      end
    end
  end

  // requests are single-cycle pulses
  logic [3:0] host_req_last = '0;

  always @(posedge core_clk) begin
    host_req_last <= host_req;
    if (|(host_req & host_req_last)) begin
      pulse_errors++;
    end
  end

  // forwarding: valid comes out two ring cycles after it went in
  logic [1:0] valid_history = '0;
  logic [7:0] data_history [2];
  bit         modified = 1'b0;
  int         forward_errors = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && valid_history[1] !== 1'bx) begin
      if (ring_out_valid != valid_history[1]) begin
        forward_errors++;
      end
      if (ring_out_valid && !modified && ring_out_data != data_history[1]) begin
        forward_errors++;
      end
    end
    valid_history <= ring_rst_n ? {valid_history[0], ring_in_valid} : 2'b00;
    data_history[1] <= data_history[0];
    data_history[0] <= ring_in_data;
  end

  // frame driver: bytes go in at falling edges and come back two cycles later
  logic [7:0] response [8];
  bit         response_valid [8];

  task automatic send_frame(logic [7:0] bytes [8], int count, int gap, bit executed);
    logic [7:0] sent [8];
    sent = bytes;
    modified = executed;
    for (int i = 0; i < 8; i++) begin
      response[i] = 8'hxx;
      response_valid[i] = 1'b0;
    end
    for (int i = 0; i < 11; i++) begin
      @(negedge ring_clk);
      if (i >= 2 && i < 10) begin
        response[i - 2] = ring_out_data;
        response_valid[i - 2] = ring_out_valid;
      end
      if (i < count) begin
        ring_in_data = sent[i];
        ring_in_valid = 1'b1;
      end else begin
        ring_in_data = 8'hEE;
        ring_in_valid = 1'b0;
      end
    end
    modified = 1'b0;
    repeat (gap) @(negedge ring_clk);
  endtask

  // register access through full frames
  logic [7:0] last_status;

  task automatic reg_write(logic [7:0] address, logic [15:0] value);
    logic [7:0] bytes [8];
    bytes = '{NODE, 8'h01, address, value[15:8], value[7:0], 8'h00, 8'h00, 8'h00};
    send_frame(bytes, 6, 1, 1'b1);
    last_status = response[5];
    expect_true(response[3] == value[15:8] && response[4] == value[7:0],
                $sformatf("write %h: data bytes not passed unchanged", address));
    expect_true(response[5][0], $sformatf("write %h: served bit clear", address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    logic [7:0] bytes [8];
    bytes = '{NODE, 8'h00, address, 8'h12, 8'h34, 8'h00, 8'h00, 8'h00};
    send_frame(bytes, 6, 1, 1'b1);
    last_status = response[5];
    value = {response[3], response[4]};
    expect_true(response[0] == NODE && response[1] == 8'h00 && response[2] == address,
                $sformatf("read %h: header bytes changed", address));
    expect_true(response[5][0], $sformatf("read %h: served bit clear", address));
    expect_true(response[5][1] == 1'b0, $sformatf("read %h: refused bit set", address));
  endtask

  task automatic expect_reg(logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    reg_read(address, value);
    expect_true(value == expected, $sformatf("register %h reads %h, expected %h", address, value,
                                             expected));
    expect_true(last_status[2] == 1'b0, $sformatf("register %h flagged as bad", address));
  endtask

  task automatic wait_idle();
    logic [15:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(8'h02, status);
      tries++;
    end while (status[9] && tries < 100);
    expect_true(!status[9], "tbl_busy never cleared");
  endtask

  task automatic expect_request(int phase, logic [2:0] op, logic [4:0] row, logic [3:0] col,
                                logic [15:0] wdata);
    request_t entry;
    expect_true(bank_log[phase].size() == 1, $sformatf("bank %0d saw %0d requests", phase,
                                                       bank_log[phase].size()));
    if (bank_log[phase].size() > 0) begin
      entry = bank_log[phase].pop_front();
      expect_true(entry.op == op && entry.row == row && entry.col == col
                  && (op == 3'd2 || op == 3'd3 || entry.wdata == wdata),
                  $sformatf("bank %0d request op %0d row %0d col %0d data %h", phase, entry.op,
                            entry.row, entry.col, entry.wdata));
    end
    bank_log[phase].delete();
  endtask

  task automatic expect_no_requests();
    for (int p = 0; p < 4; p++) begin
      expect_true(bank_log[p].size() == 0, $sformatf("unexpected request at bank %0d", p));
      bank_log[p].delete();
    end
  endtask

  initial begin
    logic [7:0]  bytes [8];
    logic [15:0] value;

    // ring reset: nothing comes out
    repeat (3) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h55;
    repeat (3) @(negedge ring_clk);
    expect_true(!ring_out_valid, "ring_out_valid high in reset");
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_srst = 1'b0;

    // a frame starting in the first cycle after reset is served
    expect_reg(8'h00, 16'h7031);

    // register reset values
    expect_reg(8'h01, 16'h0000);
    expect_reg(8'h02, 16'h0000);
    expect_reg(8'h04, 16'h0000);
    expect_reg(8'h08, 16'h0000);
    expect_reg(8'h09, 16'h0000);
    expect_reg(8'h0A, 16'h0000);
    expect_reg(8'h0B, 16'h0400);
    expect_reg(8'h10, 16'h0000);
    expect_reg(8'h11, 16'h0000);
    expect_reg(8'h14, 16'h0000);
    expect_reg(8'h15, 16'h0000);

    // read and write every RW register
    reg_write(8'h01, 16'hFAFB);
    expect_reg(8'h01, 16'h0AF3);
    reg_write(8'h01, 16'h0000);
    reg_write(8'h01, 16'h0A53);
    expect_reg(8'h01, 16'h0A53);
    repeat (3) @(posedge core_clk);
    expect_true(cal_en && tbl_en && mu_shift == 4'h5 && kp_shift == 4'hA,
                "CTRL fields not at the outputs");
    reg_write(8'h08, 16'h1357);
    reg_write(8'h09, 16'h9BDF);
    reg_write(8'h0A, 16'h2468);
    reg_write(8'h0B, 16'h0040);
    reg_write(8'h10, 16'hFFFF);
    reg_write(8'h11, 16'hC3A5);
    expect_reg(8'h08, 16'h1357);
    expect_reg(8'h09, 16'h9BDF);
    expect_reg(8'h0A, 16'h2468);
    expect_reg(8'h0B, 16'h0040);
    expect_reg(8'h10, 16'h31FF);
    expect_reg(8'h11, 16'hC3A5);
    expect_true(freq == 32'h9BDF1357 && ampl == 16'h2468 && settle == 16'h0040,
                "configuration not at the outputs");

    // read-only registers keep their values
    reg_write(8'h00, 16'h1111);
    reg_write(8'h04, 16'h2222);
    expect_reg(8'h00, 16'h7031);
    expect_reg(8'h04, 16'h0000);

    // unknown addresses read 0 and set the bad address bit
    foreach (bytes[i]) begin
      bytes[i] = 8'h00;
    end
    for (int address = 0; address < 256; address++) begin
      bit listed;
      listed = address inside {8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h10,
                               8'h11, 8'h12, 8'h13, 8'h14, 8'h15};
      reg_read(8'(address), value);
      expect_true(last_status[2] == !listed, $sformatf("address %h bad bit %0b", address,
                                                       last_status[2]));
      if (!listed) begin
        expect_true(value == 16'h0000, $sformatf("unknown address %h reads %h", address, value));
      end
    end
    reg_write(8'h30, 16'hFFFF);
    expect_true(last_status == 8'h05, "write to an unknown address: status not bad and served");
    expect_reg(8'h01, 16'h0A53);

    // status inputs and latency
    aligned = 1'b1;
    overflow = 1'b1;
    fail_lanes = 4'b1010;
    settled = 1'b1;
    latency = 8'd12;
    repeat (3) @(posedge ring_clk);
    expect_reg(8'h02, 16'h01A5);
    expect_reg(8'h04, 16'h000C);
    aligned = 1'b0;
    overflow = 1'b0;
    align_retry = 1'b1;
    underflow = 1'b1;
    fail_lanes = 4'b0101;
    settled = 1'b0;
    dp_active = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_reg(8'h02, 16'h045A);
    align_retry = 1'b0;
    underflow = 1'b0;
    fail_lanes = 4'b0000;
    dp_active = 1'b0;
    repeat (3) @(posedge ring_clk);
    expect_reg(8'h02, 16'h0000);

    // frames for other nodes pass unchanged and have no effect
    bytes = '{8'h3D, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    send_frame(bytes, 6, 1, 1'b0);
    bytes = '{8'h3B, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    send_frame(bytes, 6, 1, 1'b0);
    expect_true(response[3] == 8'h00 && response[5] == 8'h00, "frame for another node changed");
    expect_reg(8'h01, 16'h0A53);

    // cut frames are forwarded as far as they came and have no effect
    for (int count = 1; count <= 5; count++) begin
      bytes = '{NODE, 8'h01, 8'h0A, 8'h77, 8'h66, 8'h00, 8'h00, 8'h00};
      send_frame(bytes, count, 2, 1'b0);
      for (int i = 0; i < 8; i++) begin
        expect_true(response_valid[i] == (i < count), $sformatf("cut frame of %0d bytes", count));
      end
      expect_reg(8'h0A, 16'h2468);
    end

    // bytes after the sixth pass unchanged
    bytes = '{NODE, 8'h01, 8'h0A, 8'h12, 8'h34, 8'h00, 8'h3C, 8'h00};
    send_frame(bytes, 8, 1, 1'b1);
    expect_true(response[5] == 8'h01 && response[6] == 8'h3C && response[7] == 8'h00,
                "bytes after the sixth changed");
    expect_reg(8'h0A, 16'h1234);

    // table point write at phase 2, row 17, column 9, then a refused access
    reg_write(8'h01, 16'h0000);
    reg_write(8'h10, 16'h2119);
    reg_write(8'h11, 16'hBEEF);
    reg_write(8'h12, 16'h0001);
    expect_true(last_status == 8'h01, "point write not served");
    reg_read(8'h02, value);
    expect_true(value[9], "tbl_busy not set during an access");
    reg_write(8'h12, 16'h0002);
    expect_true(last_status == 8'h03, "access while busy not refused");
    wait_idle();
    expect_request(2, 3'd1, 5'd17, 4'd9, 16'hBEEF);
    expect_no_requests();
    expect_reg(8'h02, 16'h0800);
    expect_reg(8'h10, 16'h2119);
    reg_write(8'h02, 16'h0800);
    expect_reg(8'h02, 16'h0000);

    // point read at phase 1, word read at phase 3
    reg_write(8'h10, 16'h1052);
    reg_write(8'h12, 16'h0002);
    wait_idle();
    expect_request(1, 3'd2, 5'd5, 4'd2, 16'h0000);
    expect_reg(8'h14, 16'h0200 | 16'h005C);
    expect_reg(8'h15, 16'hA105);
    reg_write(8'h10, 16'h31F7);
    reg_write(8'h12, 16'h0003);
    wait_idle();
    expect_request(3, 3'd3, 5'd31, 4'd7, 16'h0000);
    expect_reg(8'h14, 16'h075C);
    expect_reg(8'h15, 16'hA31F);
    expect_reg(8'h10, 16'h31F7);

    // auto increment: column, then row, then phase
    reg_write(8'h10, 16'h0F0E);
    reg_write(8'h12, 16'h0103);
    wait_idle();
    expect_request(0, 3'd3, 5'd16, 4'd14, 16'h0000);
    expect_reg(8'h10, 16'h010F);
    reg_write(8'h12, 16'h0103);
    wait_idle();
    expect_request(0, 3'd3, 5'd16, 4'd15, 16'h0000);
    expect_reg(8'h10, 16'h0110);
    reg_write(8'h10, 16'h21FF);
    reg_write(8'h12, 16'h0102);
    wait_idle();
    expect_request(2, 3'd2, 5'd31, 4'd15, 16'h0000);
    expect_reg(8'h10, 16'h3000);
    reg_write(8'h10, 16'h31FF);
    reg_write(8'h12, 16'h0102);
    wait_idle();
    expect_request(3, 3'd2, 5'd31, 4'd15, 16'h0000);
    expect_reg(8'h10, 16'h0000);

    // write and go
    reg_write(8'h10, 16'h1234);
    reg_write(8'h13, 16'h4321);
    expect_true(last_status == 8'h01, "write and go not served");
    wait_idle();
    expect_request(1, 3'd1, 5'd3, 4'd4, 16'h4321);
    expect_reg(8'h11, 16'h4321);
    expect_reg(8'h10, 16'h1035);

    // a refused write and go changes nothing
    reg_write(8'h13, 16'h5555);
    reg_write(8'h13, 16'h6666);
    expect_true(last_status == 8'h03, "second write and go not refused");
    wait_idle();
    expect_request(1, 3'd1, 5'd3, 4'd5, 16'h5555);
    expect_no_requests();
    expect_reg(8'h11, 16'h5555);
    expect_reg(8'h10, 16'h1036);

    // a new access right at the end of one with a step starts from the stepped address
    for (int delay = 20; delay < 70; delay++) begin
      logic [7:0] second;
      bank_delay[0] = delay;
      reg_write(8'h02, 16'h0800);
      reg_write(8'h10, 16'h0000);
      reg_write(8'h13, 16'h0101);
      reg_write(8'h13, 16'h0202);
      second = last_status;
      wait_idle();
      expect_true(bank_log[0].size() == (second == 8'h01 ? 2 : 1), "requests at the step");
      if (bank_log[0].size() > 0) begin
        expect_true(bank_log[0][0].col == 4'd0, "first access column");
      end
      if (bank_log[0].size() > 1) begin
        expect_true(bank_log[0][1].col == 4'd1 && bank_log[0][1].wdata == 16'h0202,
                    $sformatf("delay %0d: second access at column %0d", delay,
                              bank_log[0][1].col));
      end
      bank_log[0].delete();
      expect_reg(8'h10, second == 8'h01 ? 16'h0002 : 16'h0001);
    end
    bank_delay[0] = 200;
    reg_write(8'h10, 16'h1036);
    reg_write(8'h11, 16'h5555);

    // unknown commands start nothing
    reg_write(8'h02, 16'h0800);
    reg_write(8'h12, 16'h0000);
    reg_write(8'h12, 16'h0105);
    reg_write(8'h12, 16'h0007);
    expect_true(last_status == 8'h01, "unknown command refused");
    repeat (20) @(posedge core_clk);
    expect_no_requests();
    expect_reg(8'h02, 16'h0000);
    expect_reg(8'h10, 16'h1036);

    // fill: all four banks, busy until the last acknowledge
    reg_write(8'h11, 16'h0F0F);
    reg_write(8'h12, 16'h0004);
    expect_true(last_status == 8'h01, "fill not served");
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      expect_request(p, 3'd4, 5'd3, 4'd6, 16'h0F0F);
    end
    expect_true(pulse_errors == 0, "request pulse longer than a cycle or sent to a busy bank");

    // fill refused while cal_en is set, point access allowed
    reg_write(8'h01, 16'h0001);
    reg_write(8'h12, 16'h0004);
    expect_true(last_status == 8'h03, "fill with cal_en not refused");
    reg_write(8'h12, 16'h0002);
    expect_true(last_status == 8'h01, "point read with cal_en refused");
    wait_idle();
    expect_request(1, 3'd2, 5'd3, 4'd6, 16'h0000);
    expect_no_requests();
    reg_write(8'h01, 16'h0000);
    reg_write(8'h02, 16'h0800);

    // dp_reset: refusals, request held back until the access has ended
    bank_delay[0] = 400;
    reg_write(8'h10, 16'h0000);
    reg_write(8'h12, 16'h0001);
    reg_write(8'h01, 16'h0004);
    expect_true(!dp_req, "dp_req raised during a table access");
    reg_write(8'h12, 16'h0002);
    expect_true(last_status == 8'h03, "access with dp_reset set not refused");
    wait_idle();
    @(posedge ring_clk);
    @(posedge ring_clk);
    expect_true(dp_req, "dp_req not raised after the access ended");
    expect_request(0, 3'd1, 5'd0, 4'd0, 16'h0F0F);
    dp_active = 1'b1;
    reg_write(8'h01, 16'h0000);
    expect_true(!dp_req, "dp_req not withdrawn");
    reg_write(8'h12, 16'h0002);
    expect_true(last_status == 8'h03, "access during dp_active not refused");
    dp_active = 1'b0;
    repeat (3) @(posedge ring_clk);
    reg_write(8'h12, 16'h0002);
    expect_true(last_status == 8'h01, "access after the datapath reset refused");
    wait_idle();
    expect_request(0, 3'd2, 5'd0, 4'd0, 16'h0000);
    expect_no_requests();
    bank_delay[0] = 200;

    // core reset during idle repeats nothing
    @(negedge core_clk);
    core_srst = 1'b1;
    repeat (10) @(negedge core_clk);
    core_srst = 1'b0;
    repeat (20) @(negedge core_clk);
    expect_no_requests();
    expect_reg(8'h14, 16'h0000);
    reg_write(8'h12, 16'h0001);
    wait_idle();
    expect_request(0, 3'd1, 5'd0, 4'd0, 16'h0F0F);

    // ring and core reset together in the middle of an access
    bank_delay[2] = 60;
    reg_write(8'h10, 16'h2000);
    reg_write(8'h12, 16'h0001);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_srst = 1'b1;
    repeat (100) @(negedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_srst = 1'b0;
    repeat (100) @(negedge core_clk);
    expect_request(2, 3'd1, 5'd0, 4'd0, 16'h0F0F);
    expect_no_requests();
    expect_reg(8'h02, 16'h0000);
    expect_reg(8'h01, 16'h0000);
    reg_write(8'h12, 16'h0002);
    wait_idle();
    expect_request(0, 3'd2, 5'd0, 4'd0, 16'h0000);

    expect_true(forward_errors == 0, $sformatf("%0d forwarding errors", forward_errors));
    expect_true(pulse_errors == 0, "request pulse longer than a cycle or sent to a busy bank");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
