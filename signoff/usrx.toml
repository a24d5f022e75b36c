include = ["signoff/usrx.limits.toml"]
design = "design.json"
patience = 4

# the routed layout of record after two ECO rounds and the final ECO stage, each on
# sign-off's extraction of the layout before it
[vars]
variant = "verdict_final"

[files]
synth = "build/flow/results/ihp-sg13g2/usrx/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/usrx/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/usrx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/usrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/usrx_shift.sdc"]

# the hand-off LEF and Liberty models in views/ equal those that make handoff
# builds from this layout (make views copies them)
[[rebuilt]]
committed = "views/usrx.lef"
built = "build/handoff/usrx.lef"

[[rebuilt]]
committed = "views/usrx_*.lib"
built = "build/handoff/usrx_*.lib"

# counter snapshots on idle ports, one ONU right after another; the design's
# bench entry holds twelve runs at most
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=snapshots"]

# a full queue of port 0 while port 1's grants arrive, and a tenth port 0 grant dropped
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=intake_ports"]

# grants whose bursts do not come, each followed by the next ONU at the least distance,
# and one ONU granted at the same start in two frames in a row, the later grant
# queued behind the earlier one
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=missing_burst"]

# COUNTER_SELECT and MBIST_CONTROL writes caught by rst_n 2 to 11 clk cycles after
# their setup phase with both toggle values, and MBIST starts at seven clk phases
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=core_reset_apb"]

# presetn alone at the launch of a configuration load and in each pclk cycle of
# a snapshot request, each followed by the reload, a STATUS read and a counter read
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=preset_handshake"]

# MBIST starts while bursts with open frames are in flight on both ports
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=mbist_traffic"]

# MAX_FRAME written, and presetn raised, while a burst is on its way through the core
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=max_frame_burst"]

# fragments left open inside codewords that fail later: one alone, one before an
# uncorrectable header, two in one codeword (the later one on the deferred byte),
# one on the deferred byte after a finished frame, early in the codeword and next
# to its closing word, one in each of two failing codewords that meet at their
# boundary, random fragments over a few Port-IDs with failing codewords, and on
# port 1 a fragment held in a passing codeword ahead of a failing one in the same
# burst, and a fragment on the deferred byte after a finished frame
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=fragment_codeword"]

# grants whose bursts do not come ahead of a burst whose window rises on time or up
# to two words early, and ONUs up to 8 bytes late whose next grant has no burst
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=window_choice"]

# on port 1, windows exactly 5 bytes ahead of the latest point, split between an early rise by
# the PHY and an early send by the ONU, behind none, one or two grants whose bursts do
# not come, ONUs 8 bytes late whose next grant has no burst, a few of each across
# the end of a frame, and windows that take the third of five waiting entries while a
# later grant is pushed
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=window_lead"]

# two, three and 39 frames left open in one failing codeword, frames left open in a
# burst's last codeword, pending contexts read again after later points with the
# next header on the same Port-ID or on the same bank, and contexts resolved by the scrub
[[extra_bench]]
top = "usrx_tb"
files = ["tb/usrx_tb.sv"]
plusargs = ["+test=fragment_frames"]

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

# scan ports in func, at half a clk period as in the flow
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 24 bits, so the top byte of a write is ignored"

[[allow]]
what = "constant_output"
names = ["gem0_port_id[10]", "gem0_port_id[11]", "gem1_port_id[10]", "gem1_port_id[11]"]
reason = "frames with a Port-ID above 1023 are discarded, so bits 11 and 10 of an output Port-ID are always 0 (interface, section GEM output)"

# handshake toggles and status flags
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_cdc.acknowledge_toggle", "u_cdc.response_ok", "u_cdc.snap_wait", "u_cdc.config_loaded", "u_cdc.core_ready", "u_mbist.mbist_done", "u_mbist.mbist_running", "u_port0.u_frame.up", "u_port1.u_frame.up"]
reason = "each passes through a two-stage usrx_sync; the toggles carry the request and acknowledge, the flags are levels, and pclk reads response_ok only a cycle after the acknowledge it changed with"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through usrx_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through usrx_reset_sync"

# data held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data", "u_apb.request_kind", "u_apb.request_phase"]
reason = "reset by neither reset and loaded in pclk only at a launch, which waits until the synchronized acknowledge equals the toggle, snap_wait is low and 15 cycles have passed since presetn, so held while clk may take them; taken in clk only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_port0.u_counters.snap_word", "u_port1.u_counters.snap_word", "u_port0.u_counters.snap_events", "u_port1.u_counters.snap_events"]
reason = "reset by neither reset and loaded in clk only by a snapshot read, which needs the next request, so held from the acknowledge until pclk has taken them; taken in pclk a cycle after the synchronized acknowledge changes, with the synchronized response_ok high"

[[crossing]]
scheme = "qualified"
from = ["u_port0.u_delay.u_delay_ram0.u_collar.bist_fail", "u_port0.u_delay.u_delay_ram1.u_collar.bist_fail", "u_port1.u_delay.u_delay_ram0.u_collar.bist_fail", "u_port1.u_delay.u_delay_ram1.u_collar.bist_fail", "u_port0.u_gem.u_context_ram0.u_collar.bist_fail", "u_port0.u_gem.u_context_ram1.u_collar.bist_fail", "u_port1.u_gem.u_context_ram0.u_collar.bist_fail", "u_port1.u_gem.u_context_ram1.u_collar.bist_fail", "u_port0.u_counters.u_counter_ram.u_collar.bist_fail", "u_port1.u_counters.u_counter_ram.u_collar.bist_fail"]
reason = "static while MBIST done is high, and taken in pclk when the synchronized done rises"

# Over 10,000 cells the tool leaves the kit's extra rules out, at a release too.
# They and the density rules were run once on frame_eco2 (runs/2026-12-21-release.rst).
[decks]
extra_rules = false
