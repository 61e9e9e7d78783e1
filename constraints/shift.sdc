# Scan shift mode

# Times are in ps and capacitances in fF, the units of the standard-cell libraries.

# shift_clk
# The tester drives both clock pins with one shift clock, so one clock is created on both ports.
create_clock -name shift_clk -period 10000 [get_ports {core_clk cfg_clk}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the scan inputs of every flop and open every clock gate.
# scan_en is 1 throughout shift. At a scan flop it selects SI; at a clock gate it holds the gate's latch
# at 1, so GCLK follows CLK on both edges whatever ENA does. The case value goes on the scan flops' SE
# pins, and not on the scan_en port, so that the clock gates' SE pins stay free. The ASAP7 clock gates
# give their rising CLK to GCLK arc no condition, beside a falling arc whose condition
# "(ENA) + (!ENA * SE)" is true whenever SE is 1. A timer that disables an arc without a condition
# wherever another arc between the same pins has a true condition under the case values (OpenSTA 3.1
# does) then passes only the falling edge of shift_clk through a gate held at SE 1, and no register
# behind a gate gets a shift check. With SE free, every CLK to GCLK arc stays enabled in any timer,
# and the gates' SE checks are timed against the scan_en budget below.
# The derivative's spare flops are scan flops on no chain, with SE tied low, so they are left out.
set scan_selects [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH* && full_name !~ spare_*"] \
                      -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_selects
# test_mode holds both reset synchronizers' outputs inactive.
set_case_analysis 1 [get_ports test_mode]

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
set outside [at_mean_arrival shift_clk]

# scan data and scan enable, south
# The tester changes scan_en on shift_clk, between the last shift and the capture cycle.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# The tester drives and strobes the functional pins on the shift clock too, with the scan pins' budget.
set held [get_ports -filter "direction == input" {mac_* pcs_* fec_* s_axil_*}]
set strobed [get_ports -filter "direction == output" {mac_* pcs_* fec_* s_axil_*}]
set_input_delay {*}$outside -max 4000 $held
set_input_delay {*}$outside -min 0 $held
set_output_delay {*}$outside -max 4000 $strobed
set_output_delay {*}$outside -min 0 $strobed

# resets
# The reset pins are asynchronous and each is sampled by a two-flop synchronizer, so they get a bound
# instead of a clocked check, and no hold check.
set_max_delay 470 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# The raw cfg_rst_n also forces the AXI4-Lite ready and valid outputs low. The bound counts the
# tester's output delay in, which leaves 470 ps inside the block, as in functional mode.
set axi_handshakes [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
set_max_delay 4470 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $axi_handshakes
