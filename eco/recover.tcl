# Area and power recovery on the routed layout

set start_db $::env(RECOVER_START_DB)
set output_db $::env(RESULTS_DIR)/5_2_drt.odb
set hold_floor $::env(RECOVER_HOLD_FLOOR)
set removal_guard $::env(RECOVER_REMOVAL_GUARD)
set setup_guard $::env(RECOVER_SETUP_GUARD)
set resize_guard $::env(RECOVER_RESIZE_GUARD)
set electrical_share $::env(RECOVER_ELECTRICAL_SHARE)
set corners [dict create SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)]
set modes [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set scenes {}
foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
        lappend scenes ${mode}_$corner
    }
}

# read the corners and the released layout
define_corners {*}[lmap corner [dict keys $corners] {string cat func_ $corner}]
dict for {corner files} $corners {
    foreach file $files {
        read_liberty -corner func_$corner $file
    }
}
read_db $start_db
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# note and take out the fill
# The post-route ECO places its cells among locked start cells, and the fill goes back afterwards where
# its sites are still free, as after ECO 1.
set fillers [open $::env(RESULTS_DIR)/fillers.tsv w]
set filler_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    puts $fillers [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
    incr filler_count
}
close $fillers
remove_fillers
set start_cells [open $::env(RESULTS_DIR)/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $start_cells [$inst getName]
}
close $start_cells
puts "recover: $filler_count fill cells noted and taken out"
set_mode func
set_mode shift
dict for {corner files} $corners {
    define_scene shift_$corner -mode shift -liberty $files
}

# extract and time both modes
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/$name.spef
    read_spef $::env(OBJECTS_DIR)/$name.spef
}
extract 5_2_recover_start
set ::clock_tree_built 1
dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}

# Returns the worst slack of each scene on one side, through a pin or over the design.
proc scene_slacks {side {through {}}} {
    set slacks {}
    foreach scene $::scenes {
        set command [list report_checks -path_delay $side -scenes $scene -format end -no_line_splits -digits 3]
        if {[llength $through]} {
            lappend command -through $through
        }
        with_output_to_variable report $command
        set worst 1e9
        foreach line [split $report "\n"] {
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack] && $slack < $worst} {
                set worst $slack
            }
        }
        dict set slacks $scene $worst
    }
    return $slacks
}

proc scene_label {scene} {
    lassign [split $scene _] mode corner
    return "$corner $mode"
}

# floors
# Hold keeps RECOVER_HOLD_FLOOR at every scene. Setup keeps each scene's present worst slack, and
# RECOVER_SETUP_GUARD more on every path that a change touches, so no scene's worst slack gets lower.
set setup_start [scene_slacks max]
set hold_start [scene_slacks min]
set setup_floors {}
dict for {scene slack} $setup_start {
    dict set setup_floors $scene [expr {$slack + $setup_guard}]
}
set setup_floor_top [tcl::mathfunc::max {*}[dict values $setup_floors]]
foreach scene $scenes {
    puts [format "recover: %-9s start setup %7.1f ps, hold %6.1f ps, setup floor %7.1f ps" [scene_label $scene] \
              [dict get $setup_start $scene] [dict get $hold_start $scene] [dict get $setup_floors $scene]]
}
puts "recover: hold floor $hold_floor ps at every scene"

# Returns the setup slack of each scene through each pin near the floors.
proc setup_near {pins} {
    set near {}
    foreach pin $pins {
        set worst [get_property $pin slack_max]
        if {$worst eq "" || $worst >= $::setup_floor_top} continue
        dict set near [get_full_name $pin] [list $pin [scene_slacks max $pin]]
    }
    return $near
}

