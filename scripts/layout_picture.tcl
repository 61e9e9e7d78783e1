# Layout picture
#
# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl, with DEF, PICTURE and
# ROUTING_PICTURE set. The first picture hides signal and clock wires, fill and the layers from M2 to M6,
# so that the SRAM row, the cells on M1 and the M7 to M9 grid stay readable. The second hides the
# supply nets, M1, M8, M9 and the vias, so that the signal and clock wires on M2 to M7 show.

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram_256x128.lef
read_lef $lef/fakeram7_256x32.lef
read_def $::env(DEF)

# draw the picture
set hidden {}
foreach layer {M2 M3 M4 M5 M6 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 480 {*}$hidden \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"

# draw the routing
set hidden {}
foreach layer {M1 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$hidden \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(ROUTING_PICTURE)
puts "picture: wrote $::env(ROUTING_PICTURE)"
