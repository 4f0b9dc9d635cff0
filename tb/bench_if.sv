// bench pins and ring log
interface bench_if;
  import pwlc_tb_pkg::*;

  localparam int LOG = 1024;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_valid;

  int cycle = 0;
  logic [8:0] sent [LOG];
  logic [8:0] seen [LOG];
  int sent_position [LOG];
  real taken_at [LOG];
  bit check_forward = 1'b0;
  bit expect_quiet = 1'b0;

  // the byte taken at edge c is forwarded for edge c + 2
  function automatic void check_forwarded(int c);
    logic [8:0] taken;
    logic [8:0] passed;
    int position;
    int start;
    logic [7:0] node;
    logic [7:0] command;
    bit exempt;
    taken = sent[c % LOG];
    passed = seen[(c + 2) % LOG];
    position = sent_position[c % LOG];
    if (taken[8] != passed[8]) begin
      fail($sformatf("ring: valid taken at cycle %0d as %0b forwarded as %0b", c, taken[8], passed[8]));
      return;
    end
    if (!taken[8])
      return;
    start = c - position;
    node = sent[start % LOG][7:0];
    command = (position >= 1) ? sent[(start + 1) % LOG][7:0] : 8'h00;
    exempt = (node == NODE) && ((position == 5) || ((position == 3 || position == 4) && !command[0]));
    if (!exempt && taken[7:0] != passed[7:0])
      fail($sformatf("ring: byte %0d of a frame for node %02h changed from %02h to %02h", position, node, taken[7:0], passed[7:0]));
  endfunction

  // ring log, one entry per rising edge
  always @(posedge ring_clk) begin
    int slot;
    int prior;
    slot = (cycle + 1) % LOG;
    prior = cycle % LOG;
    sent[slot] = {ring_in_valid, ring_in_data};
    seen[slot] = {ring_out_valid, ring_out_data};
    taken_at[slot] = $realtime;
    if (!ring_in_valid)
      sent_position[slot] = -1;
    else if (cycle > 0 && sent[prior][8])
      sent_position[slot] = sent_position[prior] + 1;
    else
      sent_position[slot] = 0;
    if (expect_quiet && ring_out_valid)
      fail("ring: the node forwards while its domain is in reset");
    if (check_forward && cycle + 1 > 2)
      check_forwarded(cycle - 1);
    cycle++;
  end

endinterface
