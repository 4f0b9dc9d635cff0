// Lane capture and clock-crossing FIFO.
// Every fclk edge loads the pin word into the capture flops. Once armed, the
// lane waits for the sync marker and from then on writes every word, marker
// first, into an 8-entry FIFO whose entries have their own clock gates. The
// write pointer crosses to core_clk in Gray code, and the core side reads one
// word per rd_en into the sample register.
module pwlc_lane (
  input  logic        fclk,
  input  logic        lane_rst_n,
  input  logic [11:0] lane_data,
  input  logic        scan_mode,
  input  logic        core_clk,
  input  logic        dp_srst,
  input  logic        arm,
  input  logic        flush,
  input  logic        rd_en,
  output logic [3:0]  level,
  output logic [11:0] sample
);

  localparam logic [11:0] MARKER = 12'h5A5;

  // pin capture
  logic [11:0] capture;

  always_ff @(posedge fclk) begin
    capture <= lane_data;
  end

  // marker detection
  logic armed;
  logic writing;
  logic write;

  sync_2ff u_arm_sync (
    .clk   (fclk),
    .rst_n (lane_rst_n),
    .d     (arm),
    .q     (armed)
  );

  assign write = armed & (writing | (capture == MARKER));

  always_ff @(posedge fclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= write;
    end
  end

  // write pointer
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] write_gray;

  assign write_ptr_next = write_ptr + {3'b0, write};

  always_ff @(posedge fclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // FIFO entries
  logic [95:0] entries;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [11:0] word;

    clock_gate u_gate (
      .clk     (fclk),
      .en      (write & (write_ptr[2:0] == 3'(i))),
      .test_en (scan_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= capture;
    end

    assign entries[12*i +: 12] = word;
  end

  // core side
  logic [3:0] gray_sync;
  logic [3:0] write_count;
  logic [3:0] read_ptr;

  sync_2ff #(
    .WIDTH (4)
  ) u_pointer_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (gray_sync)
  );

  assign write_count[3] = gray_sync[3];
  assign write_count[2] = ^gray_sync[3:2];
  assign write_count[1] = ^gray_sync[3:1];
  assign write_count[0] = ^gray_sync[3:0];

  assign level = write_count - read_ptr;

  always_ff @(posedge core_clk) begin
    if (dp_srst) begin
      read_ptr <= '0;
      sample <= '0;
    end else if (flush) begin
      read_ptr <= write_count;
    end else if (rd_en) begin
      read_ptr <= read_ptr + 4'd1;
      sample <= entries[12*read_ptr[2:0] +: 12];
    end
  end

endmodule
