# Clock tree, after the tree is built, with setup repair alone

# Hold is repaired after global routing, so the release hook's timing repair is held to setup here.
# The hook also asks more hold uncertainty at the port registers, which no setup check reads.
proc ::repair_timing_helper {args} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$args
}
source $::env(FLOW_DIR)/cts_post.tcl
