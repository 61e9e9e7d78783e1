# Hold-fix cells by cause

set share_limit 8.0
set corners {SS TT FF}
set modes {func shift}
set classes {
    clocks   "cfg_clk meeting core_clk"
    sram     "SRAM inputs"
    branches "shift paths between tree branches"
    port     "port inputs"
    other    "other paths"
    untimed  "no timed hold path"
}

proc fail {message} {
    puts "hold fix: FAIL, $message"
    exit 1
}

# read the path tables
# A table must be whole and every line must parse, because a cell left out would shrink its class
# without a trace.
set cell_area ""
set tables {}
foreach corner $corners {
    foreach mode $modes {
        set file [file join $::env(PATHS_DIR) hold_fix_paths_${corner}_${mode}.txt]
        if {![file readable $file]} {
            fail "no path table $file"
        }
        set channel [open $file]
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        set header [lindex $lines 0]
        if {[catch {dict get $header corner} found] || $found ne $corner
            || [catch {dict get $header mode} found] || $found ne $mode} {
            fail "$file: header names another corner or mode: $header"
        }
        set entries {}
        set ended 0
        foreach line [lrange $lines 1 end] {
            if {$ended || [catch {llength $line} words]} {
                fail "$file: unparsed line: $line"
            }
            set kind [lindex $line 0]
            if {$kind eq "area" && $words == 2 && [string is double -strict [lindex $line 1]]} {
                set area [lindex $line 1]
                if {$cell_area eq ""} {
                    set cell_area $area
                } elseif {abs($area - $cell_area) > 0.01} {
                    fail "$file: standard-cell area $area um2, other tables $cell_area um2"
                }
            } elseif {$kind eq "cell" && $words == 13 && [string is double -strict [lindex $line 4]]
                      && [dict exists $classes [lindex $line 6]]} {
                lassign $line kind name ref area slack method class start end start_clock end_clock start_kind end_kind
                dict set entries $name [list $ref $area $slack $class $start $end $start_clock $end_clock $start_kind \
                                            $end_kind]
            } elseif {$kind eq "untimed" && $words == 5} {
                lassign $line kind name ref area reason
                dict set entries $name [list $ref $area "" untimed "" "" "" "" $reason]
            } elseif {$kind eq "end" && $words == 2} {
                if {[lindex $line 1] != [dict size $entries]} {
                    fail "$file: [dict size $entries] cells read, [lindex $line 1] written"
                }
                set ended 1
            } else {
                fail "$file: unparsed line: $line"
            }
        }
        if {!$ended} {
            fail "$file: table ends early, after [dict size $entries] cells"
        }
        dict set tables "$corner $mode" $entries
        puts "hold fix: read [dict size $entries] cells at $corner $mode"
    }
}
if {$cell_area eq "" || $cell_area <= 0.0} {
    fail "no standard cells read"
}

# check that every table holds the same cells
set names [lsort [dict keys [dict get $tables "SS func"]]]
dict for {scenario entries} $tables {
    if {[lsort [dict keys $entries]] ne $names} {
        fail "the cells at $scenario differ from those at SS func"
    }
}

# Attribute each cell to its worst hold path over the six corners and modes. Equal slacks go to the
# first scenario in the order SS, TT, FF and func, shift.
set attribution {}
foreach name $names {
    set best ""
    dict for {scenario entries} $tables {
        set entry [dict get $entries $name]
        set slack [lindex $entry 2]
        if {$slack eq ""} continue
        if {$best eq "" || $slack < [lindex $best 3]} {
            set best [list $scenario {*}$entry]
        }
    }
    if {$best eq ""} {
        set reasons [lsort -unique [lmap {scenario entries} $tables {lindex [dict get $entries $name] 8}]]
        set best [list none {*}[lrange [dict get $tables "SS func" $name] 0 7] [join $reasons "; "]]
    }
    dict set attribution $name $best
}

