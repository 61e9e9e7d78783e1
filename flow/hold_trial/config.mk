# Layout settings of the hold repair trial

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export TRIAL_DIR := $(FLOW_DIR)/hold_trial

# clock tree
# The release hook runs unchanged, but its timing repair is held to setup.
export POST_CTS_TCL = $(TRIAL_DIR)/cts_post.tcl

# global route
# Hold is repaired here, on the global routes, in place of the stage's own repair.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TRIAL_DIR)/global_route_post.tcl

# hold margins on global routes
# Each margin is the post-route ECO's 8 ps plus the 95th percentile of the global-route estimate's hold
# slack minus the extracted one, at FF in the worse mode, on release 1.2's layout (estimate table), rounded
# up. All endpoints but the port inputs share one margin, and their pooled percentile is 2.6 ps, so 11 ps.
# Port inputs have 8.3 ps, so 17 ps, and get 6 ps more than the others. The post-route ECO is left the
# endpoints beyond the percentile, about one in twenty of those near the margin.
export HOLD_SLACK_MARGIN = 11
export PORT_HOLD_EXTRA = 6
