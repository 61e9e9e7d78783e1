# Functional mode

# Times are in ps and capacitances in fF, the units of the standard-cell libraries.

# core_clk
create_clock -name core_clk -period 941.176 [get_ports core_clk]

# cfg_clk
create_clock -name cfg_clk -period 1882.353 [get_ports cfg_clk]

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# cfg_clk is core_clk divided by two outside the block, and the two rising edges reach the pins up to 25 ps
# apart, so paths between the clocks carry that on top of their own uncertainty.
set_clock_uncertainty -setup 53 -from core_clk -to cfg_clk
set_clock_uncertainty -setup 53 -from cfg_clk -to core_clk
set_clock_uncertainty -hold 35 -from core_clk -to cfg_clk
set_clock_uncertainty -hold 35 -from cfg_clk -to core_clk

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan multiplexers and clock-gate test enables in their functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells, on their arcs and on
# their own setup and hold times. The timer scales a hold time by the early check derate and a setup time
# by the late one, so both are 1.10, which takes the views' 50 ps to 55 ps.
set sram_views [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_views
set_timing_derate -late -cell_delay 1.10 $sram_views
set_timing_derate -early -cell_check 1.10 $sram_views
set_timing_derate -late -cell_check 1.10 $sram_views

# port drivers and loads
set east_inputs [get_ports -filter "direction == input" {pcs_* fec_*}]
set east_outputs [get_ports -filter "direction == output" {pcs_* fec_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $east_inputs
set_load 4 [all_outputs]
set_load 10 $east_outputs

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# MAC, west
set outside [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" mac_*]
set west_outputs [get_ports -filter "direction == output" mac_*]
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 380 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# PCS and FEC decoder, east
set_input_delay {*}$outside -max 470 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# AXI4-Lite, north
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$outside -max 1030 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1030 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# scan, south
# The scan pins carry nothing in functional mode, yet they reach the chain ends, so they keep the east
# budget.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 470 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
# The reset pins are asynchronous and each is sampled by a two-flop synchronizer, so they get a bound
# instead of a clocked check, and no hold check.
set_max_delay 470 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The raw cfg_rst_n also forces the AXI4-Lite ready and valid outputs low, since AXI needs a
# subordinate's valids low throughout ARESETn. The bound counts the output delay in, which leaves
# 470 ps inside the block.
set axi_handshakes [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_max_delay 1500 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $axi_handshakes
