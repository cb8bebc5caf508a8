# Port-binding unit, functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off, so that every flop captures its functional data.
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off, so that the reset synchronisers and clock gates work as in the field.
set_case_analysis 0 [get_ports scan_mode]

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

# Count them at one corner where the flow names it. Sign-off times each corner alone and never names one, while the
# flow times both corners in one session, where the register nearest the mean at both lies off the fast corner's mean.
if {[info exists ::port_reference_corner]} {
  set core_reference [port_reference clk $::port_reference_corner]
  set apb_reference [port_reference pclk $::port_reference_corner]
}

# West edge, ingress lanes from the port arbiter
set west_inputs [get_ports {req_in_valid req_in_hdr[*] req_in_sb[*] cpl_in_valid cpl_in_hdr[*] cpl_in_sb[*]}]
set west_outputs [get_ports {req_in_ready cpl_in_ready}]
set_input_delay {*}$core_reference -max 376 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 376 $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# East edge, egress lanes to the crossbar
set east_inputs [get_ports {req_out_ready cpl_out_ready}]
set east_outputs [get_ports {req_out_valid req_out_hdr[*] req_out_sb[*] cpl_out_valid cpl_out_hdr[*] cpl_out_sb[*]}]
set_input_delay {*}$core_reference -max 470 $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max 470 $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# South edge, port status, posted-drain flags and quiesce
set status_inputs [get_ports {port_present[*] port_link_up[*] port_posted_empty[*]}]
set status_outputs [get_ports {port_quiesce[*]}]
set_input_delay {*}$core_reference -max 518 $status_inputs
set_input_delay {*}$core_reference -min 0 $status_inputs
set_output_delay {*}$core_reference -max 518 $status_outputs
set_output_delay {*}$core_reference -min 0 $status_outputs

# South edge, APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# South edge, test ports on the core clock (chain 15 is the APB clock's chain)
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max 376 $core_test_inputs
set_input_delay {*}$core_reference -min 0 $core_test_inputs
set_output_delay {*}$core_reference -max 376 $core_test_outputs
set_output_delay {*}$core_reference -min 0 $core_test_outputs

# South edge, test ports on the APB clock
set_input_delay {*}$apb_reference -max 376 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 376 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[15]}]

# Resets
# Bound the asynchronous core reset to its synchroniser as a crossing. It may fall at any time, so its hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the asynchronous APB reset to its synchroniser in the same way.
set_max_delay 941 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock crossings
# Bound every path from the core clock to the APB clock to one core period. The clocks are asynchronous, and the handshake levels pass two-stage synchronisers that qualify the held read data, so hold across is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound every path from the APB clock to the core clock in the same way, for the request level and the held address and write data.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
