// pwlc: piecewise-linear corrector of the four-way interleaved converter
module pwlc #(
  parameter int FRAC_W = 5
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        fclk0,
  input  logic        fclk1,
  input  logic        fclk2,
  input  logic        fclk3,
  input  logic [11:0] lane0_data,
  input  logic [11:0] lane1_data,
  input  logic [11:0] lane2_data,
  input  logic [11:0] lane3_data,

  output logic [13:0] dec_data0,
  output logic [13:0] dec_data1,
  output logic [13:0] dec_data2,
  output logic [13:0] dec_data3,
  output logic        dec_valid,

  input  logic        ring_clk,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  localparam int F = FRAC_W;

  // resets
  logic       core_srst;
  logic       dp_srst;
  logic       dp_hold;
  logic       dp_active;
  logic       dp_idle;
  logic       dp_req;
  logic [3:0] lane_rst_n;
  logic       ring_rst_n;

  // lanes and alignment
  logic [3:0]  fclk;
  logic [47:0] lane_data;
  logic [15:0] level;
  logic [47:0] sample;
  logic        arm;
  logic        flush;
  logic        rd_en;
  logic        sample_valid;
  logic        aligned;
  logic        align_retry;
  logic        overflow;
  logic        underflow;
  logic [3:0]  fail_lanes;
  logic [7:0]  latency;

  // index to banks, interpolators and updater
  logic [31:0]    addr_even;
  logic [31:0]    addr_odd;
  logic [3:0]     lo_odd;
  logic [3:0]     clamp_row;
  logic [19:0]    row;
  logic [15:0]    col;
  logic [4*F-1:0] fa;
  logic [4*F-1:0] fs;
  logic [47:0]    x;
  logic [3:0]     index_valid;

  // banks to interpolators
  logic [31:0] base_o0;
  logic [31:0] base_g0;
  logic [31:0] base_o1;
  logic [31:0] base_g1;
  logic [35:0] diff_o0;
  logic [35:0] diff_g0;
  logic [35:0] diff_o1;
  logic [35:0] diff_g1;

  // interpolators
  logic [55:0] y;
  logic [3:0]  y_valid;

  // updater to banks
  logic [3:0]  upd_req;
  logic        upd_even_en;
  logic        upd_odd_en;
  logic [3:0]  upd_even_addr;
  logic [3:0]  upd_odd_addr;
  logic [3:0]  upd_col;
  logic [35:0] upd_even_delta;
  logic [35:0] upd_odd_delta;
  logic        settled;

  // ring control and table handshake
  logic        cal_en;
  logic        tbl_en;
  logic [3:0]  mu_shift;
  logic [3:0]  kp_shift;
  logic [31:0] freq;
  logic [15:0] ampl;
  logic [15:0] settle;
  logic [3:0]  host_req;
  logic [2:0]  host_op;
  logic [4:0]  host_row;
  logic [3:0]  host_col;
  logic [15:0] host_wdata;
  logic [3:0]  host_ack;
  logic [127:0] host_rdata;
  logic [3:0]  bank_idle;

  assign fclk = {fclk3, fclk2, fclk1, fclk0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};

  pwlc_reset u_reset (
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .core_clk   (core_clk),
    .fclk       (fclk),
    .ring_clk   (ring_clk),
    .dp_req     (dp_req),
    .dp_idle    (dp_idle),
    .core_srst  (core_srst),
    .dp_srst    (dp_srst),
    .dp_hold    (dp_hold),
    .dp_active  (dp_active),
    .lane_rst_n (lane_rst_n),
    .ring_rst_n (ring_rst_n)
  );

  // phase 0
  pwlc_lane u_lane0 (
    .fclk         (fclk[0]),
    .lane_rst_n   (lane_rst_n[0]),
    .lane_data    (lane_data[0 +: 12]),
    .scan_mode    (scan_mode),
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .arm          (arm),
    .flush        (flush),
    .rd_en        (rd_en),
    .level        (level[0 +: 4]),
    .sample       (sample[0 +: 12])
  );

  pwlc_index #(
    .PHASE  (0),
    .FRAC_W (F)
  ) u_index0 (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .load         (rd_en),
    .sample       (sample[0 +: 12]),
    .prev_sample  (sample[36 +: 12]),
    .sample_valid (sample_valid),
    .addr_even    (addr_even[0 +: 8]),
    .addr_odd     (addr_odd[0 +: 8]),
    .lo_odd       (lo_odd[0]),
    .clamp_row    (clamp_row[0]),
    .row          (row[0 +: 5]),
    .col          (col[0 +: 4]),
    .fa           (fa[F*0 +: F]),
    .fs           (fs[F*0 +: F]),
    .x            (x[0 +: 12]),
    .valid        (index_valid[0])
  );

  pwlc_bank #(
    .PHASE (0)
  ) u_bank0 (
    .core_clk      (core_clk),
    .dp_srst       (dp_srst),
    .addr_even     (addr_even[0 +: 8]),
    .addr_odd      (addr_odd[0 +: 8]),
    .lo_odd        (lo_odd[0]),
    .clamp_row     (clamp_row[0]),
    .base_o0       (base_o0[0 +: 8]),
    .base_g0       (base_g0[0 +: 8]),
    .base_o1       (base_o1[0 +: 8]),
    .base_g1       (base_g1[0 +: 8]),
    .diff_o0       (diff_o0[0 +: 9]),
    .diff_g0       (diff_g0[0 +: 9]),
    .diff_o1       (diff_o1[0 +: 9]),
    .diff_g1       (diff_g1[0 +: 9]),
    .hold          (dp_hold),
    .upd_req       (upd_req[0]),
    .upd_even_en   (upd_even_en),
    .upd_odd_en    (upd_odd_en),
    .upd_even_addr (upd_even_addr),
    .upd_odd_addr  (upd_odd_addr),
    .upd_col       (upd_col),
    .upd_even_delta(upd_even_delta),
    .upd_odd_delta (upd_odd_delta),
    .host_req      (host_req[0]),
    .host_op       (host_op),
    .host_row      (host_row),
    .host_col      (host_col),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack[0]),
    .host_rdata    (host_rdata[0 +: 32]),
    .idle          (bank_idle[0])
  );

  pwlc_interp #(
    .FRAC_W (F)
  ) u_interp0 (
    .core_clk (core_clk),
    .dp_srst  (dp_srst),
    .base_o0  (base_o0[0 +: 8]),
    .base_g0  (base_g0[0 +: 8]),
    .base_o1  (base_o1[0 +: 8]),
    .base_g1  (base_g1[0 +: 8]),
    .diff_o0  (diff_o0[0 +: 9]),
    .diff_g0  (diff_g0[0 +: 9]),
    .diff_o1  (diff_o1[0 +: 9]),
    .diff_g1  (diff_g1[0 +: 9]),
    .fa       (fa[F*0 +: F]),
    .fs       (fs[F*0 +: F]),
    .x        (x[0 +: 12]),
    .valid    (index_valid[0]),
    .y        (y[0 +: 14]),
    .y_valid  (y_valid[0])
  );

  // phase 1
  pwlc_lane u_lane1 (
    .fclk         (fclk[1]),
    .lane_rst_n   (lane_rst_n[1]),
    .lane_data    (lane_data[12 +: 12]),
    .scan_mode    (scan_mode),
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .arm          (arm),
    .flush        (flush),
    .rd_en        (rd_en),
    .level        (level[4 +: 4]),
    .sample       (sample[12 +: 12])
  );

  pwlc_index #(
    .PHASE  (1),
    .FRAC_W (F)
  ) u_index1 (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .load         (rd_en),
    .sample       (sample[12 +: 12]),
    .prev_sample  (sample[0 +: 12]),
    .sample_valid (sample_valid),
    .addr_even    (addr_even[8 +: 8]),
    .addr_odd     (addr_odd[8 +: 8]),
    .lo_odd       (lo_odd[1]),
    .clamp_row    (clamp_row[1]),
    .row          (row[5 +: 5]),
    .col          (col[4 +: 4]),
    .fa           (fa[F*1 +: F]),
    .fs           (fs[F*1 +: F]),
    .x            (x[12 +: 12]),
    .valid        (index_valid[1])
  );

  pwlc_bank #(
    .PHASE (1)
  ) u_bank1 (
    .core_clk      (core_clk),
    .dp_srst       (dp_srst),
    .addr_even     (addr_even[8 +: 8]),
    .addr_odd      (addr_odd[8 +: 8]),
    .lo_odd        (lo_odd[1]),
    .clamp_row     (clamp_row[1]),
    .base_o0       (base_o0[8 +: 8]),
    .base_g0       (base_g0[8 +: 8]),
    .base_o1       (base_o1[8 +: 8]),
    .base_g1       (base_g1[8 +: 8]),
    .diff_o0       (diff_o0[9 +: 9]),
    .diff_g0       (diff_g0[9 +: 9]),
    .diff_o1       (diff_o1[9 +: 9]),
    .diff_g1       (diff_g1[9 +: 9]),
    .hold          (dp_hold),
    .upd_req       (upd_req[1]),
    .upd_even_en   (upd_even_en),
    .upd_odd_en    (upd_odd_en),
    .upd_even_addr (upd_even_addr),
    .upd_odd_addr  (upd_odd_addr),
    .upd_col       (upd_col),
    .upd_even_delta(upd_even_delta),
    .upd_odd_delta (upd_odd_delta),
    .host_req      (host_req[1]),
    .host_op       (host_op),
    .host_row      (host_row),
    .host_col      (host_col),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack[1]),
    .host_rdata    (host_rdata[32 +: 32]),
    .idle          (bank_idle[1])
  );

  pwlc_interp #(
    .FRAC_W (F)
  ) u_interp1 (
    .core_clk (core_clk),
    .dp_srst  (dp_srst),
    .base_o0  (base_o0[8 +: 8]),
    .base_g0  (base_g0[8 +: 8]),
    .base_o1  (base_o1[8 +: 8]),
    .base_g1  (base_g1[8 +: 8]),
    .diff_o0  (diff_o0[9 +: 9]),
    .diff_g0  (diff_g0[9 +: 9]),
    .diff_o1  (diff_o1[9 +: 9]),
    .diff_g1  (diff_g1[9 +: 9]),
    .fa       (fa[F*1 +: F]),
    .fs       (fs[F*1 +: F]),
    .x        (x[12 +: 12]),
    .valid    (index_valid[1]),
    .y        (y[14 +: 14]),
    .y_valid  (y_valid[1])
  );

  // phase 2
  pwlc_lane u_lane2 (
    .fclk         (fclk[2]),
    .lane_rst_n   (lane_rst_n[2]),
    .lane_data    (lane_data[24 +: 12]),
    .scan_mode    (scan_mode),
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .arm          (arm),
    .flush        (flush),
    .rd_en        (rd_en),
    .level        (level[8 +: 4]),
    .sample       (sample[24 +: 12])
  );

  pwlc_index #(
    .PHASE  (2),
    .FRAC_W (F)
  ) u_index2 (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .load         (rd_en),
    .sample       (sample[24 +: 12]),
    .prev_sample  (sample[12 +: 12]),
    .sample_valid (sample_valid),
    .addr_even    (addr_even[16 +: 8]),
    .addr_odd     (addr_odd[16 +: 8]),
    .lo_odd       (lo_odd[2]),
    .clamp_row    (clamp_row[2]),
    .row          (row[10 +: 5]),
    .col          (col[8 +: 4]),
    .fa           (fa[F*2 +: F]),
    .fs           (fs[F*2 +: F]),
    .x            (x[24 +: 12]),
    .valid        (index_valid[2])
  );

  pwlc_bank #(
    .PHASE (2)
  ) u_bank2 (
    .core_clk      (core_clk),
    .dp_srst       (dp_srst),
    .addr_even     (addr_even[16 +: 8]),
    .addr_odd      (addr_odd[16 +: 8]),
    .lo_odd        (lo_odd[2]),
    .clamp_row     (clamp_row[2]),
    .base_o0       (base_o0[16 +: 8]),
    .base_g0       (base_g0[16 +: 8]),
    .base_o1       (base_o1[16 +: 8]),
    .base_g1       (base_g1[16 +: 8]),
    .diff_o0       (diff_o0[18 +: 9]),
    .diff_g0       (diff_g0[18 +: 9]),
    .diff_o1       (diff_o1[18 +: 9]),
    .diff_g1       (diff_g1[18 +: 9]),
    .hold          (dp_hold),
    .upd_req       (upd_req[2]),
    .upd_even_en   (upd_even_en),
    .upd_odd_en    (upd_odd_en),
    .upd_even_addr (upd_even_addr),
    .upd_odd_addr  (upd_odd_addr),
    .upd_col       (upd_col),
    .upd_even_delta(upd_even_delta),
    .upd_odd_delta (upd_odd_delta),
    .host_req      (host_req[2]),
    .host_op       (host_op),
    .host_row      (host_row),
    .host_col      (host_col),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack[2]),
    .host_rdata    (host_rdata[64 +: 32]),
    .idle          (bank_idle[2])
  );

  pwlc_interp #(
    .FRAC_W (F)
  ) u_interp2 (
    .core_clk (core_clk),
    .dp_srst  (dp_srst),
    .base_o0  (base_o0[16 +: 8]),
    .base_g0  (base_g0[16 +: 8]),
    .base_o1  (base_o1[16 +: 8]),
    .base_g1  (base_g1[16 +: 8]),
    .diff_o0  (diff_o0[18 +: 9]),
    .diff_g0  (diff_g0[18 +: 9]),
    .diff_o1  (diff_o1[18 +: 9]),
    .diff_g1  (diff_g1[18 +: 9]),
    .fa       (fa[F*2 +: F]),
    .fs       (fs[F*2 +: F]),
    .x        (x[24 +: 12]),
    .valid    (index_valid[2]),
    .y        (y[28 +: 14]),
    .y_valid  (y_valid[2])
  );

  // phase 3
  pwlc_lane u_lane3 (
    .fclk         (fclk[3]),
    .lane_rst_n   (lane_rst_n[3]),
    .lane_data    (lane_data[36 +: 12]),
    .scan_mode    (scan_mode),
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .arm          (arm),
    .flush        (flush),
    .rd_en        (rd_en),
    .level        (level[12 +: 4]),
    .sample       (sample[36 +: 12])
  );

  pwlc_index #(
    .PHASE  (3),
    .FRAC_W (F)
  ) u_index3 (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .load         (rd_en),
    .sample       (sample[36 +: 12]),
    .prev_sample  (sample[24 +: 12]),
    .sample_valid (sample_valid),
    .addr_even    (addr_even[24 +: 8]),
    .addr_odd     (addr_odd[24 +: 8]),
    .lo_odd       (lo_odd[3]),
    .clamp_row    (clamp_row[3]),
    .row          (row[15 +: 5]),
    .col          (col[12 +: 4]),
    .fa           (fa[F*3 +: F]),
    .fs           (fs[F*3 +: F]),
    .x            (x[36 +: 12]),
    .valid        (index_valid[3])
  );

  pwlc_bank #(
    .PHASE (3)
  ) u_bank3 (
    .core_clk      (core_clk),
    .dp_srst       (dp_srst),
    .addr_even     (addr_even[24 +: 8]),
    .addr_odd      (addr_odd[24 +: 8]),
    .lo_odd        (lo_odd[3]),
    .clamp_row     (clamp_row[3]),
    .base_o0       (base_o0[24 +: 8]),
    .base_g0       (base_g0[24 +: 8]),
    .base_o1       (base_o1[24 +: 8]),
    .base_g1       (base_g1[24 +: 8]),
    .diff_o0       (diff_o0[27 +: 9]),
    .diff_g0       (diff_g0[27 +: 9]),
    .diff_o1       (diff_o1[27 +: 9]),
    .diff_g1       (diff_g1[27 +: 9]),
    .hold          (dp_hold),
    .upd_req       (upd_req[3]),
    .upd_even_en   (upd_even_en),
    .upd_odd_en    (upd_odd_en),
    .upd_even_addr (upd_even_addr),
    .upd_odd_addr  (upd_odd_addr),
    .upd_col       (upd_col),
    .upd_even_delta(upd_even_delta),
    .upd_odd_delta (upd_odd_delta),
    .host_req      (host_req[3]),
    .host_op       (host_op),
    .host_row      (host_row),
    .host_col      (host_col),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack[3]),
    .host_rdata    (host_rdata[96 +: 32]),
    .idle          (bank_idle[3])
  );

  pwlc_interp #(
    .FRAC_W (F)
  ) u_interp3 (
    .core_clk (core_clk),
    .dp_srst  (dp_srst),
    .base_o0  (base_o0[24 +: 8]),
    .base_g0  (base_g0[24 +: 8]),
    .base_o1  (base_o1[24 +: 8]),
    .base_g1  (base_g1[24 +: 8]),
    .diff_o0  (diff_o0[27 +: 9]),
    .diff_g0  (diff_g0[27 +: 9]),
    .diff_o1  (diff_o1[27 +: 9]),
    .diff_g1  (diff_g1[27 +: 9]),
    .fa       (fa[F*3 +: F]),
    .fs       (fs[F*3 +: F]),
    .x        (x[36 +: 12]),
    .valid    (index_valid[3]),
    .y        (y[42 +: 14]),
    .y_valid  (y_valid[3])
  );

  pwlc_align u_align (
    .core_clk     (core_clk),
    .dp_srst      (dp_srst),
    .level        (level),
    .dec_valid    (y_valid[0]),
    .arm          (arm),
    .flush        (flush),
    .rd_en        (rd_en),
    .sample_valid (sample_valid),
    .aligned      (aligned),
    .align_retry  (align_retry),
    .overflow     (overflow),
    .underflow    (underflow),
    .fail_lanes   (fail_lanes),
    .latency      (latency)
  );

  pwlc_updater #(
    .FRAC_W (F)
  ) u_updater (
    .core_clk       (core_clk),
    .dp_srst        (dp_srst),
    .cal_en         (cal_en),
    .tbl_en         (tbl_en),
    .mu_shift       (mu_shift),
    .kp_shift       (kp_shift),
    .freq           (freq),
    .ampl           (ampl),
    .settle         (settle),
    .row            (row),
    .col            (col),
    .fa             (fa),
    .fs             (fs),
    .x              (x),
    .index_valid    (index_valid[0]),
    .y              (y),
    .y_valid        (y_valid[0]),
    .hold           (dp_hold),
    .upd_req        (upd_req),
    .upd_even_en    (upd_even_en),
    .upd_odd_en     (upd_odd_en),
    .upd_even_addr  (upd_even_addr),
    .upd_odd_addr   (upd_odd_addr),
    .upd_col        (upd_col),
    .upd_even_delta (upd_even_delta),
    .upd_odd_delta  (upd_odd_delta),
    .settled        (settled)
  );

  assign dp_idle = &bank_idle;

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

  assign dec_data0 = y[13:0];
  assign dec_data1 = y[27:14];
  assign dec_data2 = y[41:28];
  assign dec_data3 = y[55:42];
  assign dec_valid = y_valid[0];

  // chains are stitched in the layout
  assign scan_out = '0;

  // fixed latency from the first FIFO read to the first output
  assert property (@(posedge core_clk) $rose(dec_valid) |-> $past(rd_en, 12) && !$past(rd_en, 13));

endmodule
