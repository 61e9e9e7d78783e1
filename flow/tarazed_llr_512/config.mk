# Layout settings for tarazed_llr_512

# The derivative takes every setting of the released block that is not set again here.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export BLOCK_FLOW_DIR := $(FLOW_DIR)/tarazed_llr_512

# design
export DESIGN_NAME = tarazed_llr_512
export DESIGN_NICKNAME = tarazed_llr_512

# floorplan
# The outline comes from the derivative's first synthesis (49,621 cells): 8,743.1 um2 of cells in the scan
# netlist and 22,822.8 um2 of SRAMs at 46% make a core of 68,621 um2, 1.25 times as tall as wide, with the
# width rounded to whole sites (4,339) and the height to whole rows (1,085), and a 2.16 um margin.
export DIE_AREA = 0 0 238.626 297.270
export CORE_AREA = 2.16 2.16 236.466 295.110
export SRAM_CHANNEL = 10.0
export WEST_STRIP = 30.0
export FOOTPRINT_TCL = $(BLOCK_FLOW_DIR)/pins.tcl
# The RX pins take the top 80 um of each edge, a pin every 76 nm, near the released 71 nm.
export RX_PIN_SPAN = 80.0
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW_DIR)/macros.tcl
export PDN_TCL = $(BLOCK_FLOW_DIR)/pdn.tcl
export SRAM_GRID_HALO = 0.5
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/global_place_post.tcl

# placement
export PRE_RESIZE_TCL = $(BLOCK_FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(BLOCK_FLOW_DIR)/resize_post.tcl

# spare cells
# A group of spare gates and a scan flop, with its inputs tied low, stands at each point of a square grid
# of this pitch in um, over the rows outside the SRAM block and the port-rank strips.
export SPARE_PITCH = 14.0

# bank multiplexers and the read data corridor
# The read data of the CORRIDOR_PAIRS westernmost pairs runs east over the SRAM block on the layers
# CORRIDOR_LAYERS, at the height of each lane's PCS pins, and the other pairs' read data climbs to the TX
# band (macros.tcl, read_corridor.tcl). A multiplexer farther than CORRIDOR_REACH um from its capture rank
# drives its wire through a CORRIDOR_DRIVER beside it.
export CORRIDOR_PAIRS = 2
export CORRIDOR_LAYERS = M5-M7
export CORRIDOR_DRIVER = BUFx4_ASAP7_75t_R
export CORRIDOR_REACH = 130

# port ranks
# Global placement holds the registers behind the lane ports, and the gates before them, to boxes RANK_WIDTH
# um wide along their edge, at the height of their pins.
export RANK_WIDTH = 15.0

# T2 of the lowest lanes
# Global placement holds T2's register group 0 (lanes 0 and 1) in the west strip from the height of lane 2
# upwards, in a box sized for its cells at TX_RANK_DENSITY, so that its beat crosses the SRAM block above
# the read data of lanes 0 and 1 (tx_ranks.tcl). At the placement density of 0.5 the box left too few
# horizontal tracks for the 256 wires that enter and leave it (79 tracks over at global routing against 69
# at 0.25, beside the upper row).
export TX_RANK_T2 = 0 2
export TX_RANK_DENSITY = 0.25

# clock tree
# The sinks reach about 410 um from the clock pins, against 330 um in the released block, and an LVT tree
# took the latest registers to 351 ps at SS. SLVT buffers are about a seventh faster.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(BLOCK_FLOW_DIR)/cts_pre.tcl
# Down to CLOCK_BALANCE_DEPTH levels of the core_clk tree, each branch is delayed at its input until
# the mean arrival of its registers meets its latest sibling's, where that takes CLOCK_BALANCE_STEP ps
# or more.
export CLOCK_BALANCE_TCL = $(BLOCK_FLOW_DIR)/clock_balance.tcl
export CLOCK_BALANCE_DEPTH = 6
export CLOCK_BALANCE_STEP = 6
# Each clock gate drives registers within CLOCK_GATE_SPAN um of one another, a copy of the gate for each
# group of at least CLOCK_GATE_GROUP registers.
export CLOCK_GATE_SPAN = 40
export CLOCK_GATE_GROUP = 8

# The hook runs the released one with its timing repair held to setup, since hold is repaired on global
# routes, with the balance above and the SRAMs on a branch of their own (sram_branch.tcl). Its trunk
# has a buffer every SRAM_TRUNK_STEP um. The SRAMs are aimed a little early, since the trim below can
# delay an SRAM clock by any amount but speed it up only by a size or two.
export POST_CTS_TCL = $(BLOCK_FLOW_DIR)/cts_post.tcl
export SRAM_BRANCH_TCL = $(BLOCK_FLOW_DIR)/sram_branch.tcl
export SRAM_TRUNK_STEP = 40
export SRAM_CLOCK_OFFSET = 56

# The cfg_clk tree's root delay is built from the core_clk tree's own SLVT buffers, so that the two
# scale alike over the corners. Run 031 read the latest core_clk register 33.6 ps after the latest
# cfg_clk one at SS and 51.9 ps at FF with an LVT chain aimed at the mean, so the wires of the larger
# tree move the difference by about 18 ps from SS to FF. The chain therefore aims the latest cfg_clk
# register at the latest core_clk one at SS, which leaves the difference near the middle of the 50 ps
# window at every corner.
export CFG_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export CFG_CLOCK_LAG = 0

# SRAM clock trim on the detailed routes
# The estimates still left the SRAM clocks 0 to 11 ps off against their registers once extracted, so
# the hook above aims early and each SRAM's own buffer is sized again on the router's extracted wires,
# with a buffer more where it stays off. It is aimed 50 ps ahead of its registers, the middle of the
# plan's window, but no earlier than 72 ps before the latest register, which leaves 8 ps of the skew
# limit for the sign-off extraction, and at least 42 ps ahead where the two cross.
export SRAM_TRIM_OFFSET = 50
export SRAM_TRIM_LOWEST = 42
export SRAM_TRIM_SKEW = 72

# hold repair on global routes
# Each margin is the post-route ECO's 8 ps plus the 95th percentile of the global-route estimate's hold
# slack minus the extracted one, at FF in the worse mode, with estimates that follow the extraction rules
# (make hold-table), rounded up, the largest over the layouts measured. On two layouts of run 035, one of
# run 033 and two of run 037 the endpoints but the port inputs read 1.8 to 2.0 ps, so they take 10 ps, and
# the port inputs 2.7 to 5.4 ps, so they take 14 ps, 4 ps more.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hold_trial/global_route_post.tcl
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_EXTRA = 4

# After the repairs the stage moves a cell of each net through a gcell edge over the adjusted capacity and
# routes the net again, in rounds, until no edge is over. On the layouts of run 037 the route ended 25
# tracks over, the repairs left 10 or 12, and the rounds took 17 or 32 to clear them, the last edge at the
# west side of the upper SRAM row, where T1's write data enters the block.
export REROUTE_ROUNDS = 32

# post-route ECO
# Sign-off read the hold of the fec_rx_data port inputs at FF 4.2 ps under the ECO's extraction on the
# derivative's layout (+3.9 against +8.1 ps), so the ECO keeps 12 ps.
export ECO_HOLD_MARGIN = 12
