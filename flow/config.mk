# Layout settings for tarazed_llr

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# design
export DESIGN_NAME = tarazed_llr
export DESIGN_NICKNAME = tarazed_llr
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc

# libraries
# LVT comes first, so the clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# DFFHQx4 has no scan twin. Scan flops and clock gates stay free for sizing, unlike in the platform.
# The weak xp cells stay barred as in the platform, all but the HB delay cells, which serve hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
    N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# floorplan
# The outline is frozen (design plan, section RTL freeze). The utilization and aspect are the targets that
# the floorplan prints against and the floorplan check holds the layout to.
export DIE_AREA = 0 0 191.646 238.410
export CORE_AREA = 2.16 2.16 189.486 236.250
export CORE_MARGIN = 2.16
export STARTING_UTILIZATION = 0.46
export CORE_HEIGHT_TO_WIDTH = 1.25
export SRAM_CHANNEL = 10.0
export TABLE_CHANNEL = 5.0
export MACRO_HALO = 1.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The TX band packed to the target density while the RX band stayed half empty, and global routing left
# a few gcell edges over its reserve in the TX band; 0.50 spreads it further, together with the strip
# along the top of the SRAM row that global placement holds to ROW_STRIP_DENSITY percent.
export PLACE_DENSITY = 0.50
export ROW_STRIP_HEIGHT = 14.0
export ROW_STRIP_DENSITY = 45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export SCAN_CHAINS = 32

# clock tree
# Timing repair runs in the hook, after the SDC has been read again with the tree in place.
export FUNC_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Routing leaves the SRAM clocks 0 to 7 ps later against their registers than the placement estimate,
# so the hook aims 2 ps above the middle of the 40 to 60 ps window. More would put the earliest SRAM over
# 80 ps ahead of the latest register, since the register sinks spread about 20 ps above their mean.
export SRAM_CLOCK_OFFSET = 52

# timing repair
# Between registers the estimates that repair works on stay within a ps or two of sign-off, so a 5 ps
# hold margin leaves about as much there. Port registers get more in the clock tree hook.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5

# fill
# Only filler cells go into the routed rows, since decap cells bring M1 shapes that can break spacing to
# wires laid before them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# post-route ECO
# The ECO times both modes at SS, TT and FF on extracted wires, so it adds the typical libraries.
# Its extraction reads setup about 8 ps below sign-off's, and the paths that bind are the cfg_clk reset and
# clear paths into the event counters, so a 40 ps setup margin keeps over 45 ps at sign-off. Its hold at FF
# reads within 2 ps of sign-off's (lower on port inputs, up to 0.7 ps higher on shift paths), and an 8 ps
# hold margin keeps the fec_rx port registers above 8 ps at sign-off.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export ECO_SETUP_MARGIN = 40
export ECO_HOLD_MARGIN = 8
