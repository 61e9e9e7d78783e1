# Read data corridor and lane sinks at one corner

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach name {FLOW_HOME NETLIST SPEF SDC REPORT} {
    if {![info exists ::env($name)]} {
        puts "corridor timing: FAIL, $name is not set"
        exit 1
    }
}
foreach name {NETLIST SPEF SDC} {
    if {![file exists $::env($name)]} {
        puts "corridor timing: FAIL, $::env($name) does not exist"
        exit 1
    }
}

# read the corner's libraries
# The SRAMs have a typical view only, which serves every corner.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        lappend libraries $platform/asap7sc7p5t_$group
    }
}
lappend libraries $platform/fakeram_256x128.lib $platform/fakeram7_256x32.lib
foreach library $libraries {
    if {![file exists $library]} {
        puts "corridor timing: FAIL, $library does not exist"
        exit 1
    }
    read_liberty $library
}

# read the routed design
read_verilog $::env(NETLIST)
link_design tarazed_llr_512
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
puts "corridor timing: corner $corner, [llength $libraries] Liberty files, $::env(NETLIST), $::env(SPEF), $::env(SDC)"

# time the bank select register to the capture registers, with the derates
set select [get_cells -hierarchical u_replay_buffer/read_upper*]
if {[llength $select] != 1} {
    puts "corridor timing: FAIL, no single bank select register"
    exit 1
}
set ends [dict create]
foreach pin [all_registers -clock core_clk -data_pins] {
    if {[regexp {^u_tx_merge/g_skid\\?\[(\d)\\?\]\.u_(head|tail)\..*/D$} [get_full_name $pin] -> index] && $index < 4} {
        dict lappend ends $index $pin
    }
}
foreach index {0 1 2 3} {
    if {![dict exists $ends $index]} {
        puts "corridor timing: FAIL, no skid registers in group $index"
        exit 1
    }
    set path [find_timing_paths -from $select -to [dict get $ends $index] -path_delay max -group_path_count 1]
    if {$path eq ""} {
        puts "corridor timing: FAIL, no path from the bank select register to skid group $index"
        exit 1
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]

    # A path object is gone once the timer searches again, so its figures are read first.
    set worst [tcl::mathfunc::min {*}[lmap pin [dict get $ends $index] {get_property $pin slack_max}]]
    puts [format "corridor timing: skid registers of lanes %d and %d, setup slack %.1f ps from the bank select register\
                  at %s, %.1f ps at the worst of their %d data pins" [expr {2 * $index}] [expr {2 * $index + 1}] \
              $slack $endpoint $worst [llength [dict get $ends $index]]]
}

# Slews, wire delays and latencies are read without the variation derates, as the layout's own figures.
unset_timing_derate
set report [open $::env(REPORT) w]

proc worst {pin property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_max_$edge]
        if {$value ne "" && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {$values eq ""} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

# Returns the larger of the rise and fall delays from a driver pin to a load pin.
proc wire_delay {driver load} {
    set delays {}
    foreach edge {rise fall} {
        set start [get_property $driver arrival_max_$edge]
        set end [get_property $load arrival_max_$edge]
        if {$start ne "" && $end ne "" && abs($start) < 1e6 && abs($end) < 1e6} {
            lappend delays [expr {$end - $start}]
        }
    }
    return [tcl::mathfunc::max {*}$delays]
}

# Returns the delay from an SRAM read pin to a load pin on the worst path between them through a net.
proc sram_delay {source net load} {
    set path [find_timing_paths -from [get_cells -of_objects $source] -through $source -through $net -through $load \
                  -path_delay max -group_path_count 1]
    if {$path eq ""} {
        puts "corridor timing: FAIL, no path from [get_full_name $source] to [get_full_name $load]"
        exit 1
    }
    set start ""
    set end ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq [get_full_name $source]} {
            set start [get_property $point arrival]
        }
        if {$name eq [get_full_name $load]} {
            set end [get_property $point arrival]
        }
    }
    return [expr {$end - $start}]
}

# follow the western read data
# A multiplexer reads a western SRAM's read pin, and a BUF cell may drive its bit on from beside it.
set western 0
set seen [dict create]
puts $report "net driver driver_cell driver_slew_ps load load_slew_ps wire_delay_ps sram_pin_to_load_ps"
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
    if {![regexp {g_ram\\?\[(\d+)\\?\]} [get_full_name $sram] -> index] || $index >= 4} continue
    foreach read_pin [get_pins -of_objects $sram -filter "direction == output"] {
        set net [get_nets -of_objects $read_pin]
        foreach mux_input [get_pins -of_objects $net -filter "direction == input"] {
            set mux [get_cells -of_objects $mux_input]
            set driver [get_pins -of_objects $mux -filter "direction == output"]
            set bit [get_nets -of_objects $driver]
            set loads [get_pins -of_objects $bit -filter "direction == input"]
            if {[llength $loads] == 1 && [string match "BUF*" [get_property [get_cells -of_objects $loads] ref_name]]} {
                set driver [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
                set bit [get_nets -of_objects $driver]
                set loads [get_pins -of_objects $bit -filter "direction == input"]
            }
            if {[dict exists $seen [get_full_name $bit]]} continue
            dict set seen [get_full_name $bit] 1
            set sources {}
            foreach mux_pin [get_pins -of_objects $mux -filter "direction == input"] {
                foreach source [get_pins -of_objects [get_nets -of_objects $mux_pin] -filter "direction == output"] {
                    if {[get_property [get_cells -of_objects $source] ref_name] eq "fakeram_256x128"} {
                        lappend sources $source
                    }
                }
            }
            foreach load $loads {
                set from_sram [tcl::mathfunc::max {*}[lmap source $sources {sram_delay $source $bit $load}]]
                puts $report [format "%s %s %s %.1f %s %.1f %.1f %.1f" [get_full_name $bit] [get_full_name $driver] \
                                  [get_property [get_cells -of_objects $driver] ref_name] [worst $driver slew] \
                                  [get_full_name $load] [worst $load slew] [wire_delay $driver $load] $from_sram]
            }
            incr western
        }
    }
}
puts "corridor timing: $western western read nets written to $::env(REPORT)"
if {$western != 512} {
    puts "corridor timing: FAIL, expected 512 western read nets"
    exit 1
}

# compare the lane sinks' clock arrival with the other registers'
# Lanes 0 to 7 are bits 0 to 511, groups 0 to 3 of T3's output and skid registers.
set groups [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set group [expr {[string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAM" : "other"}]
    if {[regexp {^u_tx_merge/g_(output|skid)\\?\[(\d)\\?\]\.(g_data\.u_main|u_aux|u_head|u_tail)\.} $name -> kind index]} {
        if {$index < 4} {
            set group [expr {$kind eq "skid" ? "capture" : "T3"}]
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) >= 1e6} {
        puts "corridor timing: FAIL, no clock arrival at $name"
        exit 1
    }
    dict lappend groups $group $arrival
    puts $report "sink $name $group [format %.1f $arrival]"
}
foreach group {capture T3 SRAM other} {
    if {![dict exists $groups $group]} {
        puts "corridor timing: FAIL, no $group registers of core_clk"
        exit 1
    }
    set values [dict get $groups $group]
    puts [format "corridor timing: %-8s %5d sinks of core_clk, clock arrival %.1f to %.1f ps, mean %.1f ps" $group \
              [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
              [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

close $report
puts "corridor timing: done"
