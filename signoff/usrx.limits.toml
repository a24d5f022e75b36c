kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bwmap_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "gem*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dba*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_line_mbps"
min = 1244

[[goal]]
figure = "bench_latency_cycles"
max = 240

# outline at RTL freeze: 2,514.72 x 1,583.82 um, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3990000

# supply taps fixed by the chip grid: three on the north edge, two on the south
[power]
sources.VDD = [["TopMetal2", 419.040, 1561.480], ["TopMetal2", 1257.120, 1561.480], ["TopMetal2", 2095.200, 1561.480], ["TopMetal2", 838.080, 22.340], ["TopMetal2", 1676.160, 22.340]]
sources.VSS = [["TopMetal2", 449.040, 1536.480], ["TopMetal2", 1287.120, 1536.480], ["TopMetal2", 2125.200, 1536.480], ["TopMetal2", 868.080, 47.340], ["TopMetal2", 1706.160, 47.340]]
