# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
read_stage place
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# build both trees on M5 estimates, with the router's own options from CTS_ARGS
# The partitions' clock pins carry their own insertion delay in their
# Liberty, so the tree reaches them early by that much, and the partitions'
# registers on the lane buses are clocked with the band's.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}$cts_args
set_propagated_clock [all_clocks]

# read the budgets again against the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_clock_skew

# repair setup at the slow corner and hold at both
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts

write_stage cts
report_shift_timing cts
