# Power of one activity window

set window $::env(WINDOW)
set minimum_coverage 95.0

proc fail {message} {
    global window
    puts "power: FAIL in the $window window, $message"
    exit 1
}

# check the inputs
foreach name {FLOW_HOME NETLIST SPEF SDC VCD VCD_SCOPE LIMITS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
foreach name {NETLIST SPEF SDC VCD LIMITS} {
    if {![file readable $::env($name)]} {
        fail "no file at $::env($name) ($name)"
    }
}

# read the typical libraries
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                       OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                       SEQ_${vt}VT_TT_nldm_220123.lib] {
        read_liberty $platform/asap7sc7p5t_$group
    }
}

# read the SRAM views without their read-data arcs
# The timer carries no activity through an SRAM's clock-to-read-data arc, so the read data and the
# logic that it feeds would get none from the window. A copy of each view beside the report drops
# that arc, which makes the read-data pins start points that take their activity from the window. No
# timing is reported here, and those pins see an ideal slew.
foreach sram {fakeram_256x128 fakeram7_256x32} {
    set file [open $platform/$sram.lib]
    set text [read $file]
    close $file
    set bus [string first "bus(rd_out)" $text]
    set start [string first "timing()" $text $bus]
    if {$bus < 0 || $start < 0} {
        fail "no read-data arc in $platform/$sram.lib"
    }
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        set char [string index $text $end]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                break
            }
        }
    }
    set view $::env(REPORT).$sram.lib
    set copy [open $view w]
    puts $copy "[string range $text 0 [expr {$start - 1}]][string range $text [expr {$end + 1}] end]"
    close $copy
    read_liberty $view
}

# read the routed design
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tarazed_llr"}]
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
puts "power: TT, [file tail $::env(NETLIST)] with [file tail $::env(SPEF)], window $window"

# read the window
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
puts "power: activity from [file tail $::env(VCD)] under $::env(VCD_SCOPE)"

# check the annotation
# A pin counts as annotated when the power uses an activity from the window, or the clock's own
# activity on an ungated clock net. Internal pins of the flops carry none.
set pins 0
set annotated 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd clock constant}} {
        incr annotated
    } else {
        lappend unannotated $pin
    }
}
if {$pins == 0} {
    fail "the netlist has no connected pins"
}
set coverage [expr {100.0 * $annotated / $pins}]
set listing [open $::env(REPORT).unannotated w]
set at_sram 0
set behind_sram 0
foreach pin $unannotated {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr at_sram
    } elseif {$drivers ne "" && [string match fakeram* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
        incr behind_sram
    }
    puts $listing [get_full_name $pin]
}
close $listing
puts [format "power: activity on %.1f %% of %d pins, %d without it (%d at the SRAMs, %d driven by them, %d others)" \
          $coverage $pins [llength $unannotated] $at_sram $behind_sram \
          [expr {[llength $unannotated] - $at_sram - $behind_sram}]]
if {$coverage < $minimum_coverage} {
    fail [format "activity on only %.1f %% of the pins, %.0f %% needed (pins without it in %s.unannotated)" \
              $coverage $minimum_coverage $::env(REPORT)]
}

# add up the groups
report_power
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    fail "the power report has [llength $figures] figures, 24 expected"
}
set groups {total sequential combinational clock macro}
foreach group $groups index {0 4 8 12 16} {
    lassign [lrange $figures $index [expr {$index + 3}]] internal switching leakage sum
    foreach kind {internal switching leakage sum} {
        set power($group,$kind) [expr {1000.0 * [set $kind]}]
    }
    if {!($power($group,sum) > 0.0)} {
        fail "the $group power is empty"
    }
}

# add the fixed SRAM power of the specification's limits
set fixed 0.0
set fixed_text {}
set limits [open $::env(LIMITS)]
set section ""
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*\[([^]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> cell each]} {
        set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell"]]
        set fixed [expr {$fixed + $count * $each}]
        lappend fixed_text "$count $cell at $each mW"
    }
}
close $limits
if {$fixed_text eq ""} {
    fail "no fixed SRAM power in the limits"
}
if {!($fixed > 0.0)} {
    fail "no SRAM of the limits' fixed power is in the netlist"
}

# find the clock gates that ran
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gates_running 0
array set unit_gates {}
array set unit_running {}
foreach gate $gates {
    if {![regexp {^(u_[^\\/]+)[\\]?/} [get_full_name $gate] -> unit]} {
        set unit top
    }
    incr unit_gates($unit)
    incr unit_running($unit) 0
    set output [get_pins -of_objects $gate -filter "direction == output"]
    if {[lindex [get_property $output activity] 0] > 0.0} {
        incr gates_running
        incr unit_running($unit)
    }
}
set by_unit {}
foreach unit [lsort [array names unit_gates]] {
    lappend by_unit "$unit $unit_running($unit)/$unit_gates($unit)"
}

# write the report
set total [expr {$power(total,sum) + $fixed}]
set cells [expr {$power(sequential,sum) + $power(combinational,sum) + $power(clock,sum)}]
set report [open $::env(REPORT) w]
set lines {}
lappend lines "power at TT in the $window window, in mW"
lappend lines [format "%-26s %9s %9s %9s %9s" group internal switching leakage total]
foreach group {clock sequential combinational macro} name {"clock network" sequential combinational "SRAMs (Liberty)"} {
    lappend lines [format "%-26s %9.3f %9.3f %9.3f %9.3f" $name $power($group,internal) $power($group,switching) \
                       $power($group,leakage) $power($group,sum)]
}
lappend lines [format "%-26s %9s %9s %9s %9.3f" "SRAMs (fixed, limits)" - - - $fixed]
lappend lines [format "%-26s %9.3f %9.3f %9.3f %9.3f" total $power(total,internal) $power(total,switching) \
                   $power(total,leakage) $total]
lappend lines "fixed SRAM power: [join $fixed_text {, }]"
lappend lines [format "clock network share: %.1f %% of the total, %.1f %% of the standard cells" \
                   [expr {100.0 * $power(clock,sum) / $total}] [expr {100.0 * $power(clock,sum) / $cells}]]
lappend lines "clock gates whose output toggled: $gates_running of [llength $gates]"
lappend lines "clock gates toggling by unit: [join $by_unit {, }]"
lappend lines [format "activity on %.1f %% of %d pins (%d without it)" $coverage $pins [llength $unannotated]]
foreach line $lines {
    puts $report $line
    puts "power: $line"
}
close $report
puts [format "power: pass, %.2f mW in the %s window" $total $window]
