# Frozen outline

# swap flops first
# The starting utilization is of the scan netlist, so the swap comes ahead of the floorplan.
source $::env(FLOW_DIR)/scan_swap.tcl

# add up cells and SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# print the starting utilization
# The outline is fixed, so a netlist change moves the utilization, not the die.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set utilization [expr {100 * ($cell_area + $sram_area) / $width / $height}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, aspect %.4f" \
          $cell_area $sram_area [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $width $height \
          [expr {$height / $width}]]
puts [format "floorplan: starting utilization %.2f%% (target %.0f%%)" $utilization \
          [expr {100 * $::env(STARTING_UTILIZATION)}]]