# add up the classes
set totals {}
set bound {}
set masters {}
set reasons {}
set hold_area 0.0
set port_elsewhere {0 0.0}
set output_ports {0 0.0}
dict for {name entry} $attribution {
    lassign $entry scenario ref area slack class start end start_clock end_clock start_kind end_kind
    set hold_area [expr {$hold_area + $area}]
    dict incr masters $ref
    foreach {table key} [list totals $class bound $scenario] {
        set sum [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0.0}}]
        dict set $table $key [list [expr {[lindex $sum 0] + 1}] [expr {[lindex $sum 1] + $area}]]
    }
    if {$class in {clocks sram branches} && $start_kind eq "port"} {
        set port_elsewhere [list [expr {[lindex $port_elsewhere 0] + 1}] [expr {[lindex $port_elsewhere 1] + $area}]]
    }
    if {$class eq "other" && $end_kind eq "port"} {
        set output_ports [list [expr {[lindex $output_ports 0] + 1}] [expr {[lindex $output_ports 1] + $area}]]
    }
    if {$class eq "untimed"} {
        dict incr reasons [lindex $entry 9]
    }
}

# write the cell list
set channel [open $::env(CELLS) w]
puts $channel [format "%-14s %-22s %-7s %-5s %9s  %-8s %s" Cell Master Corner Mode "Slack ps" Class "Start -> end"]
dict for {name entry} $attribution {
    lassign $entry scenario ref area slack class start end start_clock end_clock reason
    if {$class eq "untimed"} {
        puts $channel [format "%-14s %-22s %-7s %-5s %9s  %-8s %s" $name $ref - - - $class $reason]
    } else {
        lassign $scenario corner mode
        puts $channel [format "%-14s %-22s %-7s %-5s %9.2f  %-8s %s (%s) -> %s (%s)" $name $ref $corner $mode \
                           $slack $class $start $start_clock $end $end_clock]
    }
}
close $channel

# write the report
set share [expr {100.0 * $hold_area / $cell_area}]
set row "%-36s %7s %10s %8s"
set lines [list [format $row "Cause" "Cells" "Area um2" "Share %"]]
dict for {class label} $classes {
    lassign [expr {[dict exists $totals $class] ? [dict get $totals $class] : {0 0.0}}] count area
    lappend lines [format $row $label $count [format %.1f $area] [format %.2f [expr {100.0 * $area / $cell_area}]]]
}
lappend lines [format $row "total" [dict size $attribution] [format %.1f $hold_area] [format %.2f $share]]
lappend lines [format "standard-cell area %.1f um2, limit %.1f%%" $cell_area $share_limit]
lappend lines ""
lappend lines [format $row "Binding corner and mode" "Cells" "Area um2" "Share %"]
foreach scenario [list {*}[lmap corner $corners {list $corner func}] {*}[lmap corner $corners {list $corner shift}] none] {
    lassign [expr {[dict exists $bound $scenario] ? [dict get $bound $scenario] : {0 0.0}}] count area
    lappend lines [format $row $scenario $count [format %.1f $area] [format %.2f [expr {100.0 * $area / $cell_area}]]]
}
lappend lines ""
lappend lines [format "cells whose worst path starts at an input port but counts in an earlier row: %d, %.1f um2" {*}$port_elsewhere]
lappend lines [format "other paths that end at an output port: %d cells, %.1f um2" {*}$output_ports]
dict for {reason count} $reasons {
    lappend lines "no timed hold path, $count cells: $reason"
}
lappend lines "cells: [join [lmap {ref count} [lsort -stride 2 $masters] {format "%s %d" $ref $count}] {, }]"
set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {$share >= $share_limit} {
    puts [format "hold fix: FAIL, %.2f%% of standard-cell area, limit %.1f%%" $share $share_limit]
    exit 1
}
puts [format "hold fix: pass, %.2f%% of standard-cell area" $share]
