# Functional ECO 1 on the routed layout

set base_db $::env(ECO_BASE_DB)
set output_db $::env(RESULTS_DIR)/5_2_drt.odb
set filler_list $::env(RESULTS_DIR)/fillers.tsv

read_db $base_db
set block [ord::get_db_block]
set db [ord::get_db]

# note and take out the fill
# The fill goes back in after the timing ECO, where the new cells leave its sites free.
set fillers [open $filler_list w]
set filler_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    puts $fillers [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
    incr filler_count
}
close $fillers
remove_fillers
puts "eco1: $filler_count fill cells noted and taken out"

# note where every start cell stands
set start_places {}
set start_cells [open $::env(RESULTS_DIR)/start_cells.txt w]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    puts $start_cells [$inst getName]
}
close $start_cells

source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $inst_name has no net on $pin"
    }
    return [$iterm getNet]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells and nets are named eco1_*. Each cell starts at the mean of the start cells it serves,
# and the legalizer takes it to the nearest free sites.
set added_cells {}
set added_nets {}
set touched_nets {}
set cell_index 0

proc new_net {} {
    set name "eco1_net_[llength $::added_nets]"
    set net [odb::dbNet_create $::block $name]
    lappend ::added_nets $net
    return $net
}

proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

proc add_cell {master_name inputs anchors {output ""} {pins {A B C D}}} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
    }
    set name "eco1_[incr ::cell_index]"
    set inst [odb::dbInst_create $::block $master $name]
    foreach net $inputs pin [lrange $pins 0 [expr {[llength $inputs] - 1}]] {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$output eq ""} {
        set output [new_net]
    }
    [$inst findITerm Y] connect $output
    set xs 0
    set ys 0
    foreach anchor $anchors {
        lassign [inst_center $anchor] x y
        incr xs $x
        incr ys $y
    }
    set count [llength $anchors]
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
    lappend ::added_cells $inst
    return $output
}

# Returns up to limit nets, all low only when every net of the list is low, from OR gates of up to four
# inputs.
proc or_tree {nets anchors {limit 1}} {
    while {[llength $nets] > $limit} {
        set next {}
        set next_anchors {}
        for {set i 0} {$i < [llength $nets]} {incr i 4} {
            set group [lrange $nets $i [expr {$i + 3}]]
            set group_anchors [concat {*}[lrange $anchors $i [expr {$i + 3}]]]
            switch [llength $group] {
                1 { lappend next [lindex $group 0] }
                2 { lappend next [add_cell OR2x2_ASAP7_75t_R $group $group_anchors] }
                3 { lappend next [add_cell OR3x1_ASAP7_75t_R $group $group_anchors] }
                4 { lappend next [add_cell OR4x1_ASAP7_75t_R $group $group_anchors] }
            }
            lappend next_anchors $group_anchors
        }
        set nets $next
        set anchors $next_anchors
    }
    return $nets
}

# Returns the complement of the carry out of a + b, from the complements of both. Up to three bits ripple,
# with ~carry(i+1) = MAJ(~a(i), ~b(i), ~carry(i)); wider sums take a tree of generate and propagate terms.
proc carry_out_n {a_n b_n anchors} {
    set width [llength $a_n]
    if {$width <= 3} {
        set carry_n [add_cell OR2x2_ASAP7_75t_R [list [lindex $a_n 0] [lindex $b_n 0]] [lindex $anchors 0]]
        for {set bit 1} {$bit < $width} {incr bit} {
            set carry_n [add_cell MAJx2_ASAP7_75t_R [list [lindex $a_n $bit] [lindex $b_n $bit] $carry_n] \
                             [lindex $anchors $bit]]
        }
        return $carry_n
    }

    # generate and propagate of each bit
    set groups {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set operands [list [lindex $a_n $bit] [lindex $b_n $bit]]
        set generate [add_cell NOR2x1_ASAP7_75t_R $operands [lindex $anchors $bit]]
        set propagate ""
        if {$bit > 0} {
            set propagate [add_cell NAND2x1_ASAP7_75t_R $operands [lindex $anchors $bit]]
        }
        lappend groups [list $generate $propagate [lindex $anchors $bit]]
    }

    # join neighbours until one group is left: G = G_high | P_high & G_low, P = P_high & P_low
    while {[llength $groups] > 1} {
        set joined {}
        for {set i 0} {$i + 1 < [llength $groups]} {incr i 2} {
            lassign [lindex $groups $i] generate_low propagate_low anchors_low
            lassign [lindex $groups [expr {$i + 1}]] generate_high propagate_high anchors_high
            set group_anchors [concat $anchors_low $anchors_high]
            set generate [add_cell AO21x1_ASAP7_75t_R [list $propagate_high $generate_low $generate_high] \
                              $group_anchors {} {A1 A2 B}]
            set propagate ""
            if {$i > 0} {
                set propagate [add_cell AND2x2_ASAP7_75t_R [list $propagate_high $propagate_low] $group_anchors]
            }
            lappend joined [list $generate $propagate $group_anchors]
        }
        if {[llength $groups] % 2} {
            lappend joined [lindex $groups end]
        }
        set groups $joined
    }
    set generate [lindex $groups 0 0]
    return [add_cell INVx1_ASAP7_75t_R [list $generate] [lindex $groups 0 2]]
}