# Returns 1 if every path through the pins keeps the setup floors, or loses nothing where it was under
# them before.
proc setup_holds {pins {before {}} {guard 0.0}} {
    foreach pin $pins {
        set worst [get_property $pin slack_max]
        if {$worst eq "" || $worst >= $::setup_floor_top + $guard} continue
        set name [get_full_name $pin]
        dict for {scene slack} [scene_slacks max $pin] {
            set floor [expr {[dict get $::setup_floors $scene] + $guard}]
            if {[dict exists $before $name]} {
                set floor [expr {min($floor, [dict get [lindex [dict get $before $name] 1] $scene])}]
            }
            if {$slack < $floor} {
                return 0
            }
        }
    }
    return 1
}

# Returns 1 if every path through the pins keeps the hold floor.
proc hold_holds {pins {guard 0.0}} {
    foreach pin $pins {
        set worst [get_property $pin slack_min]
        if {$worst ne "" && $worst < $::hold_floor + $guard} {
            return 0
        }
    }
    return 1
}

# Returns the output pins of a cell and of the cells that drive it.
proc cell_and_drivers {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            lappend pins $pin
        } elseif {$direction eq "input"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend pins $driver
            }
        }
    }
    return $pins
}

# Returns 1 if every net on the cell stays within RECOVER_ELECTRICAL_SHARE of its slew and capacitance
# limits.
proc electrical_holds {cell} {
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
        with_output_to_variable report {report_check_types -max_slew -max_capacitance -net $net -max_count 1}
        foreach line [split $report "\n"] {
            if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> limit value slack]
                && $value > $limit * $::electrical_share} {
                return 0
            }
        }
    }
    return 1
}

# keep the clock tree, registers, SRAMs and port buffers
# Clock cells, registers and SRAMs keep their cells, so the tree and its skew stay as released. A cell on
# a port net keeps its place and kind, since every switching port needs a buffer.
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        dict set kept [$inst getName] 1
        continue
    }
    set keep [expr {[$master isSequential] || [$inst isDoNotTouch]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
            set keep 1
        }
    }
    if {$keep} {
        dict set kept [$inst getName] 1
    }
}

puts "recover: [dict size $kept] cells of the clock tree, registers, SRAMs, ports and physical cells kept"

# note every start cell
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# cells of a function by size
# Smaller cells of the same function and threshold, not barred, from the smallest area up.
proc masters_of {master_name} {
    if {[regexp {^HB([0-9])xp67_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return [list HB $size $vt]
    }
    if {![regexp {^(.*?)(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$} $master_name -> base size vt]} {
        return {}
    }
    return [list $base $size $vt]
}
set by_function {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] ne "CORE" || [llength [get_lib_cells -quiet */$name]] == 0} continue
        set lib_cell [lindex [get_lib_cells */$name] 0]
        if {[get_property $lib_cell dont_use]} continue
        lassign [masters_of $name] base size vt
        if {$base eq ""} continue
        dict lappend by_function [list $base $vt] [list [expr {[$master getWidth] * [$master getHeight]}] $name]
    }
}
dict for {key list} $by_function {
    dict set by_function $key [lsort -real -index 0 [lsort -unique $list]]
}

# Returns the master of a cell's other threshold, or "".
proc threshold_twin {master_name vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$vt" twin
    if {$twin eq $master_name || [llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental


# Returns the delay that a buffer adds, with the wire before it, to the worst hold path through it.
proc buffer_delay {output scene} {
    with_output_to_variable report {report_checks -through $output -path_delay min -scenes $scene \
                                        -format full -no_line_splits}
    set name [get_full_name $output]
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s} $line -> delay time pin] && $pin eq $name} {
            return $delay
        }
    }
    return ""
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc note_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set ::changed_nets [$net getName] 1
        }
    }
}

