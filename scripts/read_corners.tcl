# Kit views at three corners

set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}]

# read the technology and cell abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# read the timing views
# Each file is named with its date, since the kit holds two FF libraries of the simple RVT cells. The
# SRAMs have a typical view only, which serves every corner.
define_corners {*}$corners
foreach corner $corners {
    foreach vt {L R SL} {
        foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                           OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${corner}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
