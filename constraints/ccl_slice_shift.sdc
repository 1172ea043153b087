# clk_pix
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
set_clock_uncertainty -setup 30 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files and the threshold table have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]

# shift mode
# scan shift is on, so every clock gate is open and every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads of the top's registers under the slice
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set at_registers [at_mean_arrival clk_pix]

# scan chains from and to the tester, through the top's wires
set_input_delay {*}$at_registers -max 4500 [get_ports scan_in*]
set_input_delay {*}$at_registers -min 0 [get_ports scan_in*]
set_output_delay {*}$at_registers -max 4500 [get_ports scan_out*]
set_output_delay {*}$at_registers -min 0 [get_ports scan_out*]

# the other ports keep their functional budgets
set spine_inputs [get_ports {rst_n pix_* cfg_* ctl_* tab_req tab_write tab_table tab_addr* tab_wdata* test_mode}]
set_input_delay {*}$at_registers -max 150 $spine_inputs
set_input_delay {*}$at_registers -min 0 $spine_inputs
set spine_outputs [get_ports {rec_* sts_* tab_ack tab_rdata*}]
set_output_delay {*}$at_registers -max 150 $spine_outputs
set_output_delay {*}$at_registers -min 0 $spine_outputs
set_input_delay {*}$at_registers -max 560 [get_ports patch_in_*]
set_input_delay {*}$at_registers -min 60 [get_ports patch_in_*]
set_output_delay {*}$at_registers -max 550 [get_ports patch_out_*]
set_output_delay {*}$at_registers -min -70 [get_ports patch_out_*]
