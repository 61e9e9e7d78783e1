# Clock tree of the derivative, before the tree is built

# take the SRAM clock pins off the tree
source $::env(FLOW_DIR)/cts_pre.tcl

# build the tree from the derivative's buffers
# The tree's own options come with the tools, so the buffers are given here rather than on its command.
set_cts_config -buf_list $::env(CTS_BUF_LIST)
