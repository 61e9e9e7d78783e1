# After global placement

# take off the partial blockage along the top of the SRAM row
# It only guides global placement (macros.tcl). Legalization would treat it as a hard blockage over the
# taps, and the DEF that sign-off reads could not hold it.
set block [ord::get_db_block]
set strips 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr strips
    }
}
if {$strips != 1} {
    error "global place: expected one partial blockage, found $strips"
}
puts "global place: partial blockage taken off"

# stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
