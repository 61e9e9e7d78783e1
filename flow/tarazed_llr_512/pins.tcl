# Pin placement of the derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set edges [dict create west $die_left east $die_right]

# Spreads pins evenly from low to high along the die edge at x or y = edge, alternating between two layers.
proc place_spread {pins side edge low high layers} {
    set count [llength $pins]
    set step [expr {($high - $low) / max($count, 1)}]
    set index 0
    foreach pin $pins {
        set along [expr {$low + ($index + 0.5) * $step}]
        if {$side eq "west" || $side eq "east"} {
            set location [list $edge $along]
        } else {
            set location [list $along $edge]
        }
        place_pin -pin_name $pin -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
        incr index
    }
}

# sort the ports into lanes
# Each MAC pin sits at the height of the PCS or FEC pin of its lane: a data bit belongs to lane bit/64,
# a per-lane control bit to its lane, and a per-slice flag to the first lane of its slice. Handshakes and
# slot fields go into a control window between the TX and RX bands.
set lanes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(mac|pcs|fec)_(tx|rx)_(\w+?)(?:\[(\d+)\])?$} $name -> side direction field bit]} continue
    set edge [expr {$side eq "mac" ? "west" : "east"}]
    switch -regexp -- $field {
        ^data$ { set lane [expr {$bit / 64}] }
        ^ctl$ { set lane $bit }
        ^(cw_start|uncorr)$ { set lane [expr {4 * $bit}] }
        default { set lane control }
    }
    dict lappend lanes $direction,$edge,$lane [list $field [expr {$bit eq "" ? 0 : $bit}] $name]
}

# size the lane windows
# The TX windows fill the edge from the bottom of the core up to RX_PIN_SPAN below its top, and the RX
# windows the rest, so the lowest TX lanes sit beside the SRAM block with their port ranks in the strips
# at its sides. The handshakes and slot fields of both directions meet at the split, level with the TX
# band, where T0's control fans out to T1. A window's height follows the larger of its two edges' pin
# counts.
set split [expr {$core_top - $::env(RX_PIN_SPAN)}]
set spans [dict create tx [list $core_bottom $split] rx [list $split $core_top]]
set windows {tx {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 control} rx {control 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}

foreach direction {tx rx} {
    set weights {}
    foreach lane [dict get $windows $direction] {
        set west [expr {[dict exists $lanes $direction,west,$lane] ? [llength [dict get $lanes $direction,west,$lane]] : 0}]
        set east [expr {[dict exists $lanes $direction,east,$lane] ? [llength [dict get $lanes $direction,east,$lane]] : 0}]
        lappend weights [expr {max($west, $east)}]
    }
    lassign [dict get $spans $direction] low high
    set scale [expr {($high - $low) / [tcl::mathop::+ {*}$weights]}]
    puts [format "pins: %s windows from %.3f to %.3f um, a pin every %.0f nm" $direction $low $high [expr {1000 * $scale}]]

    # place each window on both edges
    foreach lane [dict get $windows $direction] weight $weights {
        set top [expr {$low + $weight * $scale}]
        foreach edge {west east} {
            if {![dict exists $lanes $direction,$edge,$lane]} continue
            set ordered [lsort -index 0 [lsort -integer -index 1 [dict get $lanes $direction,$edge,$lane]]]
            place_spread [lmap entry $ordered {lindex $entry 2}] $edge [dict get $edges $edge] $low $top {M4 M6}
        }
        set low $top
    }
}

# place AXI4-Lite, clocks and resets north
# The clocks sit in the middle of the group, with the write channels west of them and the read
# channels east.
set write_side [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^s_axil_(aw|w|b)} $name]} continue
    set name
}]]
set read_side [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^s_axil_(ar|r)} $name]} continue
    set name
}]]
set north [concat $write_side {core_rst_n core_clk cfg_clk cfg_rst_n} $read_side]
set pitch 0.5
set centre [expr {($core_left + $core_right) / 2}]
set half [expr {[llength $north] * $pitch / 2}]
place_spread $north north $die_top [expr {$centre - $half}] [expr {$centre + $half}] {M5 M7}

# place scan south
# Chain k's input and output sit under the k-th strip of the core, where its flops are stitched.
set chains $::env(SCAN_CHAINS)
set strip [expr {($core_right - $core_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set middle [expr {$core_left + ($chain + 0.5) * $strip}]
    place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [expr {$middle - 1}] $die_bottom] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$middle + 1}] $die_bottom] -force_to_die_boundary
}
set centre [expr {($core_left + $core_right) / 2}]
place_pin -pin_name test_mode -layer M7 -location [list [expr {$centre - 0.5}] $die_bottom] -force_to_die_boundary
place_pin -pin_name scan_en -layer M7 -location [list [expr {$centre + 0.5}] $die_bottom] -force_to_die_boundary

# check that every port has a place
set missing [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] && [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $missing]} {
    error "pins: [llength $missing] ports have no place, such as [lrange $missing 0 4]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
