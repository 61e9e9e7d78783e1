# Global route, timing repair on the routes

# take back the extra hold uncertainty at the port registers
# The clock-tree hook asks 20 ps there for its placement estimate. It would also bind the scan inputs of
# those registers, so they get the SDC's 10 ps again.
set port_inputs [get_ports -filter "direction == input" {mac_* fec_* pcs_* scan_in*}]
set port_ends [get_fanout -from $port_inputs -endpoints_only -flat]
set port_clock_pins [get_pins -of_objects [get_cells -of_objects $port_ends] -filter "is_clock == 1"]
set_clock_uncertainty -hold 10 $port_clock_pins

# ask more hold of the port inputs
# Paths from input ports need PORT_HOLD_EXTRA more margin than the others on global routes, so their
# early input delay is lowered by that much for the repair. The constraints of sign-off are unchanged.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set lowered [expr {-$::env(PORT_HOLD_EXTRA)}]
set_input_delay {*}[at_mean_arrival core_clk] -min $lowered $port_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min $lowered [get_ports -filter "direction == input" s_axil_*]
puts "global route: early input delay $lowered ps at [llength $port_inputs] core_clk and\
      [llength [get_ports -filter "direction == input" s_axil_*]] cfg_clk input ports"

# repair slew and capacitance
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# repair setup, then hold
# ROUTE_HOLD_REPAIR_ARGS, set with the tools, keeps the hold repair to the endpoints under the margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set hold_args [expr {[info exists ::env(ROUTE_HOLD_REPAIR_ARGS)] ? $::env(ROUTE_HOLD_REPAIR_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$hold_args
global_route -start_incremental
detailed_placement
global_route -end_incremental

# repair antennas on the new routes
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# time the repaired routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
