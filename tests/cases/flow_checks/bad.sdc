# Constraints that name a missing port and leave the APB read data untimed

create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_input_delay 376 -clock clk [get_ports {req_in_* cpl_in_valid cpl_in_hdr[*] cpl_in_sb[*] req_out_ready cpl_out_ready port_present[*] port_link_up[*] port_posted_empty[*] scan_*}]
set_input_delay 4000 -clock pclk [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay 376 -clock clk [get_ports {req_in_ready cpl_in_ready req_out_* cpl_out_* port_quiesce[*] scan_out[*]}]
set_output_delay 4000 -clock pclk [get_ports {pready pslverr}]
set_output_delay 4000 -clock pclk [get_ports port_interrupt]
