# Post-route ECO

set block_input $::env(RESULTS_DIR)/5_2_drt.odb
set block_output $::env(RESULTS_DIR)/5_2_route.odb
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set corners [dict create SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)]
set modes [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set scenes {}
foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
        lappend scenes ${mode}_$corner
    }
}

# Returns the worst slack of each scene on one side (max or min).
proc worst_by_scene {side} {
    set worst {}
    foreach name $::scenes {
        with_output_to_variable report {report_checks -path_delay $side -scenes $name -format slack_only}
        set slacks {}
        foreach line [split $report "\n"] {
            if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack]} {
                lappend slacks $slack
            }
        }
        if {![llength $slacks]} {
            error "eco: no timing check found in scene $name"
        }
        dict set worst $name [tcl::mathfunc::min {*}$slacks]
    }
    return $worst
}

# Returns {slack scene} of each endpoint under a limit on one side, the worst over the scenes.
proc endpoints_below {side limit {to {}}} {
    set found {}
    foreach name $::scenes {
        set command [list report_checks -path_delay $side -scenes $name -slack_max $limit -group_path_count 1000000 \
                         -endpoint_path_count 1 -format end -no_line_splits]
        if {[llength $to]} {
            lappend command -to $to
        }
        with_output_to_variable report $command
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
            if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
                dict set found $pin [list $slack $name]
            }
        }
    }
    return $found
}

# Returns the number of slew, capacitance and fanout violations over all scenes.
proc electrical_violations {} {
    set counts {}
    foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
        with_output_to_variable report {report_check_types $option -violators}
        dict set counts $kind [regexp -all {\(VIOLATED\)} $report]
    }
    return $counts
}

# Returns a scene's name as corner and mode.
proc scene_label {scene} {
    lassign [split $scene _] mode corner
    return "$corner $mode"
}

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/5_2_eco.spef
    read_spef $::env(OBJECTS_DIR)/5_2_eco.spef
}

# read the corners
define_corners {*}[lmap corner [dict keys $corners] {string cat func_ $corner}]
dict for {corner files} $corners {
    foreach file $files {
        read_liberty -corner func_$corner $file
    }
}
read_db $block_input
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# make a scene for each corner and mode
set_mode func
set_mode shift
dict for {corner files} $corners {
    define_scene shift_$corner -mode shift -liberty $files
}

# extract and time both modes
extract
set ::clock_tree_built 1
dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}
set setup_before [worst_by_scene max]
set hold_before [worst_by_scene min]
set electrical_before [electrical_violations]
set setup_ends [endpoints_below max $setup_margin]
set hold_ends [endpoints_below min $hold_margin]
puts "eco: [dict size $setup_ends] endpoints under the setup margin of $setup_margin ps,\
      [dict size $hold_ends] under the hold margin of $hold_margin ps"
puts "eco: electrical violations before: $electrical_before"

set block [ord::get_db_block]
set to_repair [expr {[dict size $setup_ends] + [dict size $hold_ends] + [tcl::mathop::+ {*}[dict values $electrical_before]]}]
if {$to_repair == 0} {
    puts "eco: nothing to repair at SS, TT and FF in func and shift mode; the routed database is kept as it is"
    foreach scene [dict keys $setup_before] {
        puts [format "eco: %-9s setup %7.1f ps, hold %6.1f ps" [scene_label $scene] \
                  [dict get $setup_before $scene] [dict get $hold_before $scene]]
    }
    write_db $block_output
    exit
}

# keep the clock tree and registers
# Clock buffers, clock gates, flops, latches and SRAMs keep their cells and places, so the tree's
# skew and the SRAM clock offsets stay as measured.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set kept_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock || [$master isSequential] || [$master isBlock]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
puts "eco: [llength $kept_cells] clock, register and SRAM cells and [llength $kept_nets] clock nets kept as they are"

