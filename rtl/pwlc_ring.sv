// Register ring node and host table handshake.
// Every ring byte passes through an input and an output register, and a frame
// addressed to this node is executed when its status byte arrives, so that a
// frame cut short has no effect. A table access is handed to the core by a
// toggle with its fields held in ring registers. The core side pulses the
// bank requests, collects the acknowledges and toggles back.
module pwlc_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  output logic         cal_en,
  output logic         tbl_en,
  output logic [3:0]   mu_shift,
  output logic [3:0]   kp_shift,
  output logic [31:0]  freq,
  output logic [15:0]  ampl,
  output logic [15:0]  settle,
  output logic         dp_req,

  input  logic         aligned,
  input  logic         align_retry,
  input  logic         overflow,
  input  logic         underflow,
  input  logic [3:0]   fail_lanes,
  input  logic         settled,
  input  logic         dp_active,
  input  logic [7:0]   latency,

  input  logic         core_clk,
  input  logic         core_srst,
  output logic [3:0]   host_req,
  output logic [2:0]   host_op,
  output logic [4:0]   host_row,
  output logic [3:0]   host_col,
  output logic [15:0]  host_wdata,
  input  logic [3:0]   host_ack,
  input  logic [127:0] host_rdata
);

  localparam logic [7:0] NODE = 8'h3C;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_LATENCY      = 8'h04;
  localparam logic [7:0] REG_FREQ_LO      = 8'h08;
  localparam logic [7:0] REG_FREQ_HI      = 8'h09;
  localparam logic [7:0] REG_AMPL         = 8'h0A;
  localparam logic [7:0] REG_SETTLE       = 8'h0B;
  localparam logic [7:0] REG_TBL_ADDR     = 8'h10;
  localparam logic [7:0] REG_TBL_WDATA    = 8'h11;
  localparam logic [7:0] REG_TBL_CMD      = 8'h12;
  localparam logic [7:0] REG_TBL_WDATA_GO = 8'h13;
  localparam logic [7:0] REG_TBL_RDATA_LO = 8'h14;
  localparam logic [7:0] REG_TBL_RDATA_HI = 8'h15;

  localparam logic [15:0] BLOCK_ID = 16'h7031;

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL  = 3'd4;

  // byte pipeline
  logic [7:0] in_data;
  logic       in_valid;
  logic [7:0] out_data;
  logic       out_valid;
  logic [2:0] position;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      position <= '0;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
      if (!in_valid) begin
        position <= '0;
      end else if (position != 3'd6) begin
        position <= position + 3'd1;
      end
    end
  end

  // frame fields
  logic       selected;
  logic       write_frame;
  logic [7:0] reg_addr;
  logic [7:0] data_high;
  logic [7:0] data_low;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
      write_frame <= 1'b0;
      reg_addr <= '0;
      data_high <= '0;
      data_low <= '0;
    end else if (in_valid) begin
      case (position)
        3'd0: selected <= in_data == NODE;
        3'd1: write_frame <= in_data[0];
        3'd2: reg_addr <= in_data;
        3'd3: data_high <= in_data;
        3'd4: data_low <= in_data;
        default: ;
      endcase
    end
  end

  logic        status_byte;
  logic        commit;
  logic [15:0] write_data;

  assign status_byte = in_valid & selected & (position == 3'd5);
  assign commit = status_byte & write_frame;
  assign write_data = {data_high, data_low};

  // synchronized core status
  logic       status_aligned;
  logic       status_align_retry;
  logic       status_overflow;
  logic       status_underflow;
  logic [3:0] status_fail_lanes;
  logic       status_settled;
  logic       status_dp_active;

  sync_2ff #(
    .WIDTH (10)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({dp_active, settled, fail_lanes, underflow, overflow, align_retry, aligned}),
    .q     ({status_dp_active, status_settled, status_fail_lanes, status_underflow,
             status_overflow, status_align_retry, status_aligned})
  );

  // registers
  logic        ctrl_cal_en;
  logic        ctrl_tbl_en;
  logic        ctrl_dp_reset;
  logic [1:0]  tbl_phase;
  logic [4:0]  tbl_row;
  logic [3:0]  tbl_col;
  logic [15:0] tbl_wdata;
  logic        refused;
  logic [31:0] result;

  // table access request
  logic        request_toggle;
  logic        ack_sync;
  logic        transfer;
  logic        increment;
  logic        tbl_busy;
  logic [2:0]  request_op;
  logic [1:0]  request_phase;
  logic [4:0]  request_row;
  logic [3:0]  request_col;
  logic [15:0] request_wdata;

  logic        cmd_access;
  logic        go_access;
  logic        access;
  logic        refuse;
  logic        start;

  assign transfer = request_toggle ^ ack_sync;
  assign tbl_busy = transfer | increment;

  assign cmd_access = commit & (reg_addr == REG_TBL_CMD) & (write_data[2:0] != 3'd0)
                      & (write_data[2:0] <= OP_FILL);
  assign go_access = commit & (reg_addr == REG_TBL_WDATA_GO);
  assign access = cmd_access | go_access;
  assign refuse = access & (tbl_busy | ctrl_dp_reset | status_dp_active
                            | (cmd_access & (write_data[2:0] == OP_FILL) & ctrl_cal_en));
  assign start = access & ~refuse;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_cal_en <= 1'b0;
      ctrl_tbl_en <= 1'b0;
      ctrl_dp_reset <= 1'b0;
      mu_shift <= '0;
      kp_shift <= '0;
      freq <= '0;
      ampl <= '0;
      settle <= 16'h0400;
      tbl_wdata <= '0;
      refused <= 1'b0;
    end else begin
      if (commit) begin
        case (reg_addr)
          REG_CTRL: begin
            ctrl_cal_en <= write_data[0];
            ctrl_tbl_en <= write_data[1];
            ctrl_dp_reset <= write_data[2];
            mu_shift <= write_data[7:4];
            kp_shift <= write_data[11:8];
          end
          REG_FREQ_LO: freq[15:0] <= write_data;
          REG_FREQ_HI: freq[31:16] <= write_data;
          REG_AMPL: ampl <= write_data;
          REG_SETTLE: settle <= write_data;
          REG_TBL_WDATA: tbl_wdata <= write_data;
          default: ;
        endcase
      end
      if (go_access && start) begin
        tbl_wdata <= write_data;
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (commit && reg_addr == REG_STATUS && write_data[11]) begin
        refused <= 1'b0;
      end
    end
  end

  // TBL_ADDR steps column first, then row, then phase. A write of the
  // register in the cycle of a step wins over the step.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tbl_phase <= '0;
      tbl_row <= '0;
      tbl_col <= '0;
    end else if (commit && reg_addr == REG_TBL_ADDR) begin
      tbl_phase <= write_data[13:12];
      tbl_row <= write_data[8:4];
      tbl_col <= write_data[3:0];
    end else if (increment && !transfer) begin
      {tbl_phase, tbl_row, tbl_col} <= {tbl_phase, tbl_row, tbl_col} + 11'd1;
    end
  end

  // The address step counts as part of the access, so that a new access can
  // never start from the address before the step.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      increment <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
      increment <= go_access | write_data[8];
    end else if (!transfer) begin
      increment <= 1'b0;
    end
  end

  // The request fields have no reset, so that rst_n cannot change them under
  // a bank access that is still running in the core.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      request_op <= go_access ? OP_WRITE : write_data[2:0];
      request_phase <= tbl_phase;
      request_row <= tbl_row;
      request_col <= tbl_col;
      request_wdata <= go_access ? write_data : tbl_wdata;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dp_req <= 1'b0;
    end else begin
      dp_req <= ctrl_dp_reset & (dp_req | ~tbl_busy);
    end
  end

  // read data
  logic [15:0] read_value;
  logic        known;

  always_comb begin
    read_value = '0;
    known = 1'b1;
    case (reg_addr)
      REG_ID: read_value = BLOCK_ID;
      REG_CTRL: read_value = {4'b0, kp_shift, mu_shift, 1'b0, ctrl_dp_reset, ctrl_tbl_en,
                              ctrl_cal_en};
      REG_STATUS: read_value = {4'b0, refused, status_dp_active, tbl_busy, status_settled,
                                status_fail_lanes, status_underflow, status_overflow,
                                status_align_retry, status_aligned};
      REG_LATENCY: read_value = {8'b0, latency};
      REG_FREQ_LO: read_value = freq[15:0];
      REG_FREQ_HI: read_value = freq[31:16];
      REG_AMPL: read_value = ampl;
      REG_SETTLE: read_value = settle;
      REG_TBL_ADDR: read_value = {2'b0, tbl_phase, 3'b0, tbl_row, tbl_col};
      REG_TBL_WDATA: read_value = tbl_wdata;
      REG_TBL_CMD: read_value = '0;
      REG_TBL_WDATA_GO: read_value = '0;
      REG_TBL_RDATA_LO: read_value = result[15:0];
      REG_TBL_RDATA_HI: read_value = result[31:16];
      default: known = 1'b0;
    endcase
  end

  // outgoing byte
  logic [7:0] out_next;
  logic       read_frame;

  assign read_frame = in_valid & selected & ~write_frame;

  always_comb begin
    out_next = in_data;
    if (read_frame && position == 3'd3) begin
      out_next = read_value[15:8];
    end else if (read_frame && position == 3'd4) begin
      out_next = read_value[7:0];
    end else if (status_byte) begin
      out_next = in_data | {5'b0, ~known, refuse, 1'b1};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data <= out_next;
      out_valid <= in_valid;
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid;

  // acknowledge from the core
  logic ack_toggle;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // core side
  logic       request_sync;
  logic       request_seen;
  logic       last_seen;
  logic       request_new;
  logic [3:0] target;
  logic [3:0] awaiting;
  logic [3:0] remaining;
  logic       read_op;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_sync)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_enable_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({ctrl_tbl_en, ctrl_cal_en}),
    .q     ({tbl_en, cal_en})
  );

  assign host_op = request_op;
  assign host_row = request_row;
  assign host_col = request_col;
  assign host_wdata = request_wdata;

  assign request_new = request_seen ^ last_seen;
  assign target = (request_op == OP_FILL) ? 4'b1111 : 4'b0001 << request_phase;
  assign remaining = awaiting & ~host_ack;
  assign read_op = request_op[1] & ~request_op[2];

  // A toggle cleared by rst_n must not reach a bank ahead of the datapath
  // reset, so we give the request one stage more than the reset synchronizer.
  // While rst_n holds the core, the handshake follows the request so that no
  // access is repeated or lost.
  always_ff @(posedge core_clk) begin
    request_seen <= request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      last_seen <= request_seen;
      ack_toggle <= request_seen;
      awaiting <= '0;
      host_req <= '0;
      result <= '0;
    end else begin
      last_seen <= request_seen;
      host_req <= request_new ? target : 4'b0000;
      awaiting <= request_new ? target : remaining;
      if ((|awaiting) && !(|remaining)) begin
        ack_toggle <= ~ack_toggle;
      end
      if (read_op && (|(awaiting & host_ack))) begin
        result <= host_rdata[32*request_phase +: 32];
      end
    end
  end

endmodule
