# Lane partition placement

source [file join [file dirname [info script]] setup.tcl]
read_stage pdn
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# place once to learn where the scan flops sit
global_placement -skip_io -density $place_density

# stitch the chains by location
scan_stitch $scan_chains $first_stages

# build the scan_en tree
scan_enable_tree

# buffer the ports
buffer_ports -inputs -outputs

# place for timing from the first placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# report placed timing at the slow corner
estimate_parasitics -placement
report_stage_timing place

write_stage place

# early views, so that the top can be laid out before this level is routed
write_block_views place
