# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set halo $::env(MACRO_HALO)
set channel $::env(SRAM_CHANNEL)

# find the SRAMs
# Replay SRAM k holds lanes 2k and 2k+1, so the row runs west to east in index order.
set replay {}
set table {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            regexp {g_ram\\?\[(\d+)\\?\]} [$inst getName] -> index
            lappend replay [list $index $inst]
        }
        fakeram7_256x32 {
            lappend table $inst
        }
    }
}
set replay [lmap entry [lsort -integer -index 0 $replay] {lindex $entry 1}]
if {[llength $replay] != 8 || [llength $table] != 1} {
    error "macros: expected 8 replay SRAMs and 1 frame table, found [llength $replay] and [llength $table]"
}

# place the replay row and the frame table
# Pairs face each other across a pin channel, the west one mirrored so that its pins, on the left edge of
# the LEF view, turn east. Neighbouring pairs abut on their pinless sides. The frame table ends the row at
# its east end, mirrored so that its pins face a channel of its own along the east edge of the core. In
# the TX band it would block M4 under the PCS TX pins of the lowest lanes, whose wires would then all have
# to cross it on M6.
set master [[lindex $replay 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set table [lindex $table 0]
set table_width [expr {double([[$table getMaster] getWidth]) / $dbu}]
set table_channel $::env(TABLE_CHANNEL)
set spare [expr {$core_width - 8 * $sram_width - $table_width - $table_channel - 2 * $halo}]
set channel [expr {min($channel, $spare / 4)}]
set pair_width [expr {2 * $sram_width + $channel}]
puts [format "macros: pin channels %.3f um wide, frame table channel %.3f um" $channel $table_channel]
set row_start [expr {$core_left + $halo}]
foreach {west east} $replay {
    place_macro -macro_name [$west getName] -location [list $row_start $core_bottom] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$row_start + $sram_width + $channel}] $core_bottom] -orientation R0
    set row_start [expr {$row_start + $pair_width}]
}
set table_x [expr {$core_right - $table_channel - $table_width}]
place_macro -macro_name [$table getName] -location [list $table_x $core_bottom] -orientation MY

# fix the SRAMs and keep cells off their edges
foreach inst [concat $replay [list $table]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    puts [format "macros: %-36s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# thin out the cells along the top of the SRAM row
# Wires from the SRAM pins rise out of the row's top edge and fan out there, under the PCS pins of the
# lowest TX lanes, and global placement packed that strip as full as the rest of the TX band: global
# routing then left gcell edges there one track over its reserve. The strip guides global placement
# only and is taken off after it (global_place_post.tcl).
set strip_bottom [expr {$core_bottom + $sram_height + $halo}]
set strip_top [expr {$strip_bottom + $::env(ROW_STRIP_HEIGHT)}]
set strip [odb::dbBlockage_create $block [$core xMin] [expr {round($strip_bottom * $dbu)}] \
               [$core xMax] [expr {round($strip_top * $dbu)}]]
$strip setMaxDensity $::env(ROW_STRIP_DENSITY)
puts [format "macros: cells from %.3f to %.3f um held to %s%% for global placement" \
          $strip_bottom $strip_top $::env(ROW_STRIP_DENSITY)]
