# SRAM placement of the derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set halo $::env(MACRO_HALO)
set channel $::env(SRAM_CHANNEL)
set row_height 0.27

# find the SRAMs
# Replay SRAM k of each bank holds lanes 2k and 2k+1. The bank 0 SRAMs keep the released names (u_ram),
# and the other SRAM of g_ram[k] is its bank 1 twin.
set banks [dict create 0 {} 1 {}]
set table {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {![regexp {g_ram\\?\[(\d+)\\?\]\.(\w+)$} [$inst getName] -> index leaf]} {
                error "macros: replay SRAM [$inst getName] has no lane index"
            }
            dict lappend banks [expr {$leaf eq "u_ram" ? 0 : 1}] [list $index $inst]
        }
        fakeram7_256x32 {
            lappend table $inst
        }
    }
}
foreach bank {0 1} {
    dict set banks $bank [lmap entry [lsort -integer -index 0 [dict get $banks $bank]] {lindex $entry 1}]
}
if {[llength [dict get $banks 0]] != 8 || [llength [dict get $banks 1]] != 8 || [llength $table] != 1} {
    error "macros: expected 8 SRAMs in each bank and 1 frame table, found [llength [dict get $banks 0]],\
           [llength [dict get $banks 1]] and [llength $table]"
}

# place the two rows
# Bank 0 forms the row along the south edge and bank 1 the row directly above it, so each column holds
# the same lanes in both banks. Pairs face each other across a pin channel that runs through both rows,
# the west SRAM mirrored so that its pins, on the left edge of the LEF view, turn east. Neighbouring
# pairs abut on their pinless sides. The rows start WEST_STRIP from the west edge of the core, which
# leaves room for the port ranks of the MAC pins beside the SRAMs.
set master [[lindex [dict get $banks 0] 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_width + $channel}]
set row_left [expr {$core_left + $::env(WEST_STRIP)}]
set upper_bottom [expr {$core_bottom + ceil(($sram_height + 2 * $halo) / $row_height) * $row_height}]
set channels {}
foreach bank {0 1} bottom [list $core_bottom $upper_bottom] {
    set x $row_left
    foreach {west east} [dict get $banks $bank] {
        place_macro -macro_name [$west getName] -location [list $x $bottom] -orientation MY
        place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $channel}] $bottom] -orientation R0
        if {$bank == 0} {
            lappend channels [list [expr {$x + $sram_width}] [expr {$x + $sram_width + $channel}]]
        }
        set x [expr {$x + $pair_width}]
    }
}
set block_top [expr {$upper_bottom + $sram_height}]

# place the frame table
# It ends the upper row at its east end, level with the row's top edge and next to the scheduler,
# mirrored so that its pins face the strip along the east edge of the core.
set table [lindex $table 0]
set table_width [expr {double([[$table getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$table getMaster] getHeight]) / $dbu}]
set table_x [expr {$row_left + 4 * $pair_width}]
place_macro -macro_name [$table getName] -location [list $table_x [expr {$block_top - $table_height}]] -orientation MY
set east_strip [expr {$core_right - $table_x - $table_width}]
puts [format "macros: pin channels %.3f um wide, west strip %.3f um, east strip %.3f um, SRAM block %.3f um tall" \
          $channel $::env(WEST_STRIP) $east_strip [expr {$block_top - $core_bottom}]]

# fix the SRAMs and keep cells off their edges
foreach inst [concat [dict get $banks 0] [dict get $banks 1] [list $table]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    puts [format "macros: %-42s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# hold the bank multiplexers in their channels
# A multiplexer is a cell that reads a replay SRAM's read data, one bit of that SRAM's lane. The read
# pins of both banks lie in the lower 37 um of each SRAM. The CORRIDOR_PAIRS westernmost pairs send their
# bits east over the SRAM block to T3's registers beside the east edge (read_corridor.tcl), so each of
# their lanes' multiplexers stands level with that lane's PCS pins and its wires run straight east. The
# other pairs' multiplexers stand level with the upper bank's read pins, and their bits climb to T3 in
# the TX band. Each lane or pair gets a fence of its own, which only guides global placement
# (global_place_post.tcl).
set readers {}
foreach bank {0 1} {
    foreach inst [dict get $banks $bank] {
        regexp {g_ram\\?\[(\d+)\\?\]} [$inst getName] -> index
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                dict set readers [[$load getInst] getName] [expr {2 * $index + $bit / 64}]
            }
        }
    }
}
if {[dict size $readers] == 0} {
    error "macros: no cell reads the replay SRAMs' read data"
}

