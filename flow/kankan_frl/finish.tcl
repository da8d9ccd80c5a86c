# Top finish

source [file join [file dirname [info script]] setup.tcl]
read_stage route

# drive the nets whose slew comes near the limit from a buffer beside their driver
# Scan links and the scan enable tree ran up to 3% over the slew limit once
# extracted, where the global route's estimate had kept them under it. A
# repair_design here also cut long routed nets, so only these nets change.
extract_wires repair
set_max_transition [expr {(100 - $slew_margin) * 0.01 * $max_slew}] [current_design]
report_check_types -max_slew -violators > $build_dir/finish.slew.rpt
set weak_nets {}
set report [open $build_dir/finish.slew.rpt]
foreach line [split [read $report] \n] {
  if {[string match {*VIOLATED*} $line]} {
    set net [get_nets -of_objects [get_pins [lindex $line 0]]]
    lappend weak_nets [get_full_name $net]
  }
}
close $report
set weak_nets [lsort -unique $weak_nets]
puts "finish: [llength $weak_nets] nets within $slew_margin% of the slew limit"

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
foreach name $weak_nets {
  set net [$block findNet $name]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set iterm $candidate
      lassign [$iterm getAvgXY] found x y
    }
  }
  set units [$block getDbUnitsPerMicron]
  set driver [[$iterm getInst] getName]

  # the scan enable tree's buffers are held, so free the driver for the insertion alone
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  insert_buffer -net [get_nets $name] -buffer_cell $slew_buffer \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name slew_buffer -net_name slew_net
  [$block findInst $driver] setDoNotTouch $held
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# hold the paths that the stronger drivers made faster
repair_hold $finish_hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/finish.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer

# time the extracted layout once more
extract_wires finish
report_stage_timing finish
report_clock_skew

write_stage finish
report_shift_timing finish
write_verilog $build_dir/finish.v
