# tarazed_llr release 1.3, area and power recovery: sign-off configuration
include = ["signoff/tarazed_llr.limits.toml", "signoff/tarazed_llr_recover.removed.toml"]
name = "tarazed_llr-recover"
# release 1.2's RTL, the patched copy that `make eco1-tree` applies eco/eco1.patch to
design = "build/eco1/design.json"
# The port audit traces each of the 4,363 port bits alone, over half an hour a mode, and more on
# a loaded machine, so every time-out is raised.
patience = 6
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco1/synth/tarazed_llr.v"
def = "build/flow/results/asap7/tarazed_llr/recover/6_final.def"
gds = "build/flow/results/asap7/tarazed_llr/recover/6_final.gds"

# the routed layout of release 1.2, which the recovery changes
# The cells that the recovery takes out are listed under except, in the included file that
# scripts/removed_cells.py writes.
[frozen]
start = "build/flow/results/asap7/tarazed_llr/eco1/6_final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# reset pins into their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer"

# functional ports in shift mode, on shift_clk
[[timing.port]]
name = ["mac_*", "pcs_*", "fec_*", "s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan enable in shift mode, on shift_clk
# scan_en is timed at the clock gates' SE pins in shift mode, with the scan pins' budget.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# scan ports in functional mode, held by case analysis
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# cells and pins that the structure check would otherwise flag
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and cfg_clk flops, so that shift holds across the two trees"

[[allow]]
what = "constant_output"
names = ["mac_rx_eop_prev[1]"]
reason = "only the first slot can carry an end whose last byte left on the previous beat; the port keeps one bit per slot as the interface defines"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are word-aligned, so the two low address bits are ignored, and the protection bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a writable bit above bit 15, and a counter clears on any write with a strobe set"

# recovery targets
# Every cell that stays keeps its place, and the only new cells are round 5's two buffers on a long net
# of the worst TT path and the post-route ECO's few delay cells where routing left an endpoint under the
# recovery's hold floor.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 30

# No margin is given away: each scene keeps release 1.2's worst setup slack (run 024).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0527

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.1971

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.2412

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.2822

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.3485

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.3848

# Every hold path keeps release 1.2's worst hold slack, 8.2 ps at FF in both modes (run 024).
[[goal]]
figure = "hold_slack_ns"
min = 0.0082

# Area and power come down by what the recovery's table gives (run 025). Release 1.2 has 9,861.0 um2,
# 1.1899 mW of leakage and 102.23 mW at TT. The stage takes out 160 um2 of delay cells and 135 um2 in
# smaller cells, and the table gives 0.55 mW to the changed cells; the goals keep some of it in hand for
# the post-route ECO's delay cells and the cells that go one threshold lower.
[[goal]]
figure = "cell_area_um2"
max = 9600.0

[[goal]]
figure = "leakage_power_mw"
max = 1.1890

[[goal]]
figure = "power_mw"
max = 101.95
