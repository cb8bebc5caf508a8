# Port-binding unit, functional mode, still calling the budget helper

# Core clock
create_clock -name clk -period 941 [get_ports clk]

# Take port budgets from the mean clock arrival at the registers
source clock_arrival/sdc.tcl
set core_reference [at_mean_arrival clk]
set_input_delay {*}$core_reference -max 376 [get_ports req_in_valid]
