# Clock tree figures at one corner

set corner $::env(CORNER)
set skew_limit 80.0
set insertion_limit 350.0
set difference_limit 50.0
set offset_range {40.0 60.0}
set failures 0

proc verdict {ok message} {
    global failures
    puts [expr {$ok ? "pass: $message" : "FAIL: $message"}]
    if {!$ok} {
        incr failures
    }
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
link_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tarazed_llr"}]
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)

# Latencies are read without the variation derates, as the tree's own delay.
unset_timing_derate
puts "clock tree: corner $corner, [file tail $::env(NETLIST)] with [file tail $::env(SPEF)]"

# Returns the clock arrival of each pin, skipping pins that the clock does not reach.
proc arrivals {pins} {
    set result {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            lappend result $arrival
        }
    }
    return $result
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# measure each domain
foreach clock {core_clk cfg_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    set values [arrivals $pins]
    if {[llength $values] == 0 || [llength $values] < [llength $pins]} {
        verdict 0 "$clock: [llength $values] of [llength $pins] clock pins have a clock arrival"
        continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set insertion $clock $high
    puts [format "clock tree: %-8s %5d sinks, latency %.1f to %.1f ps, mean %.1f ps" \
              $clock [llength $values] $low $high [mean $values]]
    verdict [expr {$high - $low <= $skew_limit}] [format "%s skew %.1f ps, limit %.0f" $clock [expr {$high - $low}] $skew_limit]
    verdict [expr {$high <= $insertion_limit}] [format "%s insertion delay %.1f ps, limit %.0f" $clock $high $insertion_limit]
}

# compare the domains
if {[dict size $insertion] == 2} {
    set difference [expr {abs([dict get $insertion core_clk] - [dict get $insertion cfg_clk])}]
    verdict [expr {$difference <= $difference_limit}] \
        [format "core_clk and cfg_clk insertion delays %.1f ps apart, limit %.0f" $difference $difference_limit]
}

# SRAM clocks against the registers that feed them
# The offset is held to its range at the slow corner, where the tree was balanced, and only reported
# at the others, where every delay scales down with the cells.
set srams [get_cells -filter "ref_name =~ fakeram*" -hierarchical *]
set expected [expr {[info exists ::env(SRAM_COUNT)] ? $::env(SRAM_COUNT) : 9}]
if {[llength $srams] != $expected} {
    verdict 0 "[llength $srams] SRAMs found, $expected expected"
}
foreach sram $srams {
    set name [get_full_name $sram]
    set inputs [get_pins -filter "direction == input" $name/*]
    set starts {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_clock] ne "1" || [get_full_name $start] eq "$name/clk"} continue
        if {"core_clk" ni [lmap clock [get_property $start clocks] {get_name $clock}]} continue
        lappend starts $start
    }
    set feeding [arrivals $starts]
    set own [arrivals [get_pins $name/clk]]
    if {[llength $feeding] == 0 || [llength $own] == 0} {
        verdict 0 "$name: no clock arrival at the SRAM or its feeding registers"
        continue
    }
    set offset [expr {[mean $feeding] - $own}]
    set message [format "%s clocked %.1f ps before its %d feeding registers" $name $offset [llength $feeding]]
    if {$corner eq "SS"} {
        lassign $offset_range low high
        verdict [expr {$offset >= $low && $offset <= $high}] "$message, range $low to $high"
    } else {
        puts "clock tree: $message"
    }
}

if {$failures} {
    puts "clock tree: FAIL at $corner, $failures checks"
    exit 1
}
puts "clock tree: pass at $corner"
