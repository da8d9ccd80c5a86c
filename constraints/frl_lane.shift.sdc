# Lane partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock, 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAMs twice as much, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan shift on, so every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports, held by the tester
set_input_delay {*}$core -max 4000 [get_ports {rx_* spl_* cfg_* rst_core_n}]
set_input_delay {*}$core -min 0 [get_ports {rx_* spl_* cfg_* rst_core_n}]
set_output_delay {*}$core -max 4000 [get_ports {tx_* dec_* sts_*}]
set_output_delay {*}$core -min 0 [get_ports {tx_* dec_* sts_*}]
