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

# route again the nets through edges over the adjusted capacity
# Global routing stops with single tracks over the adjusted capacity on a few gcell edges, all with free
# tracks, and taking a net again without a change reroutes it the same way. Each round moves the cell of
# each net through such an edge that lies nearest to it across the edge's direction, up or down and east
# or west in turn, by about a gcell and by one more every four rounds, legalizes the moved cells, and lets
# the incremental router take the nets again with the congestion of all others in view. Clock nets,
# fixed cells and the SRAMs stay. The rounds end when no edge is over or after REROUTE_ROUNDS.
set reroute_rounds [expr {[info exists ::env(REROUTE_ROUNDS)] ? $::env(REROUTE_ROUNDS) : 0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The router keeps its markers from one route to the next and writes the old ones again when a route
# leaves none, so they are cleared before each route.
proc route_edges_over {report} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route -end_incremental -congestion_report_file $report
    set category [$block findMarkerCategory "Global route"]
    if {$category eq "NULL" || [$category getMarkerCount] == 0} {
        return {}
    }
    set file [open $report]
    set edges [regexp -all -inline {violation type: (\w+) congestion\n\tsrcs: ([^\n]*)\n[^\n]*\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $file]]
    close $file
    if {[llength $edges] != 7 * [$category getMarkerCount]} {
        error "reroute: $report lists [expr {[llength $edges] / 7}] edges, the router [$category getMarkerCount]"
    }
    return $edges
}

if {$reroute_rounds > 0} {
    global_route -start_incremental
    set edges [route_edges_over $::env(REPORTS_DIR)/congestion_reroute_0.rpt]
    for {set round 1} {$round <= $reroute_rounds && [llength $edges] > 0} {incr round} {
        global_route -start_incremental
        set moved {}
        set sign [expr {$round % 2 ? 1 : -1}]
        set reach [expr {$sign * (1 + ($round - 1) / 4)}]
        foreach {- direction sources x1 y1 x2 y2} $edges {
            set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
            set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
            foreach source $sources {
                set net [$block findNet [string range $source 4 end]]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                set nearest ""
                set best 0
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [dict exists $moved $inst]} continue
                    lassign [$inst getLocation] cell_x cell_y
                    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
                    if {$nearest eq "" || $distance < $best} {
                        set nearest $inst
                        set best $distance
                    }
                }
                if {$nearest eq ""} continue
                lassign [$nearest getLocation] cell_x cell_y
                if {$direction eq "Horizontal"} {
                    $nearest setLocation $cell_x [expr {$cell_y + $reach * 2 * $row_height}]
                } else {
                    $nearest setLocation [expr {$cell_x + $reach * 10 * $site_width}] $cell_y
                }
                dict set moved $nearest 1
            }
        }
        detailed_placement
        set count [expr {[llength $edges] / 7}]
        set edges [route_edges_over $::env(REPORTS_DIR)/congestion_reroute_$round.rpt]
        puts "reroute: round $round moved [dict size $moved] cells beside $count edges,\
              [expr {[llength $edges] / 7}] edges over after it"
    }
    puts "reroute: [expr {[llength $edges] / 7}] gcell edges over the adjusted capacity at the end"
}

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
