# Port-binding unit at 1.25 GHz, scan shift mode

# Shift clock on the core clock pin
create_clock -name clk -period 10000 [get_ports clk]

# Shift clock on the APB clock pin, in phase with the core one
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test mode on, so that the reset synchronisers stay released and the clock gates stay open.
# Leave scan_en free, so that its tree to every scan flop's SE pin is timed as an input of the shift clock.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the memory's derate to 10%, because its Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Take port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# Ports of the core clock, 4 ns of the shift clock
set core_inputs [get_ports {req_in_valid req_in_hdr[*] req_in_sb[*] cpl_in_valid cpl_in_hdr[*] cpl_in_sb[*] req_out_ready cpl_out_ready port_present[*] port_link_up[*] port_posted_empty[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {req_in_ready cpl_in_ready req_out_valid req_out_hdr[*] req_out_sb[*] cpl_out_valid cpl_out_hdr[*] cpl_out_sb[*] port_quiesce[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Ports of the APB clock, with chain 15, 4 ns of the shift clock
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[15]}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Time the shift enable's hold into the APB clock's chain against that clock too. Launched from the core clock alone,
# the enable's paths into chain 15 fall under the crossing's hold exception below and would go unchecked.
set_input_delay {*}$apb_reference -min 0 -add_delay [get_ports scan_en]

# Resets
# Bound the asynchronous core reset to its synchroniser as in the functional mode. It may fall at any time, so its hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the asynchronous APB reset to its synchroniser in the same way.
set_max_delay 800 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock crossings
# Bound the paths from the core clock to the APB clock as in the functional mode. The two clock pins are driven apart, so no hold relation between them is assumed.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the paths from the APB clock to the core clock in the same way.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the shift enable into the APB clock's chain by one shift period. It is a level that the tester sets with its
# budget after a core clock edge, and the APB clock runs in phase at 10 ns in this mode, so the one-period bound of
# the handshake does not apply to it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