# note every cell before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extracted wires
# A functional ECO on the released layout passes options that keep every start cell in its place.
proc repair_options {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design {*}[repair_options ECO_DESIGN_REPAIR_ARGS]
repair_timing -setup -setup_margin $setup_margin {*}[repair_options ECO_SETUP_REPAIR_ARGS]

# pad the endpoints under the hold margin
# A repair that also pads endpoints which meet the margin narrowly put 357 buffers into this layout for
# 4 endpoints under 5 ps. ECO_HOLD_REPAIR_ARGS, set with the tools, holds it to those under the margin.
repair_timing -hold -hold_margin $hold_margin {*}[repair_options ECO_HOLD_REPAIR_ARGS]

# pad the endpoints under a scene's floor
# ECO_HOLD_FLOOR names a scene and a hold slack in ps. A functional ECO on a released layout keeps the
# release's hold at that scene, so an endpoint that falls under the floor there gets a delay cell before it.
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
    lassign $::env(ECO_HOLD_FLOOR) floor_scene floor
    if {[lsearch -exact $scenes $floor_scene] < 0} {
        error "eco: no scene $floor_scene for the hold floor"
    }
    with_output_to_variable report {report_checks -path_delay min -scenes $floor_scene -slack_max $floor \
                                        -group_path_count 1000 -endpoint_path_count 1 -format end -no_line_splits}
    set padded 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
        incr padded
        # The register keeps its cell and place; only the net at its pin changes.
        set load [[$block findITerm $pin] getInst]
        $load setDoNotTouch 0
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name hold_floor_$padded -net_name hold_floor_net_$padded
        $load setDoNotTouch [expr {$load in $kept_cells}]
        puts "eco: $pin padded, hold $slack ps at [scene_label $floor_scene] under the floor of $floor ps"
    }
    puts "eco: $padded endpoints padded to the hold floor of $floor ps at [scene_label $floor_scene]"
}

# list what the repair changed
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: the repair added [llength $added] cells, resized [llength $resized] and removed $removed"
foreach inst $resized {
    if {$inst in $kept_cells} {
        error "eco: [$inst getName] of the clock tree or a register was resized"
    }
}

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $added || $inst in $resized} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# check that no other cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || $inst in $resized} continue
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        puts "eco: ERROR $name moved from [lindex [dict get $before $name] 1] to [$inst getLocation]"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved cells that the repair did not change were moved"
}

# clear the wires of every net on a changed cell
set cleared 0
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco: wires cleared on $cleared more nets of changed cells"

# route the changes
global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
set drc_report [open $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "eco: detailed routing left $violations violations"
if {$violations} {
    error "eco: detailed routing left $violations violations, see 5_2_eco_drc.rpt"
}
set antenna_nets [check_antennas]
puts "eco: $antenna_nets nets break the antenna rules"

# extract and time again
extract
set setup_after [worst_by_scene max]
set hold_after [worst_by_scene min]
set electrical_after [electrical_violations]
puts "eco: electrical violations after: $electrical_after"

# print every change with the slack of its endpoints
foreach inst [concat $added $resized] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$inst in $added} {
        set what "inserted $master"
    } else {
        set what "resized [lindex [dict get $before $name] 0] to $master"
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set ends [get_fanout -from $outputs -endpoints_only -flat]
    set reported 0
    foreach {side records} [list max $setup_ends min $hold_ends] {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach end $ends {
            set pin [get_full_name $end]
            if {![dict exists $records $pin]} continue
            lassign [dict get $records $pin] slack scene
            lassign [dict get [endpoints_below $side 1e6 $end] $pin] slack_after scene_after
            puts [format "eco: %s %s, %s %s %.1f ps at %s before, %.1f ps at %s after" \
                      $name $what $pin $check $slack [scene_label $scene] $slack_after [scene_label $scene_after]]
            incr reported
        }
    }
    if {!$reported} {
        puts "eco: $name $what, on net [get_full_name [get_nets -of_objects $outputs]] for slew, load or fanout"
    }
}

# compare the corners and modes
puts "eco: corner mode   setup before, after (ps)   hold before, after (ps)"
foreach scene [dict keys $setup_before] {
    puts [format "eco: %-11s %8.1f %8.1f %14.1f %8.1f" [scene_label $scene] \
              [dict get $setup_before $scene] [dict get $setup_after $scene] \
              [dict get $hold_before $scene] [dict get $hold_after $scene]]
}
set setup_left [dict size [endpoints_below max $setup_margin]]
set hold_left [dict size [endpoints_below min $hold_margin]]
puts "eco: after routing $setup_left endpoints stay under the setup margin and $hold_left under the hold margin"
puts "eco: [llength [$block getInsts]] cells in the block, [dict size $before] before"

# write the database for fill
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
write_db $block_output
puts "eco: wrote $block_output"
