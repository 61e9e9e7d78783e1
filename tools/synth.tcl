# Synthesis with gatesyn

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tarazed_llr"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# read the slow corner, three thresholds
set libs {}
foreach vt {L R SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
# The macros come last, since the first library sets the units.
lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib
set_thread_count $threads
read_liberty $libs
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef]
source $platform/setRC.tcl

# bar cells
# DFFHQx4 has no scan twin, and the scan flops and clock gates come only from the RTL and the scan swap.
# The weak xp cells are barred as in the platform, to ease routing.
set_dont_use {*DFFHQx4* *DFFLQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# keep registers as written
# Constant and equal registers stay, so that every register of the RTL pairs with a flop for sign-off and
# the equivalence check. Stored values keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep the units
# Each module that the top instantiates stays a level of its own, for cell counts by unit and for
# placement by instance name.
set top_text ""
foreach file $rtl_files {
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp "module\\s+$top\\M.*?\\mendmodule" $text top_text]} break
}
set units [lsort -unique [lmap {match module} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?u_\w+\s*\(} $top_text] {set module}]]
puts "synth: keeping [llength $units] units: $units"
set_keep_hierarchy $units

# read the design
# BOUNDARIES in the environment overrides the top's default, for the size study. RTL_DEFINES holds the
# defines of a derivative, separated by spaces.
set parameters {}
if {[info exists ::env(BOUNDARIES)]} {
    lappend parameters -parameter BOUNDARIES=$::env(BOUNDARIES)
}
set defines [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}]
foreach define $defines {
    lappend parameters -define $define
}
puts "synth: top $top, defines: [expr {[llength $defines] ? $defines : "none"}]"
read_rtl -top $top {*}$parameters $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# synthesize
synthesize -stages $out_dir/stages

# write the results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_results