# Moves a load pin from its net onto a new net, which is returned.
proc split_load {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    set net [new_net]
    $iterm connect $net
    return [list $old $net]
}

# Returns the nets of a buffer tree from its root, each with 1 where an odd number of inverters lies between.
proc buffer_tree {root} {
    set found [list [list $root 0]]
    for {set i 0} {$i < [llength $found]} {incr i} {
        lassign [lindex $found $i] net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lappend found [list [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        }
    }
    return $found
}

# Returns the true-polarity net of a reset tree whose loads all lie in one block, the one with most loads.
proc reset_leaf {root block_prefix} {
    set best ""
    set best_loads 0
    foreach entry [buffer_tree $root] {
        lassign $entry net parity
        if {$parity} continue
        set loads 0
        set inside 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {![string match "$block_prefix/*" [[$iterm getInst] getName]]} {
                set inside 0
            }
        }
        if {$inside && $loads > $best_loads} {
            set best $net
            set best_loads $loads
        }
    }
    if {$best eq ""} {
        error "eco1: no net of the tree from [$root getName] serves $block_prefix alone"
    }
    puts "eco1: reset taken from [$best getName], $best_loads loads in $block_prefix"
    return $best
}

# Returns the net of a register output at a load, and whether buffers inverted it, tracing back from the load.
proc traced_from {net register} {
    set source [pin_net $register QN]
    set parity 1
    while {$net ne $source} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
            error "eco1: [$net getName] is not a buffered copy of $register"
        }
        if {$kind eq "INV"} {
            set parity [expr {1 - $parity}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $parity
}

# Returns 1 if a net is a copy of a register's output through buffers and inverters.
proc copy_of {net register} {
    set source [[$register findITerm QN] getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        if {$net eq $source} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# AND terms of the AND-OR cells that drive register inputs
set and_or_terms {
    AO21 {{A1 A2} {B}}
    AO22 {{A1 A2} {B1 B2}}
    AO32 {{A1 A2 A3} {B1 B2}}
    AO33 {{A1 A2 A3} {B1 B2 B3}}
    AO221 {{A1 A2} {B1 B2} {C}}
    AO331 {{A1 A2 A3} {B1 B2 B3} {C}}
}

# Makes a register's next value one when saturate is high.
# Where an AND-OR cell drives the register, saturate is ORed into each input of the term that holds the
# register's own value, since (a | s) & (b | s) = a & b | s. That term's inputs arrive early, and the sum
# term, on the slowest paths from the clear toggles, keeps its delay. Elsewhere an OR goes before the
# register. A net that several registers' terms share gets one OR, kept in the named dict.
proc saturate_bit {flop saturate cache_name} {
    upvar $cache_name cache
    set next [[$flop findITerm D] getNet]
    set gate [[$next getFirstOutput] getInst]
    set kind [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] ""]
    set term {}
    if {[dict exists $::and_or_terms $kind] && [llength [$next getITerms]] == 2} {
        foreach pins [dict get $::and_or_terms $kind] {
            foreach pin $pins {
                if {[copy_of [[$gate findITerm $pin] getNet] $flop]} {
                    set term $pins
                }
            }
        }
    }
    if {![llength $term]} {
        lassign [split_load [$flop getName] D] next saturated_next
        add_cell OR2x2_ASAP7_75t_SL [list $next $saturate] [list $flop] $saturated_next
        return
    }
    foreach pin $term {
        set iterm [$gate findITerm $pin]
        set net [$iterm getNet]
        if {![dict exists $cache $net]} {
            dict set cache $net [add_cell OR2x2_ASAP7_75t_R [list $net $saturate] [list $gate]]
        }
        touch $net
        $iterm disconnect
        $iterm connect [dict get $cache $net]
    }
}

# reset nets
# The synchronizers' outputs and the first stages of their trees lie on the slowest paths, which run from
# cfg_clk into the counters, so the new loads hang on a leaf of each tree through one new buffer.
set core_reset_gate [find_inst u_core_reset/_06_]
set cfg_reset_gate [find_inst u_cfg_reset/_06_]
if {[[$core_reset_gate getMaster] getName] ne "NAND2x1_ASAP7_75t_SL"
    || [[$core_reset_gate findITerm B] getNet] ne [pin_net {u_core_reset/second_stage$_DFF_P_} QN]} {
    error "eco1: u_core_reset/_06_ is not the NAND of the synchronizer that gives reset_n"
}
if {[[$cfg_reset_gate getMaster] getName] ne "OR2x6_ASAP7_75t_SL"
    || [[[find_inst u_cfg_reset/_05_] findITerm A] getNet] ne [pin_net {u_cfg_reset/second_stage$_DFF_P_} QN]} {
    error "eco1: u_cfg_reset/_06_ is not the OR of the synchronizer that gives cfg_reset_n"
}
set core_leaf [reset_leaf [[$core_reset_gate findITerm Y] getNet] u_event_counters]
set cfg_leaf [reset_leaf [[$cfg_reset_gate findITerm Y] getNet] u_csr_axil]
set counter_flops [lmap bit {0 31} {find_inst "u_event_counters/g_counter\[5\].count\[$bit\]\$_SDFFE_PP0P_"}]
set core_reset_n [add_cell BUFx2_ASAP7_75t_R [list $core_leaf] $counter_flops]
set cfg_reset_n [add_cell BUFx2_ASAP7_75t_R [list $cfg_leaf] $counter_flops]

# increments of the counters that can take more than one a cycle, as register outputs (QN)
set increments {
    0 {u_rx_lane_decode/event_uncorr_codewords[0]$_DFF_P_ u_rx_lane_decode/event_uncorr_codewords[1]$_DFF_P_
       u_rx_lane_decode/event_uncorr_codewords[2]$_DFF_P_}
    1 {u_rx_check/event_err_frames[0]$_SDFF_PP0_ u_rx_check/event_err_frames[1]$_SDFF_PP0_}
    2 {u_rx_check/event_lost_frames[0]$_SDFF_PP0_ u_rx_check/event_lost_frames[1]$_SDFF_PP0_
       u_rx_check/event_lost_frames[2]$_SDFF_PP0_ u_rx_check/event_lost_frames[3]$_SDFF_PP0_
       u_rx_check/event_lost_frames[4]$_SDFF_PP0_ u_rx_check/event_lost_frames[5]$_SDFF_PP0_
       u_rx_check/event_lost_frames[6]$_SDFF_PP0_ u_rx_check/event_lost_frames[7]$_SDFF_PP0_
       u_rx_check/event_lost_frames[8]$_SDFF_PP0_ u_rx_check/event_lost_frames[9]$_SDFF_PP0_
       u_rx_check/event_lost_frames[10]$_SDFF_PP0_ u_rx_check/event_lost_frames[11]$_SDFF_PP0_
       u_rx_check/event_lost_frames[12]$_DFF_P_}
}

# saturate each counter
for {set counter 0} {$counter < 10} {incr counter} {
    set flops {}
    set counts {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set name "u_event_counters/g_counter\[$counter\].count\[$bit\]\$_SDFFE_PP0P_"
        lappend flops [find_inst $name]
        lappend counts [pin_net $name QN]
    }
    set flop_anchors [lmap flop $flops {list $flop}]

    # no clear this cycle
    # The toggle is taken at the sampling register's input, behind its hold buffers, so that the toggle
    # register's own output, where the slowest paths start, keeps its load.
    set seen "u_event_counters/clear_seen\[$counter\]\$_DFF_P_"
    set toggle "u_csr_axil/clear_toggle\[$counter\]\$_SDFFE_PP0P_"
    set toggle_copy [pin_net $seen D]
    set compare [expr {[traced_from $toggle_copy $toggle] ? "XOR2x1_ASAP7_75t_R" : "XNOR2x1_ASAP7_75t_R"}]
    set changed [add_cell $compare [list [pin_net $seen QN] $toggle_copy] [list [find_inst $seen]]]
    set no_clear [add_cell NAND2x1_ASAP7_75t_R [list $changed $cfg_reset_n] $flops]

    if {![dict exists $increments $counter]} {
        # A one-event counter at the top holds, so its clock gate stays shut unless a clear or the reset comes.
        set full [add_cell NOR2x1_ASAP7_75t_R [or_tree $counts $flop_anchors 2] $flops]
        set gate "u_event_counters/g_counter\[$counter\].u_gate.u_icg"
        lassign [split_load $gate ENA] enable gated_enable
        set keep_open [add_cell NAND3x1_ASAP7_75t_R [list $full $no_clear $core_reset_n] $flops]
        add_cell AND2x2_ASAP7_75t_R [list $enable $keep_open] [list [find_inst $gate]] $gated_enable
        continue
    }

    # carry out of the low bits, from complements
    set width [llength [dict get $increments $counter]]
    set carry_n [carry_out_n [lrange $counts 0 [expr {$width - 1}]] \
                     [lmap step [dict get $increments $counter] {
                         add_cell BUFx2_ASAP7_75t_R [list [pin_net $step QN]] [list [find_inst $step]]
                     }] \
                     [lmap flop [lrange $flops 0 [expr {$width - 1}]] step [dict get $increments $counter] {
                         list $flop [find_inst $step]
                     }]]

    # the high bits all ones and a carry out of the low bits
    set not_high [lindex [or_tree [lrange $counts $width end] [lrange $flop_anchors $width end]] 0]
    set overflow [add_cell NOR2x1_ASAP7_75t_R [list $not_high $carry_n] $flops]
    set saturate [add_cell AND3x1_ASAP7_75t_R [list $overflow $no_clear $core_reset_n] $flops]

    # force every bit to one
    set saturated_nets {}
    for {set group 0} {$group < 4} {incr group} {
        set group_flops [lrange $flops [expr {$group * 8}] [expr {$group * 8 + 7}]]
        set saturate_copy [add_cell BUFx4_ASAP7_75t_R [list $saturate] $group_flops]
        foreach flop $group_flops {
            saturate_bit $flop $saturate_copy saturated_nets
        }
    }
}
puts "eco1: counters done, [llength $added_cells] cells so far"

# identity 0x4C4C5202
# A read of word 0 clears bit 0 and sets bit 1 of the read data.
set address_bits {}
set address_anchors {}
for {set bit 2} {$bit < 12} {incr bit} {
    set port [$block findBTerm "s_axil_araddr\[$bit\]"]
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
        error "eco1: s_axil_araddr\[$bit\] has [llength $loads] loads, not one input buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    lappend address_bits [[$buffer findITerm Y] getNet]
    lappend address_anchors $buffer
}
set read_gate u_csr_axil/u_read_data_gate.u_icg
set read_bit0 {u_csr_axil/read_data[0]$_DFFE_PP_}
set read_bit1 {u_csr_axil/read_data[1]$_DFFE_PP_}
set read_anchors [list [find_inst $read_bit0] [find_inst $read_bit1]]
set low [add_cell OR4x1_ASAP7_75t_R [lrange $address_bits 0 3] [concat [lrange $address_anchors 0 3] $read_anchors]]
set middle [add_cell OR4x1_ASAP7_75t_R [lrange $address_bits 4 7] [concat [lrange $address_anchors 4 7] $read_anchors]]
set high [add_cell OR2x2_ASAP7_75t_R [lrange $address_bits 8 9] [concat [lrange $address_anchors 8 9] $read_anchors]]
set word_zero [add_cell NOR3x1_ASAP7_75t_R [list $low $middle $high] $read_anchors]
set accept [pin_net $read_gate ENA]
set identity [add_cell AND2x2_ASAP7_75t_R [list $word_zero $accept] $read_anchors]
set identity_n [add_cell NAND2x1_ASAP7_75t_R [list $word_zero $accept] $read_anchors]
lassign [split_load $read_bit0 D] next new_next
add_cell AND2x2_ASAP7_75t_R [list $next $identity_n] [list [find_inst $read_bit0]] $new_next
lassign [split_load $read_bit1 D] next new_next
add_cell OR2x2_ASAP7_75t_R [list $next $identity] [list [find_inst $read_bit1]] $new_next

# place the new cells among locked start cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        puts "eco1: ERROR start cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco1: $moved start cells moved"
}

# list the change
foreach inst $added_cells {
    set nets [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        string cat [[$iterm getMTerm] getName] "=" [[$iterm getNet] getName]
    }]
    lassign [$inst getLocation] x y
    puts [format "eco1: added %s %s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
              [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $nets " "]]
}
foreach net $touched_nets {
    puts "eco1: changed net [$net getName]"
}
puts "eco1: [llength $added_cells] cells and [llength $added_nets] nets added, [llength $touched_nets] nets changed"

# route the changed nets
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco1_drc.rpt -verbose 1
set drc_report [open $::env(REPORTS_DIR)/5_2_eco1_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "eco1: detailed routing left $violations violations"
if {$violations} {
    error "eco1: detailed routing left $violations violations"
}
puts "eco1: [check_antennas] nets break the antenna rules"

write_db $output_db
puts "eco1: wrote $output_db"
