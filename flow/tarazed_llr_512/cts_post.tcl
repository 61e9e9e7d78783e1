# Clock tree of the derivative, after the tree is built

# hang the SRAMs on the tree and repair setup
# This is the hold repair trial's hook: the released SRAM branches, the cfg_clk delay and setup repair,
# with hold left to global routing.
source $::env(FLOW_DIR)/hold_trial/cts_post.tcl

# collect the free-running core_clk nets again
set block [ord::get_db_block]
set free_nets {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend free_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} continue
        lappend queue [[$inst findITerm Y] getNet]
    }
}

# drive each SRAM's clock buffer again from a near net
# Setup repair and legalization behind the SRAM branches moved the SRAM offsets by -12 to +4 ps on the
# first layout, and where a buffer hung 45 to 60 um from its driver in the crowded tops of the eastern
# channels the extraction read it 10 to 15 ps later against its registers than the estimate did. Each
# SRAM's own buffer is therefore timed again on the legal placement with every free-running net whose
# driver lies within SRAM_CLOCK_REACH um, and every size, and takes the pair closest to
# SRAM_CLOCK_OFFSET ahead of the registers that feed it; within 1 ps the nearer driver wins.
set offset $::env(SRAM_CLOCK_OFFSET)
set reach [expr {round($::env(SRAM_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]
set sizes {2 3 4 5 6f 8 10 12f}
set changed 0
foreach entry $::sram_clock_pins {
    lassign $entry name
    set pin [[$block findInst $name] findITerm clk]
    set inputs [get_pins -filter "direction == input" [get_full_name [get_cells $name]]/*]
    set starts [lmap start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_clock] ne "1"} continue
        if {"core_clk" ni [lmap clock [get_property $start clocks] {get_name $clock}]} continue
        set start
    }]
    set target [expr {[mean_arrival $starts] - $offset}]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sram_clock_buffer_\d+$} [[$driver getInst] getName]]} {
        puts "clock tree: $name is left as it is, behind a padding buffer or none of its own"
        continue
    }
    set buffer [$driver getInst]
    set original [list [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName]]
    set before [expr {[clock_arrival $name/clk] - $target}]

    # time the near nets with each size
    lassign [$buffer getLocation] x y
    set candidates [list [[$buffer findITerm A] getNet]]
    foreach net $free_nets {
        set source [$net getFirstOutput]
        if {$source eq "NULL" || $net in $candidates} continue
        lassign [[$source getInst] getLocation] source_x source_y
        if {abs($source_x - $x) + abs($source_y - $y) <= $reach} {
            lappend candidates $net
        }
    }
    set timed {}
    foreach net $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        lassign [[[$net getFirstOutput] getInst] getLocation] source_x source_y
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            set error [expr {[clock_arrival $name/clk] - $target}]
            lappend timed [list [expr {round(abs($error))}] [expr {abs($source_x - $x) + abs($source_y - $y)}] \
                               $net $size $error]
        }
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $timed]] 0] rounded distance net size after
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    if {[list [$net getName] [[$buffer getMaster] getName]] ne $original} {
        incr changed
    }
    puts [format "clock tree: %s %.1f ps from its aim, %.1f ps on %s, %.0f um away, with BUFx%s, of %d nets" \
              $name $before $after [$net getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] $size \
              [llength $candidates]]
}
detailed_placement
estimate_parasitics -placement
puts "clock tree: SRAM clock buffers timed again, $changed changed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
