include = ["signoff/usrx.limits.toml", "flow/usrx.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/usrx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/usrx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/usrx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/usrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/usrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# clocks, resets and test pins in both modes
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports keep their functional budgets in shift
[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bwmap_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "gem*"
modes = ["shift"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dba*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow; the RTL declares the ports and ties scan_out low"
