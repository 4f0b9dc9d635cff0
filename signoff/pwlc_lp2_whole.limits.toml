# pwlc limits from the specification, for the second low-power respin over the whole workload run
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

# signals up to Metal5, grid up to TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, 140 MHz and 25 MHz; setup uncertainty 3% of the period
[[timing.clock]]
name = ["core_clk", "fclk0", "fclk1", "fclk2", "fclk3"]
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = ["core_clk", "fclk0", "fclk1", "fclk2", "fclk3", "ring_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# converter lanes, valid 1.3 ns before to 1.3 ns after the fclk edge at the pins
[[timing.port]]
name = ["lane0_data", "lane1_data", "lane2_data", "lane3_data"]
modes = ["func"]
input_ns = [1.3, 5.8428]
against = "pin"

# decimation filter
[[timing.port]]
name = ["dec_data0", "dec_data1", "dec_data2", "dec_data3", "dec_valid"]
modes = ["func"]
output_ns = [0.0, 3.2]

# register ring
[[timing.port]]
name = ["ring_in_data", "ring_in_valid"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_valid"]
modes = ["func"]
output_ns = [0.0, 20.0]

# scan ports idle in functional mode, half a period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.5714]
output_ns = [0.0, 3.5714]

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and latency from the bench's workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# eight 256x32 two-port SRAMs
[[goal]]
figure = "macro_area_um2"
min = 770000

# outline frozen with the RTL: 1,339.2 x 2,142.72 um, 1.6:1, long edges west
# and east, from 52% utilization of the core less the keep-out (cells 658,979
# um2 without fill, macros 770,133 um2, routed layout of the frozen RTL)
[[goal]]
figure = "die_area_um2"
min = 2864000
max = 2875000

# power over the whole workload run at most release 1.6's 45.184 mW plus 5%
[[goal]]
figure = "power_mw"
max = 47.44
