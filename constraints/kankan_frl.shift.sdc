# Kankan-FRL top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks, 100 MHz, in phase so that chains may pass lockup latches between the trees
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_sb -period 10000 [get_ports clk_sb]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_sb]
set_clock_uncertainty -hold 8 [get_clocks clk_sb]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold scan shift on, so every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, so the tester drives every reset
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {tx_* scan_out*}]
set_load 10 [get_ports {sb_in_ready sb_out_valid sb_out_first sb_out_data*}]

# Budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk_core]
set sideband [at_mean_arrival clk_sb]

# Scan chains
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Functional ports and resets, held by the tester
set_input_delay {*}$core -max 4000 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]
set_output_delay {*}$core -max 4000 [get_ports tx_*]
set_output_delay {*}$core -min 0 [get_ports tx_*]
set_input_delay {*}$sideband -max 4000 [get_ports {sb_in_valid sb_in_first sb_in_data* sb_out_ready}]
set_input_delay {*}$sideband -min 0 [get_ports {sb_in_valid sb_in_first sb_in_data* sb_out_ready}]
set_output_delay {*}$sideband -max 4000 [get_ports {sb_in_ready sb_out_valid sb_out_first sb_out_data*}]
set_output_delay {*}$sideband -min 0 [get_ports {sb_in_ready sb_out_valid sb_out_first sb_out_data*}]

# Resets, steady while the tester shifts. test_mode bypasses the synchronizers, so neither their clear pins nor the synchronous resets carry shift data. Time them as asynchronous inputs, bounded to one shift period, with hold dropped.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_sb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_sb_n}]

# Sideband FIFO crossings. scan_en holds every scan flop on its scan input, so a D pin fed from the other clock captures nothing in shift. Drop hold from the sideband side's flops into the core, so the chains keep their hold checks where they pass between the trees, which they do only from a lockup latch.
set_false_path -hold -from [all_registers -clock clk_sb -edge_triggered] -to [get_clocks clk_core]
# Drop hold into the sideband side's D pins, for the words and pointers sent from the core, and keep it on the scan inputs that the lockup latches feed
set_false_path -hold -from [get_clocks clk_core] -to [get_pins -of_objects [all_registers -clock clk_sb] -filter "name == D"]
