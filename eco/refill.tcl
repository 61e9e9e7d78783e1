# Fill after a functional ECO

set input_db $::env(RESULTS_DIR)/5_2_route.odb
set output_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set filler_list $::env(RESULTS_DIR)/fillers.tsv
set start_list $::env(RESULTS_DIR)/start_cells.txt

read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]

# mark the row spans of cells that the start layout lacks
set start_cells {}
set list [open $start_list]
while {[gets $list name] >= 0} {
    dict set start_cells $name 1
}
close $list
set new_spans {}
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
    incr new_cells
}
puts "refill: $new_cells cells that the start layout lacks"

# put back each start fill cell whose sites are still free
set restored 0
set dropped 0
set list [open $filler_list]
while {[gets $list line] >= 0} {
    lassign [split $line "\t"] name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $new_spans $y]} {
        foreach span [dict get $new_spans $y] {
            lassign $span left end
            if {$left < $right && $x < $end} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $list
puts "refill: $restored start fill cells put back, $dropped left out under new cells"

# fill the rest of the gaps
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $output_db
puts "refill: wrote $output_db"
