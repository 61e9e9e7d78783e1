# Power grid of the derivative

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 and M6, straps on M7 that join M6 to the mesh, and a mesh on M8 and M9
# that carries the supply pins. M6 and M8 both run horizontally, so without the M7 straps the mesh would
# reach the M6 straps only where the two happen to overlap. M6 is the only horizontal signal layer over
# the SRAM row, so its straps are half as dense as those on M5.
# Straps wider than 1 um on M8 and M9 need 1 um to their neighbour over a long parallel run.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.816 -offset 1.424
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 5.0

# vias between the layers
# The cut pitches keep V6, V7 and V8 at the spacing of the kit's rules, which the generator's default
# arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs bring their supplies as M4 stripes. M5 straps four times as dense as in the core cross them,
# because each SRAM draws its current from a small area and the frame table, 8.4 um wide, would meet only
# one or two core straps of each net. The SRAM grid reaches SRAM_GRID_HALO around the SRAMs, less than
# the rows' keep-out: with the full 1 um the core straps stopped at the bottom rail of the first row
# above the SRAM block, which then drew its VSS current from the ends of the block, and sign-off read
# 2.24% of drop there, with the multiplexers and clock buffers of the channel tops on that row.
set sram_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
}]]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [lrepeat 4 $::env(SRAM_GRID_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
