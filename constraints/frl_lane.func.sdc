# Lane partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock, 1.06 GHz
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAMs twice as much, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold scan shift off, since the chains are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The timing views are written without the drivers, because the view would
# count the clock port's driver into every arc, and the top brings its own.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk_core]

# Receive lanes from the top's west edge registers
set_input_delay {*}$core -max 450 [get_ports {rx_valid* rx_data*}]
set_input_delay {*}$core -min 0 [get_ports {rx_valid* rx_data*}]

# Transmit lanes to the top's east edge registers
set_output_delay {*}$core -max 450 [get_ports {tx_valid* tx_data*}]
set_output_delay {*}$core -min 0 [get_ports {tx_valid* tx_data*}]

# Decoded stream and status to the top's band
set_output_delay {*}$core -max 550 [get_ports {dec_* sts_*}]
set_output_delay {*}$core -min 0 [get_ports {dec_* sts_*}]

# Splice decisions, lane index and reset from the top's band
set_input_delay {*}$core -max 550 [get_ports {spl_* cfg_* rst_core_n}]
set_input_delay {*}$core -min 0 [get_ports {spl_* cfg_* rst_core_n}]

# Scan ports, idle in this mode
set_input_delay {*}$core -max 550 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 550 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
