# Placed DEF and slow-corner timing, in laypnr

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tarazed_llr"}]
set results results/asap7/$design/base
set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(PLACED_STAGE)

# read the slow corner
foreach vt {L R SL} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_SS_nldm_*.lib*] {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $results/$stage.odb
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# report setup at the slow corner
puts "placed: stage $stage"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

# write the DEF
write_def $::env(PLACED_DEF)
puts "placed: wrote [file normalize $::env(PLACED_DEF)]"