# Takes the wires off the changed nets and routes them again, then extracts.
proc route_changes {round} {
    set cleared 0
    dict for {name flag} $::changed_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "recover: round $round, [dict size $::changed_nets] nets to route again, $cleared of them still wired"
    global_route -end_incremental -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_recover_${round}_drc.rpt -verbose 1
    set report [open $::env(REPORTS_DIR)/5_2_recover_${round}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "recover: round $round, detailed routing left $violations violations"
    if {$violations} {
        error "recover: detailed routing left $violations violations in round $round"
    }
    extract 5_2_recover_$round
    set ::changed_nets {}
}

# hold-fix cells
# A hold-fix cell is one that hold repair put in: a delay cell or one named hold. Cells on port nets stay,
# since every switching port needs its buffer.
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match HB* $master_name] && ![string match hold* $name]} continue
    if {[dict exists $kept $name]} continue
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1 || [llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} continue
    lappend hold_cells [list [get_property $output slack_min] $name]
}
set hold_cells [lsort -real -decreasing -index 0 $hold_cells]
set hold_area_start 0.0
foreach entry $hold_cells {
    set hold_area_start [expr {$hold_area_start + [area_of [$block findInst [lindex $entry 1]]]}]
}
puts [format "recover: %d hold-fix cells off the port nets, %.1f um2" [llength $hold_cells] $hold_area_start]

# round 1: take out hold-fix cells
# A cell goes where every path through it keeps the hold floor and RECOVER_REMOVAL_GUARD more without
# its delay and the wire before it, after the delay of the cells already chosen on the way to the same
# endpoints. The timer cannot judge a merged net before it is routed, so the cells are chosen first and
# taken out together. Only cells with one load go, and the driver then carries that load and its wire, so
# the driver's paths must have RECOVER_DRIVER_GUARD of setup slack over the floors.
set driver_guard $::env(RECOVER_DRIVER_GUARD)
set removed_cells {}
set changed_nets {}
set spent {}
foreach entry $hold_cells {
    set name [lindex $entry 1]
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] != 1} continue
    set ends [get_fanout -from $output -endpoints_only -flat]
    set removable 1
    set delays {}
    dict for {scene slack} [scene_slacks min $output] {
        set delay [buffer_delay $output $scene]
        set used 0.0
        foreach end $ends {
            set key [list [get_full_name $end] $scene]
            if {[dict exists $spent $key]} {
                set used [expr {max($used, [dict get $spent $key])}]
            }
        }
        if {$delay eq "" || $slack - $delay - $used < $hold_floor + $removal_guard} {
            set removable 0
            break
        }
        dict set delays $scene $delay
    }
    if {!$removable} continue
    dict for {scene slack} [scene_slacks max $drivers] {
        if {$slack < [dict get $setup_floors $scene] + $driver_guard} {
            set removable 0
            break
        }
    }
    if {!$removable} continue
    foreach end $ends {
        dict for {scene delay} $delays {
            set key [list [get_full_name $end] $scene]
            dict set spent $key [expr {([dict exists $spent $key] ? [dict get $spent $key] : 0.0) + $delay}]
        }
    }
    lappend removed_cells $name
}
set removed_area 0.0
foreach name $removed_cells {
    set inst [$block findInst $name]
    set removed_area [expr {$removed_area + [area_of $inst]}]
    note_nets $inst
}
puts [format "recover: round 1, %d hold-fix cells chosen to go, %.1f um2" [llength $removed_cells] $removed_area]
if {[llength $removed_cells]} {
    remove_buffers [get_cells $removed_cells]
}
set removed_check [lmap name $removed_cells {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
if {[llength $removed_check]} {
    error "recover: [llength $removed_check] chosen cells are still in the block, [lrange $removed_check 0 4]"
}

route_changes 1
set setup_round1 [scene_slacks max]
set hold_round1 [scene_slacks min]
foreach scene $scenes {
    puts [format "recover: round 1, %-9s setup %7.1f ps, hold %6.1f ps" [scene_label $scene] \
              [dict get $setup_round1 $scene] [dict get $hold_round1 $scene]]
}

# Returns the changed cells of a list on a scene's worst paths under a limit, or driving a cell on them.
# The timer carries the worst slew of a cell's inputs to its output, so a slower cell can slow a path that
# only passes beside it.
proc changed_on_paths {side scene limit changes} {
    with_output_to_variable report {report_checks -path_delay $side -scenes $scene -slack_max $limit \
                                        -group_path_count 20 -endpoint_path_count 1 -format full -no_line_splits}
    set names {}
    foreach line [split $report "\n"] {
        if {![regexp {\s[v^]\s+(\S+)/[^/\s]+\s+\(} $line -> name]} continue
        set inst [$::block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} continue
        set near [list $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend near [$other getInst]
                }
            }
        }
        foreach cell $near {
            if {[dict exists $changes [$cell getName]]} {
                dict set names [$cell getName] 1
            }
        }
    }
    return [dict keys $names]
}

# Takes back the changes on and beside each scene's paths under its start setup slack or the hold floor,
# until none is left under. Returns the changes that stay.
proc take_back {changes} {
    set taken 0
    foreach side {max min} {
        for {set pass 0} {$pass < 20} {incr pass} {
            set names {}
            foreach scene $::scenes {
                set limit [expr {$side eq "max" ? [dict get $::setup_start $scene] : $::hold_floor}]
                if {$limit >= 1e8} continue
                lappend names {*}[changed_on_paths $side $scene [expr {$limit - 0.0005}] $changes]
            }
            if {![llength $names]} break
            foreach name [lsort -unique $names] {
                replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $changes $name] 0]] 0]
                dict unset changes $name
                incr taken
            }
        }
    }
    puts "recover: $taken changes taken back on paths under the start setup slack or the hold floor"
    return $changes
}

