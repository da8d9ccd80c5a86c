# Top routing

source [file join [file dirname [info script]] setup.tcl]
read_stage cts
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# route globally and repair on the routes
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# fill the rows before the wires are drawn, decaps where they fit
filler_placement $fill_cells
global_connect

# route in detail
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
check_power_grid -net VDD
check_power_grid -net VSS

# time the extracted wires
extract_wires route
report_stage_timing route

write_stage route
report_shift_timing route
