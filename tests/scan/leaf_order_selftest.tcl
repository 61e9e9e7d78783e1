# Self-test of the checks in the scan leaf ordering
#
# Run on a database with stitched chains, with LEAF_ODB, FLOW_DIR and SCAN_CHAINS set. With
# LEAF_BREAK unset the ordering must go through; with LEAF_BREAK set to a chain number, that chain is
# cut after its tenth flop first, and the ordering must stop and name the chain.

read_db $::env(LEAF_ODB)
set block [ord::get_db_block]

if {[info exists ::env(LEAF_BREAK)]} {
    set chain $::env(LEAF_BREAK)
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set pin ""
    for {set step 0} {$step < 10} {incr step} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            puts "leaf order selftest: FAIL, chain $chain has no direct scan link at step $step to cut"
            exit 1
        }
        set net [[[$pin getInst] findITerm QN] getNet]
        set cut $pin
        set pin ""
    }
    $cut disconnect
    puts "leaf order selftest: cut chain $chain at [[$cut getInst] getName]/SI"
    if {![catch {source $::env(FLOW_DIR)/scan_leaf_order.tcl} message]} {
        puts "leaf order selftest: FAIL, the ordering went through a cut chain"
        exit 1
    }
    if {![string match "*chain $chain breaks*" $message]} {
        puts "leaf order selftest: FAIL, the ordering stopped for another reason: $message"
        exit 1
    }
    puts "leaf order selftest: the cut chain stopped the ordering: $message"
} else {
    if {[catch {source $::env(FLOW_DIR)/scan_leaf_order.tcl} message]} {
        puts "leaf order selftest: FAIL, the ordering stopped on intact chains: $message"
        exit 1
    }
    puts "leaf order selftest: intact chains ordered"
}
