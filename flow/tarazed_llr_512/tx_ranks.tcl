# T2 of the lowest lanes

# Left free, global placement put T2's register group of lanes 0 and 1 in the west strip beside T0 of
# those lanes, and its beat crossed the whole SRAM block to T3 on M6 in the bands of lanes 0 and 1, which
# also carry those lanes' read data: global routing then ended 48 tracks over, most of them in these bands
# and where T1's write data enters the block (run 035). Each register group named in TX_RANK_T2 is
# therefore held in the west strip between the port rank boxes and the block, starting at the height of a
# lane whose band has room for its beat, in a box tall enough for its registers and clock gates at
# TX_RANK_DENSITY. The box only guides global placement (global_place_post.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# strip between the port rank boxes and the block
set row_left [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set row_left [expr {min($row_left, [[$inst getBBox] xMin])}]
    }
}
set left [expr {[$core xMin] + round($::env(RANK_WIDTH) * $dbu)}]
set right [expr {$row_left - round($::env(MACRO_HALO) * $dbu)}]

# hold each group from its lane upwards
foreach {group_index lane} $::env(TX_RANK_T2) {
    set port_ranks [$block findGroup port_ranks_west_tx_$lane]
    if {$port_ranks eq "NULL"} {
        error "tx ranks: lane $lane has no port rank box on the west edge"
    }
    set bottom [[lindex [[$port_ranks getRegion] getBoundaries] 0] yMin]

    set cells {}
    set area 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_tx_forward/u_station\.g_group\\?\[(\d+)\\?\]\.} [$inst getName] -> index] && $index == $group_index} {
            lappend cells $inst
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
    }
    if {[llength $cells] == 0} {
        error "tx ranks: T2 has no register group $group_index"
    }

    set top [expr {$bottom + round(double($area) / $::env(TX_RANK_DENSITY) / ($right - $left))}]
    set region [odb::dbRegion_create $block t2_group_$group_index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region t2_group_$group_index]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "tx ranks: T2 group %d, %d cells, in x %.2f to %.2f, y %.2f to %.2f um" $group_index [llength $cells] \
              [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}] \
              [expr {double($top) / $dbu}]]
}
