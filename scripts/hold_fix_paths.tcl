# Hold paths through the hold-fix cells

set corner $::env(CORNER)
set mode $::env(MODE)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tarazed_llr"}]
set started [clock seconds]

proc fail {message} {
    global corner mode
    puts "hold fix paths: FAIL at $corner $mode, $message"
    exit 1
}

# read the corner's libraries
# The SRAMs have a typical view only, which serves every corner.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $platform/asap7sc7p5t_$group
    }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram7_256x32.lib

# read the routed design
read_verilog $::env(NETLIST)
link_design $design
if {![file readable $::env(SPEF)]} {
    fail "no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)
puts "hold fix paths: corner $corner, mode $mode, [file tail $::env(NETLIST)] with $::env(SPEF)"

# check the annotation
# Outputs that drive no load (unused SRAM read bits, spare carry outputs) have no net in the SPEF, so
# only a driver with loads and without parasitics fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set dangling 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
    if {[set driver [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[set driver [get_ports -quiet $name]] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unparsed line in the annotation report: $line"
    }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads]} {
        fail "$name drives [llength $loads] loads without parasitics"
    }
    incr dangling
}
puts "hold fix paths: every loaded net annotated, $dangling drivers without loads"

set clock_tree_built 1
read_sdc $::env(SDC)

# drop the hold checks of the inputs that the mode does not capture
# A scan flop captures SI only in shift mode and D only in functional mode, and a lockup latch holds
# only shift data, so a hold path binds only in the mode that selects its end. The Liberty checks on SI
# and D have no condition on SE, so the session disables the others itself.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {$mode eq "shift"} {
    set_disable_timing -from CLK -to D $scan_flops
} else {
    set_disable_timing -from CLK -to SI $scan_flops
    set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ DLL*"]
}
puts "hold fix paths: hold checks of [llength $scan_flops] scan flops kept only at the input that $mode mode captures"

# find the hold-fix cells
set cell_area 0.0
set areas {}
set outputs {}
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || [get_property $cell is_hierarchical] eq "1"} continue
    if {![dict exists $areas $ref]} {
        dict set areas $ref [get_property [get_lib_cells */$ref] area]
    }
    set cell_area [expr {$cell_area + [dict get $areas $ref]}]
    if {[string match hold* [get_name $cell]] || [string match HB* $ref]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} {
            fail "[get_full_name $cell] has [llength $output] outputs"
        }
        dict set outputs [get_full_name $output] [list [get_full_name $cell] $ref]
    }
}
puts "hold fix paths: [dict size $outputs] hold-fix cells, standard-cell area [format %.1f $cell_area] um2"

# Returns the clock leaf net of a register, or nothing for a port.
proc leaf_net {pin} {
    if {[get_property $pin is_port] eq "1"} {
        return ""
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
        return ""
    }
    return [get_full_name [get_nets -of_objects $clock_pin]]
}

proc is_scan_element {pin} {
    if {[get_property $pin is_port] eq "1"} {
        return 0
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {[string match SDF* $ref] || [string match DLL* $ref]}]
}

# The scan input of a flop, or the data input of a lockup latch
proc is_scan_input {pin} {
    if {![is_scan_element $pin]} {
        return 0
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    return [expr {([string match SDF* $ref] && $name eq "SI") || ([string match DLL* $ref] && $name eq "D")}]
}

# Returns the class and the ends of one path, in the order of the classes in the report.
# A path that ends on a scan input is a shift path. Only shift mode times such paths here.
proc classify {path} {
    global mode
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
    set start_kind [expr {[get_property $start is_port] eq "1" ? "port" : "register"}]
    set end_kind [expr {[get_property $end is_port] eq "1" ? "port" : "register"}]
    set to_sram [expr {[get_property $end is_port] ne "1"
                       && [string match fakeram* [get_property [get_cells -of_objects $end] ref_name]]}]
    set shift_path [expr {[is_scan_element $start] && ([is_scan_input $end] || ($mode eq "shift" && [is_scan_element $end]))}]
    if {$shift_path && [leaf_net $start] ne [leaf_net $end]} {
        set class branches
    } elseif {[lsort [list $start_clock $end_clock]] eq {cfg_clk core_clk}} {
        set class clocks
    } elseif {$to_sram} {
        set class sram
    } elseif {$start_kind eq "port"} {
        set class port
    } else {
        set class other
    }
    return [list $class [get_full_name $start] [get_full_name $end] $start_clock $end_clock $start_kind $end_kind]
}

# take the worst slack through each cell
set tolerance 0.001
set pending {}
set untimed {}
dict for {output entry} $outputs {
    set slack [get_property [get_pins $output] slack_min]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend untimed $output
    } else {
        dict set pending $output $slack
    }
}
puts "hold fix paths: [dict size $pending] cells on timed hold paths, [llength $untimed] on none"

# Take the worst path of every endpoint first. A cell on such a path whose slack equals the cell's own
# worst slack has its worst path found, which leaves few cells for a search of their own.
set endpoint_limit 10000000
set ends [find_timing_paths -path_delay min -group_path_count $endpoint_limit -endpoint_path_count 1]
if {[llength $ends] == 0 || [llength $ends] >= $endpoint_limit} {
    fail "[llength $ends] hold path ends found"
}
set found {}
foreach path $ends {
    set slack [get_property $path slack]
    set points [get_property $path points]
    set through {}
    foreach point $points {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $pending $name] && $slack <= [dict get $pending $name] + $tolerance} {
            lappend through $name
        }
    }
    if {[llength $through] == 0} continue
    set attribution [classify $path]
    foreach name $through {
        dict set found $name [list $slack endpoint {*}$attribution]
        dict unset pending $name
    }
}
puts "hold fix paths: [llength $ends] endpoint paths hold the worst path of [dict size $found] cells"

# search the rest one by one
set searched 0
dict for {output cell_slack} $pending {
    set worst ""
    foreach path [find_timing_paths -through [get_pins $output] -path_delay min -group_path_count 1 \
                      -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        fail "$output has a hold slack of $cell_slack ps and no path through it"
    }
    dict set found $output [list [get_property $worst slack] search {*}[classify $worst]]
    incr searched
}
puts "hold fix paths: $searched cells searched one by one"

# Returns why no hold path is timed through a cell, from its own logic value or the start points of its
# fan-in.
proc untimed_reason {output} {
    global mode
    set value [sta::pin_sim_logic_value [get_pins $output]]
    if {$value in {0 1}} {
        return "constant $value in $mode by case analysis"
    }
    set input [get_pins -of_objects [get_cells -of_objects [get_pins $output]] -filter "direction == input"]
    set names [lsort -unique [lmap start [get_fanin -to $input -startpoints_only -flat] {get_full_name $start}]]
    if {[llength $names] == 0} {
        return "no start point in its fan-in"
    }
    if {[llength $names] > 3} {
        return "fan-in from [llength $names] start points, none timed for hold"
    }
    return "fan-in from [join $names {, }], none timed for hold"
}

# write the table
set channel [open $::env(PATHS) w]
puts $channel [list corner $corner mode $mode netlist [file tail $::env(NETLIST)] spef $::env(SPEF)]
puts $channel [list area $cell_area]
dict for {output entry} $outputs {
    lassign $entry name ref
    set area [dict get $areas $ref]
    if {[dict exists $found $output]} {
        puts $channel [list cell $name $ref $area {*}[dict get $found $output]]
    } else {
        puts $channel [list untimed $name $ref $area [untimed_reason $output]]
    }
}
puts $channel [list end [dict size $outputs]]
close $channel
puts "hold fix paths: done at $corner $mode in [expr {[clock seconds] - $started}] s"
