# Top finish

source [file join [file dirname [info script]] setup.tcl]
read_stage route

# time the extracted layout once more
extract_wires finish
report_stage_timing finish
report_clock_skew

write_stage finish
report_shift_timing finish
write_verilog $build_dir/finish.v

# stream the layout with the kit's cells and the partition's layout
stream_gds finish