# find the heights of the lanes' PCS pins and of the upper bank's read pins
set pcs_pins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^pcs_tx_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend pcs_pins [expr {$bit / 64}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set read_pins {}
foreach inst [dict get $banks 1] {
    regexp {g_ram\\?\[(\d+)\\?\]} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend read_pins [expr {$index / 2}] [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
        }
    }
}

# place the fences
set fences {}
foreach pair {0 1 2 3} {
    if {$pair < $::env(CORRIDOR_PAIRS)} {
        foreach lane [lmap offset {0 1 2 3} {expr {4 * $pair + $offset}}] {
            set heights [lsort -integer [dict get $pcs_pins $lane]]
            lappend fences [list $pair bank_mux_${pair}_lane_$lane [lindex $heights 0] [lindex $heights end] \
                                [dict keys [dict filter $readers value $lane]]]
        }
    } else {
        set heights [lsort -integer [dict get $read_pins $pair]]
        lappend fences [list $pair bank_mux_$pair [lindex $heights 0] [lindex $heights end] \
                            [dict keys [dict filter $readers script {name lane} {expr {$lane / 4 == $pair}}]]]
    }
}
foreach fence $fences {
    lassign $fence pair name bottom top members
    lassign [lindex $channels $pair] left right
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round(($left + $halo) * $dbu)}] $bottom [expr {round(($right - $halo) * $dbu)}] $top
    set group [odb::dbGroup_create $region $name]
    set cell_area 0.0
    foreach member $members {
        set inst [$block findInst $member]
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "macros: %s, %d bank multiplexer cells (%.1f um2) held to x %.3f to %.3f, y %.3f to %.3f" \
              $name [llength $members] $cell_area [expr {$left + $halo}] [expr {$right - $halo}] \
              [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# keep other logic out of the channels
# Without this, global placement filled the upper row's channels with T3 registers, whose wires then
# crossed the SRAM block. A soft blockage steers global placement only, so the buffers that repair puts
# on the SRAM inputs can still stand beside their pins. Each channel is covered from the core's bottom
# edge to the top of the block, but for its fences.
foreach pair {0 1 2 3} span $channels {
    lassign $span left right
    set spans [lsort -integer -index 0 [lmap fence $fences {
        if {[lindex $fence 0] != $pair} continue
        lrange $fence 2 3
    }]]
    set bottom [$core yMin]
    foreach span [concat $spans [list [list [expr {round($block_top * $dbu)}] 0]]] {
        lassign $span fence_bottom fence_top
        if {$fence_bottom > $bottom} {
            set keep_out [odb::dbBlockage_create $block [expr {round($left * $dbu)}] $bottom \
                              [expr {round($right * $dbu)}] $fence_bottom]
            $keep_out setSoft
        }
        set bottom [expr {max($bottom, $fence_top)}]
    }
}
puts "macros: [llength $channels] channels kept free of logic but for the multiplexers"

# thin out the cells along the top of the SRAM block
# Wires from the channels rise out of the block's top edge and fan out there, as in the released
# floorplan. The strip guides global placement only and is taken off after it (global_place_post.tcl).
set strip_bottom [expr {$block_top + $halo}]
set strip_top [expr {$strip_bottom + $::env(ROW_STRIP_HEIGHT)}]
set strip [odb::dbBlockage_create $block [$core xMin] [expr {round($strip_bottom * $dbu)}] \
               [$core xMax] [expr {round($strip_top * $dbu)}]]
$strip setMaxDensity $::env(ROW_STRIP_DENSITY)
puts [format "macros: cells from %.3f to %.3f um held to %s%% for global placement" \
          $strip_bottom $strip_top $::env(ROW_STRIP_DENSITY)]

# hold the port ranks to the strips
source $::env(BLOCK_FLOW_DIR)/port_ranks.tcl

# hold T1 and T2 of the lanes beside the SRAM block in the TX band
source $::env(BLOCK_FLOW_DIR)/tx_ranks.tcl

# hold the western capture ranks with their lanes and route their read data
source $::env(BLOCK_FLOW_DIR)/read_corridor.tcl
