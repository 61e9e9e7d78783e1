# Netlist of a flow stage for the equivalence check, in laypnr

read_db $::env(EQ_ODB)

# take off the scan outputs and the taps
# The RTL ties the scan outputs low and the chains drive them, and the taps have no function.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
puts "netlist: wrote $::env(EQ_NETLIST)"