proc try_cell {cell master_name guard before} {
    set start [get_property $cell ref_name]
    set pins [cell_and_drivers $cell]
    if {$before} {
        set before [setup_near $pins]
    } else {
        set before {}
    }
    if {![replace_cell $cell [lindex [get_lib_cells */$master_name] 0]]} {
        return 0
    }
    if {[hold_holds $pins $guard] && [setup_holds $pins $before $guard] && [electrical_holds $cell]} {
        return 1
    }
    replace_cell $cell [lindex [get_lib_cells */$start] 0]
    return 0
}

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name]} continue
    set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $output] != 1} continue
    set slack [get_property $output slack_max]
    lappend candidates [list [expr {$slack eq "" ? 1e9 : $slack}] $name]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "recover: [llength $candidates] cells to look at for rounds 2 and 3"

# round 2: smaller cells
# Hold-fix cells take a shorter delay cell, the others a weaker drive of the same threshold. Each change
# is timed on the extracted wires of round 1. A smaller cell has other pin shapes, so its nets are routed
# again, and the new wires can be shorter or longer than the old: every path through the cell and its
# drivers keeps RECOVER_RESIZE_GUARD over both floors, and its nets stay within
# RECOVER_ELECTRICAL_SHARE of their limits. The changes are chosen first and made again inside the
# incremental route, so that only their nets are routed again.
set resized {}
foreach entry $candidates {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    lassign [masters_of $master_name] base size vt
    if {$base eq "" || ![dict exists $by_function [list $base $vt]]} continue
    set start_area [area_of $inst]
    foreach option [dict get $by_function [list $base $vt]] {
        lassign $option option_area option_name
        if {$option_area / 1e6 >= $start_area - 1e-9} break
        if {[try_cell [get_cells $name] $option_name $resize_guard 0]} {
            dict set resized $name [list $master_name $option_name]
            break
        }
    }
}
set resized [take_back $resized]
set area_saved 0.0
dict for {name pair} $resized {
    set inst [$block findInst $name]
    set area_saved [expr {$area_saved - [area_of $inst]}]
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 0]] 0]
    set area_saved [expr {$area_saved + [area_of $inst]}]
}
puts [format "recover: round 2, %d cells made smaller, %.1f um2 saved" [dict size $resized] $area_saved]

