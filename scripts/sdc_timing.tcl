# Worst paths of one mode's constraints

source [file join [file dirname [info script]] read_corners.tcl]

# read the block
puts "sdc timing: reading the block"
read_verilog $::env(BLOCK_NETLIST)
link_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tarazed_llr"}]
foreach corner $corners {
    read_spef -corner $corner $::env(BLOCK_SPEF)
}
report_parasitic_annotation

# The project's own constraints propagate the clocks and resolve their budgets only once told that the
# tree is built. The hand-off constraints need no such variable.
if {$::env(SDC_KIND) eq "project"} {
    set clock_tree_built 1
}
puts "sdc timing: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "sdc timing: checking the constraints"
check_setup -verbose
puts "sdc timing: reporting paths"

# group the ports by interface
set groups [dict create all {}]
foreach {name pattern} {mac mac_* pcs pcs_* fec fec_* axi s_axil_* scan scan_* reset *_rst_n} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        dict set groups from_$name [list -from $inputs]
    }
    if {[llength $outputs]} {
        dict set groups to_$name [list -to $outputs]
    }
}

# add the SRAM inputs, whose own checks carry the SRAM derate
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
dict set groups to_sram [list -to [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != clk"]]

# report the worst path of each group, check and corner
set stream [open $::env(SDC_RESULT) w]
foreach corner $corners {
    foreach delay {max min} {
        dict for {group selection} $groups {
            set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $stream "$corner $delay $group none"
                continue
            }
            set path [lindex $paths 0]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts $stream [format "%s %s %s %s %s %.3f" $corner $delay $group $start $end [get_property $path slack]]
        }
    }
}
close $stream
puts "sdc timing: done, [dict size $groups] groups at $corners"
