# clk_pix
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
set_clock_uncertainty -setup 30 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# scan shift is on, so every clock gate is open and every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester drives the resets, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set at_pix [at_mean_arrival clk_pix]
set at_reg [at_mean_arrival reg_clk]

# stripes from the renderer
set_input_delay {*}$at_pix -max 550 [get_ports stripe_*]
set_input_delay {*}$at_pix -min 0 [get_ports stripe_*]

# defect stream
set_input_delay {*}$at_pix -max 400 [get_ports defect_ready]
set_input_delay {*}$at_pix -min 0 [get_ports defect_ready]
set_output_delay {*}$at_pix -max 400 [get_ports {defect_valid defect_data*}]
set_output_delay {*}$at_pix -min 0 [get_ports {defect_valid defect_data*}]

# patch bus from the alignment block and to the review-image buffer
set_input_delay {*}$at_pix -max 550 [get_ports patch_in_*]
set_input_delay {*}$at_pix -min 0 [get_ports patch_in_*]
set_output_delay {*}$at_pix -max 500 [get_ports patch_out_*]
set_output_delay {*}$at_pix -min 0 [get_ports patch_out_*]

# register port on reg_clk
set_input_delay {*}$at_reg -max 4000 [get_ports {host_req host_write host_addr* host_wdata*}]
set_input_delay {*}$at_reg -min 0 [get_ports {host_req host_write host_addr* host_wdata*}]
set_output_delay {*}$at_reg -max 4000 [get_ports {host_ack host_rdata*}]
set_output_delay {*}$at_reg -min 0 [get_ports {host_ack host_rdata*}]

# scan chains of the clk_pix flops, 32 in the slices and 3 in the top, and one of the reg_clk flops
set pix_inputs {}
set pix_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend pix_inputs "scan_in\[$chain\]"
  lappend pix_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$at_pix -max 4000 [get_ports $pix_inputs]
set_input_delay {*}$at_pix -min 0 [get_ports $pix_inputs]
set_input_delay {*}$at_reg -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$at_reg -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$at_pix -max 4000 [get_ports $pix_outputs]
set_output_delay {*}$at_pix -min 0 [get_ports $pix_outputs]
set_output_delay {*}$at_reg -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$at_reg -min 0 [get_ports {scan_out[35]}]

# crossings between the clocks
# request and held address and data reach clk_pix through a two-flop synchronizer within one clk_pix period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk_pix]
# acknowledge, return data and the clk_pix reset reach reg_clk through two-flop synchronizers within one clk_pix period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_pix] -to [get_clocks reg_clk]
# the clocks are unrelated, so a crossing has no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_pix]
# the clocks are unrelated, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks reg_clk]

# asynchronous resets
# the tester's resets reach the flops past the synchronizers, bounded like a crossing
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_pix_n rst_reg_n}]
# the resets are asynchronous, so they have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]