source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for {name pair} $resized {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 1]] 0]
    note_nets [$block findInst $name]
}
route_changes 2
foreach scene $scenes {
    puts [format "recover: round 2, %-9s setup %7.1f ps, hold %6.1f ps" [scene_label $scene] \
              [dict get [scene_slacks max] $scene] [dict get [scene_slacks min] $scene]]
}

# round 3: the regular threshold
# The thresholds share one layout, so a swap on the routed database needs no new wires, and the
# extracted wires stay. A path that was under a setup floor before may take a swap that costs it nothing.
set swapped {}
foreach entry $candidates {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master_name]} continue
    set twin [threshold_twin $master_name R]
    if {$twin eq "" || [get_property [lindex [get_lib_cells */$twin] 0] dont_use]} continue
    if {[try_cell [get_cells $name] $twin 0.0 1]} {
        dict set swapped $name [list $master_name $twin]
    }
}
set swapped [take_back $swapped]
puts "recover: round 3, [dict size $swapped] cells moved to the regular threshold"

# round 4: win back setup lost to routing
# Rerouted nets, and the nets that the global router moved around them, can leave a scene's worst path
# a little under its start slack, and sign-off's extraction can see more of the new neighbours than the
# flow's. Cells on paths under the start slack and RECOVER_WIN_BACK go one threshold lower, which keeps
# the wires, where every path through them keeps the hold floor.
set quickened {}
foreach scene $scenes {
    for {set pass 0} {$pass < 10} {incr pass} {
        set limit [expr {[dict get $setup_start $scene] + $::env(RECOVER_WIN_BACK)}]
        if {[dict get [scene_slacks max] $scene] >= $limit} break
        with_output_to_variable report {report_checks -path_delay max -scenes $scene -slack_max [expr {$limit - 0.0005}] \
                                            -group_path_count 20 -endpoint_path_count 1 -format full -no_line_splits}
        set found 0
        foreach line [split $report "\n"] {
            if {![regexp {\s[v^]\s+(\S+)/[^/\s]+\s+\(} $line -> name]} continue
            set name [string map {\\ {}} $name]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [dict exists $quickened $name] || [[$inst getMaster] isSequential]} continue
            set master_name [[$inst getMaster] getName]
            if {[string match *_ASAP7_75t_R $master_name]} {
                set twin [threshold_twin $master_name L]
            } elseif {[string match *_ASAP7_75t_L $master_name]} {
                set twin [threshold_twin $master_name SL]
            } else {
                continue
            }
            if {$twin eq "" || [get_property [lindex [get_lib_cells */$twin] 0] dont_use]} continue
            set on_clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
            if {$on_clock} continue
            set cell [get_cells $name]
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            if {[hold_holds [cell_and_drivers $cell]]} {
                dict set quickened $name [list $master_name $twin]
                incr found
            } else {
                replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
            }
        }
        if {!$found} break
    }
}
puts "recover: round 4, [dict size $quickened] cells moved one threshold lower on paths that routing slowed"

