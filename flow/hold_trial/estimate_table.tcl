# Hold slack on estimates against extraction

set block_input $::env(TABLE_DB)
set near $::env(TABLE_NEAR)
set table_file $::env(TABLE_FILE)
set corners [dict create SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)]
set modes [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set scenes {}
foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
        lappend scenes ${mode}_$corner
    }
}
set classes {
    port     "port inputs"
    register "register to register"
    shift    "shift paths"
    sram     "SRAM inputs"
    output   "output ports"
}

# read the corners and the routed design
define_corners {*}[lmap corner [dict keys $corners] {string cat func_ $corner}]
dict for {corner files} $corners {
    foreach file $files {
        read_liberty -corner func_$corner $file
    }
}
read_db $block_input
source $::env(LAYER_PARASITICS_FILE)
puts "estimate table: [file tail [file dirname $block_input]]/[file tail $block_input]"

# make a scene for each corner and mode
set_mode func
set_mode shift
dict for {corner files} $corners {
    define_scene shift_$corner -mode shift -liberty $files
}
set ::clock_tree_built 1
dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}

# Returns the class of a hold path from its two ends. A scan input, or the data input of a lockup
# latch, ends a shift path.
set end_kinds {}
proc path_class {start end} {
    global end_kinds
    if {![dict exists $end_kinds $end]} {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} {
            set kind output
        } else {
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            set name [get_property $pin lib_pin_name]
            if {[string match fakeram* $ref]} {
                set kind sram
            } elseif {([string match SDFH* $ref] && $name eq "SI") || ([string match DLL* $ref] && $name eq "D")} {
                set kind shift
            } else {
                set kind register
            }
        }
        dict set end_kinds $end $kind
    }
    set kind [dict get $end_kinds $end]
    if {$kind eq "register" && [get_ports -quiet $start] ne ""} {
        return port
    }
    return $kind
}

# Returns, for each scene, the hold slack, required time and start of the worst path of every endpoint.
proc endpoint_slacks {} {
    set found {}
    foreach scene $::scenes {
        set ends {}
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
                          -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path endpoint]] \
                [list [get_property $path slack] [get_property $path required] \
                     [get_full_name [get_property $path startpoint]]]
        }
        if {[dict size $ends] == 0} {
            error "estimate table: no hold path found in scene $scene"
        }
        dict set found $scene $ends
    }
    return $found
}

# time on each kind of parasitics
# The placement estimate is the one that the clock-tree hook repairs on. The global-route estimate
# reads the routes that the database keeps from global routing, as the ECO left them.
estimate_parasitics -placement
set timing [dict create placement [endpoint_slacks]]
puts "estimate table: timed on the placement estimate"
estimate_parasitics -global_routing
dict set timing global [endpoint_slacks]
puts "estimate table: timed on the global-route estimate"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/estimate_table.spef
read_spef $::env(OBJECTS_DIR)/estimate_table.spef
dict set timing extracted [endpoint_slacks]
puts "estimate table: timed on extracted parasitics"

# Returns the value at a share of a sorted list, by the nearest rank.
proc percentile {values share} {
    set index [expr {max(0, int(ceil($share * [llength $values])) - 1)}]
    return [lindex $values $index]
}

# Returns count, mean, 50th, 95th and 99th percentiles and largest of a list, or dashes.
proc spread {values} {
    if {[llength $values] == 0} {
        return {0 - - - - -}
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] {*}[lmap value [list $mean [percentile $values 0.5] [percentile $values 0.95] \
                                                       [percentile $values 0.99] [lindex $values end]] \
                                           {format %.1f $value}]]
}

# collect estimate minus extracted hold slack
# Only endpoints whose extracted hold slack is under the near limit count, because repair touches no
# other. An endpoint counts in the class of its extracted worst path. The classes other than port
# inputs are also pooled, since one repair margin serves them all.
set errors {}
set clock_errors {}
set counts {}
foreach scene $scenes {
    set extracted [dict get $timing extracted $scene]
    dict for {end entry} $extracted {
        lassign $entry slack required start
        set class [path_class $start $end]
        dict incr counts "$scene $class"
        if {$slack >= $near} continue
        foreach source {placement global} {
            set estimates [dict get $timing $source $scene]
            if {![dict exists $estimates $end]} {
                error "estimate table: $end has a hold path when extracted and none on the $source estimate at $scene"
            }
            lassign [dict get $estimates $end] estimate_slack estimate_required
            set error [expr {$estimate_slack - $slack}]
            dict lappend errors "$source $scene $class" $error
            if {$class ne "port"} {
                dict lappend errors "$source $scene pooled" $error
            }
            if {$class eq "port"} {
                dict lappend clock_errors "$source $scene" [expr {$estimate_required - $required}]
            }
        }
    }
}

# Returns a row of the table for one list of values.
set row "%-10s %-9s %-21s %6s %7s %6s %6s %6s %7s"
proc table_row {source scene label values} {
    return [format $::row $source $scene $label {*}[spread $values]]
}

# write the table
set lines {}
lappend lines "Hold slack, estimate minus extracted (ps), at endpoints with extracted hold slack under $near ps"
lappend lines [format $row Estimate Scene Class Ends Mean p50 p95 p99 Worst]
foreach source {placement global} {
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        dict for {class label} [list {*}$classes pooled "all but port inputs"] {
            if {![dict exists $errors "$source $scene $class"]} continue
            lappend lines [table_row $source "$corner $mode" $label [dict get $errors "$source $scene $class"]]
        }
    }
}
lappend lines ""
lappend lines "Capture clock at the port registers, estimate minus extracted required time (ps), same endpoints"
lappend lines [format $row Estimate Scene Class Ends Mean p50 p95 p99 Worst]
foreach source {placement global} {
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        if {![dict exists $clock_errors "$source $scene"]} continue
        lappend lines [table_row $source "$corner $mode" "port registers" [dict get $clock_errors "$source $scene"]]
    }
}
lappend lines ""
lappend lines "Timed hold endpoints by class, extracted"
foreach scene $scenes {
    lassign [split $scene _] mode corner
    set parts {}
    dict for {class label} $classes {
        lappend parts "$label [expr {[dict exists $counts "$scene $class"] ? [dict get $counts "$scene $class"] : 0}]"
    }
    lappend lines [format "%-9s %s" "$corner $mode" [join $parts {, }]]
}
set channel [open $table_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "estimate table: wrote $table_file"
