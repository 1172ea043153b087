# clk_pix
create_clock -name clk_pix -period 1000 [get_ports clk_pix]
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

# functional mode
# scan shift is off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the top's registers under the slice
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set at_registers [at_mean_arrival clk_pix]

# pixel, commands, configuration, table access and reset from the top's registers under the slice
set spine_inputs [get_ports {rst_n pix_* cfg_* ctl_* tab_req tab_write tab_table tab_addr* tab_wdata*}]
set_input_delay {*}$at_registers -max 150 $spine_inputs
set_input_delay {*}$at_registers -min 0 $spine_inputs

# records, status and table data to the top's registers under the slice
set spine_outputs [get_ports {rec_* sts_* tab_ack tab_rdata*}]
set_output_delay {*}$at_registers -max 150 $spine_outputs
set_output_delay {*}$at_registers -min 0 $spine_outputs

# patch bus from the west neighbour's patch register or the top's west port, and to the east
# neighbour's patch register or the top's east port; most of the hold margin between slices is
# asked of the output side, where the bus's wire across the slice gives it, since the patch registers
# take their pins with no cell between
set_input_delay {*}$at_registers -max 560 [get_ports patch_in_*]
set_input_delay {*}$at_registers -min 60 [get_ports patch_in_*]
set_output_delay {*}$at_registers -max 550 [get_ports patch_out_*]
set_output_delay {*}$at_registers -min -70 [get_ports patch_out_*]

# scan ports keep the spine's budgets; test_mode is unread in the slice
set_input_delay {*}$at_registers -max 150 [get_ports {scan_in* test_mode}]
set_input_delay {*}$at_registers -min 0 [get_ports {scan_in* test_mode}]
set_output_delay {*}$at_registers -max 150 [get_ports scan_out*]
set_output_delay {*}$at_registers -min 0 [get_ports scan_out*]
