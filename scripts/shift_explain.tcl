# Clock-gate arcs and checks of named scan elements

set corner $::env(CORNER)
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
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tarazed_llr"}]
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] scan_checks.tcl]

# find the gate above a register
proc gate_above {cell} {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    for {set depth 0} {$depth < 64} {incr depth} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set driver [get_cells -of_objects $drivers]
        if {[string match ICG* [get_property $driver ref_name]]} {
            return $driver
        }
        set pin [get_pins -of_objects $driver -filter "direction == input"]
    }
    return ""
}

# report each element
report_checks -path_delay min -group_path_count 1 > /dev/null
foreach name $::env(ELEMENTS) {
    set cell [get_cells $name]
    set ref [get_property $cell ref_name]
    set data [expr {[string match SDFH* $ref] ? "SI" : "D"}]
    puts "shift explain: $name ($ref), [clock_source $cell]"
    set gate [gate_above $cell]
    if {$gate ne ""} {
        set gate_name [get_full_name $gate]
        foreach pin {ENA SE} {
            puts "shift explain:   $gate_name/$pin is [sta::pin_sim_logic_value [get_pins $gate_name/$pin]] under the case values"
        }
        with_output_to_variable disabled {report_disabled_edges}
        foreach line [split $disabled \n] {
            if {[string first "$gate_name CLK GCLK" [string trim $line]] == 0} {
                puts "shift explain:   disabled arc: [string trim $line]"
            }
        }
    }
    foreach side {min max} {
        set ends [find_timing_paths -path_delay $side -to [get_pins $name/$data]]
        if {[llength $ends] == 0} {
            puts "shift explain:   no [expr {$side eq "min" ? "hold" : "setup"}] check ends at $name/$data"
        } else {
            set end [lindex $ends 0]
            puts [format "shift explain:   %s check at %s/%s, slack %.1f ps, from %s" [expr {$side eq "min" ? "hold" : "setup"}] \
                      $name $data [get_property $end slack] [get_full_name [get_property $end startpoint]]]
        }
    }
}