# round 5: split long nets on the worst paths
# Sign-off times the input ports from the register nearest the mean clock arrival, and on a recovered
# layout that was another register, 1.7 ps later than release 1.2's, so the input paths lost that much at
# TT (run 025). Where a scene's worst paths stay under its start slack and RECOVER_WIN_BACK after round 4,
# the net on each path with the load farthest from its driver is split: its loads over RECOVER_SPLIT_REACH
# from the driver go to new buffers beside the driver, one for the loads to the west and one for those to
# the east. The driver then sees two buffer pins in place of the long wire, and each far load a strong
# driver with half the tree. The start cells stay in their places. The stage stops if a scene's worst setup
# slack ends under both its start and its round 4 figure, or a path through a new buffer under the hold floor.
set setup_round4 [scene_slacks max]
set split_reach [expr {$::env(RECOVER_SPLIT_REACH) * [$block getDbUnitsPerMicron]}]
set split_nets {}
foreach scene $scenes {
    set limit [expr {[dict get $setup_start $scene] + $::env(RECOVER_WIN_BACK)}]
    if {[dict get $setup_round4 $scene] >= $limit} continue
    with_output_to_variable report {report_checks -path_delay max -scenes $scene -slack_max [expr {$limit - 0.0005}] \
                                        -group_path_count 20 -endpoint_path_count 1 -format full -no_line_splits}
    # the paths of the report, each as the list of its output pins
    set paths {}
    set path {}
    foreach line [split $report "\n"] {
        if {[string match "Startpoint:*" $line] && [llength $path]} {
            lappend paths $path
            set path {}
        }
        if {![regexp {\s[v^]\s+(\S+)\s+\(} $line -> pin_name]} continue
        # The report prints names without the escapes that the database keeps.
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
            lappend path $iterm
        }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    foreach path $paths {
        set farthest 0
        set chosen ""
        foreach iterm $path {
            set inst [$iterm getInst]
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $kept [$inst getName]] || [$net getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] ok dx dy
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [$load getAvgXY] ok lx ly
                set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
                if {$distance > $farthest} {
                    set farthest $distance
                    set chosen $iterm
                }
            }
        }
        if {$chosen ne "" && $farthest > $split_reach} {
            dict set split_nets [[$chosen getNet] getName] $chosen
        }
    }
}
set split_buffers {}
if {[dict size $split_nets]} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set dbu [$block getDbUnitsPerMicron]
    dict for {net_name driver} $split_nets {
        set net [$block findNet $net_name]
        lassign [$driver getAvgXY] ok dx dy
        set sides {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [$load getAvgXY] ok lx ly
            if {abs($lx - $dx) + abs($ly - $dy) <= $split_reach} continue
            dict lappend sides [expr {$lx < $dx ? "west" : "east"}] \
                [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        lassign [[$driver getInst] getLocation] ix iy
        dict for {side loads} $sides {
            set buffer [insert_buffer -buffer_cell $::env(RECOVER_SPLIT_CELL) -load_pins $loads \
                            -location [list [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]] \
                            -buffer_name recover_split -net_name recover_split_net]
            set inst [$block findInst [get_full_name $buffer]]
            lappend split_buffers $inst
            puts "recover: round 5, [$inst getName] drives [llength $loads] loads of $net_name to the $side"
        }
    }
    # legalize the new buffers alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $split_buffers} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            error "recover: round 5 moved $name from [lindex [dict get $before $name] 1] to [$inst getLocation]"
        }
    }
    foreach inst $split_buffers {
        note_nets $inst
    }
    route_changes 5
    set setup_round5 [scene_slacks max]
    foreach scene $scenes {
        set setup [dict get $setup_round5 $scene]
        puts [format "recover: round 5, %-9s setup %7.1f ps, hold %6.1f ps" [scene_label $scene] $setup \
                  [dict get [scene_slacks min] $scene]]
        if {$setup < min([dict get $setup_round4 $scene], [dict get $setup_start $scene])} {
            error "recover: round 5 took [scene_label $scene] setup from [dict get $setup_round4 $scene] to $setup ps,\
                   under its start of [dict get $setup_start $scene] ps"
        }
    }
    foreach inst $split_buffers {
        if {![hold_holds [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]} {
            error "recover: round 5, a path through [$inst getName] is under the hold floor"
        }
    }
}
puts "recover: round 5, [dict size $split_nets] nets split by [llength $split_buffers] buffers"

