# tarazed_llr ECO 1: sign-off configuration
include = "signoff/tarazed_llr.limits.toml"
name = "tarazed_llr-eco1"
# the patched copy that `make eco1-tree` applies eco/eco1.patch to
design = "build/eco1/design.json"
# The port audit traces each of the 4,363 port bits alone, over half an hour a mode, and more on
# a loaded machine, so every time-out is raised.
patience = 6
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/eco1/synth/tarazed_llr.v"
def = "build/flow/results/asap7/tarazed_llr/eco1/6_final.def"
gds = "build/flow/results/asap7/tarazed_llr/eco1/6_final.gds"

# the routed layout of release 1.0, which the ECO changes
[frozen]
start = "build/flow/results/asap7/tarazed_llr/base/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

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

# ECO targets on the frozen check's figures
# Every cell of release 1.0 keeps its place, so the change needs no new placement of the rest.
[[goal]]
figure = "cells_moved"
max = 0

# No cell of release 1.0 is taken out; fill that the new cells displace does not count.
[[goal]]
figure = "cells_removed"
max = 0

# The change itself takes 344 gates, each printed by eco/eco1.tcl; the timing ECO adds delay cells only
# where an endpoint would fall under the hold margin or release 1.0's hold at TT, a few at most.
[[goal]]
figure = "cells_added"
max = 360

# Threshold swaps of the timing ECO, in the same footprint and place.
[[goal]]
figure = "cells_resized"
max = 40

# Each new gate brings its output net, and each tapped or moved pin reroutes its net whole, so the nets
# rerouted stay within three for each cell added.
[[goal]]
figure = "nets_rerouted_per_cell_added"
value = "nets_rerouted / cells_added"
max = 3.0