# round 6: longer delay cells where sign-off reads hold nearest release 1.2's worst
# Sign-off times the input ports from the register nearest the mean clock arrival, and between two layouts
# of this stage that register moved and the port inputs' hold by 0.8 ps; the flow's extraction read the
# worst of these paths 1.5 to 4.5 ps over sign-off, so no floor of the stage's own picks them out. The
# endpoints in RECOVER_HOLD_PAD_FILE, which sign-off read under release 1.2's worst (run 028), get the delay
# cell that drives them one step longer, in its place where the site beside it is free. Their paths keep
# the setup floors, and the stage stops if a cell is no delay cell or does not fit.
set pad_file [open $::env(RECOVER_HOLD_PAD_FILE)]
set pad_pins {}
foreach line [split [read $pad_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
    if {[llength $pin] != 1} {
        error "recover: round 6, no pin $line"
    }
    lappend pad_pins $pin
}
close $pad_file
set lengthened {}
if {[llength $pad_pins]} {
    # The check judges overlaps alone: padding is the placer's preference, and round 5 set it.
    set_placement_padding -global -left 0 -right 0
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    foreach pin $pad_pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master_name [get_property $cell ref_name]
        if {![regexp {^HB([1-3])xp67_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
            error "recover: round 6, [get_full_name $pin] is driven by $master_name, no delay cell"
        }
        set longer HB[expr {$size + 1}]xp67_ASAP7_75t_$vt
        set before_setup [setup_near [cell_and_drivers $cell]]
        set hold_before [get_property $pin slack_min]
        replace_cell $cell [lindex [get_lib_cells */$longer] 0]
        if {[catch {check_placement} message]} {
            error "recover: round 6, $longer does not fit in the place of $name: $message"
        }
        if {![setup_holds [cell_and_drivers $cell] $before_setup]} {
            error "recover: round 6, $longer at $name takes a path under its setup floor"
        }
        dict set lengthened [string map {\\ {}} $name] [list $master_name $longer]
        note_nets [$block findInst [string map {\\ {}} $name]]
        puts [format "recover: round 6, %s from %s to %s before %s, hold %.1f ps before the new routes" \
                  $name $master_name $longer [get_full_name $pin] $hold_before]
    }
    route_changes 6
    # The refill puts the start fill back only where no new cell stands. A longer cell takes a site beside
    # it, so it leaves the list of start cells and counts as new there.
    set start_cells [open $::env(RESULTS_DIR)/start_cells.txt w]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![dict exists $lengthened [$inst getName]]} {
            puts $start_cells [$inst getName]
        }
    }
    close $start_cells
    foreach pin $pad_pins {
        puts [format "recover: round 6, %s hold %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
    }
}
puts "recover: round 6, [dict size $lengthened] delay cells made one step longer"

# compare the scenes
set setup_end [scene_slacks max]
set hold_end [scene_slacks min]
puts "recover: corner mode   setup start, end (ps)   hold start, end (ps)"
foreach scene $scenes {
    puts [format "recover: %-11s %8.1f %8.1f %14.1f %8.1f" [scene_label $scene] \
              [dict get $setup_start $scene] [dict get $setup_end $scene] \
              [dict get $hold_start $scene] [dict get $hold_end $scene]]
}
with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "recover: [regexp -all {\(VIOLATED\)} $report] slew, capacitance and fanout violations"

# list the changes
set changes [open $::env(RESULTS_DIR)/recover_changes.tsv w]
foreach name $removed_cells {
    puts $changes [join [list removed $name [lindex [dict get $before $name] 0] ""] "\t"]
}
dict for {name pair} $resized {
    puts $changes [join [list resized $name {*}$pair] "\t"]
}
dict for {name pair} $swapped {
    puts $changes [join [list threshold $name {*}$pair] "\t"]
}
dict for {name pair} $quickened {
    puts $changes [join [list threshold $name {*}$pair] "\t"]
}
foreach inst $split_buffers {
    puts $changes [join [list added [$inst getName] "" [[$inst getMaster] getName]] "\t"]
}
dict for {name pair} $lengthened {
    puts $changes [join [list resized $name {*}$pair] "\t"]
}
close $changes
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
puts [format "recover: %d cells taken out, %d made smaller, %d moved to the regular threshold and %d one lower,\
              %d buffers added, standard-cell area %.1f um2" [llength $removed_cells] [dict size $resized] \
              [dict size $swapped] [dict size $quickened] [llength $split_buffers] $cell_area]
write_db $output_db
puts "recover: wrote $output_db"
