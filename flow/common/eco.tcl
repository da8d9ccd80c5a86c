# Sign-off ECO round

read_stage finish
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# time the finished layout on its extracted wires, as sign-off extracts them where the level says how
if {[info procs extract_signoff] ne ""} {
  extract_signoff $build_dir/finish.def eco_before
} else {
  extract_wires eco_before
}
report_stage_timing eco_before

# Nets with a load pin within the margin of the slew limit, from the violator report
proc eco_slew_nets {limit report} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match {*VIOLATED*} $line]} {
      lappend nets [get_full_name [get_nets -of_objects [get_pins [lindex $line 0]]]]
    }
  }
  close $file
  return [lsort -unique $nets]
}

# find the nets that the finish stage's own routing left near the slew limit
# Its buffers went beside the drivers before routing, and a few long nets
# still came out over the limit.
set eco_limit [expr {(100 - $eco_slew_margin) * 0.01 * $max_slew}]
set slew_nets [eco_slew_nets $eco_limit $build_dir/eco_before.slew.rpt]
puts "eco: [llength $slew_nets] nets within $eco_slew_margin% of the slew limit"

remove_fillers
global_route -start_incremental

# the cells that stand before the round; only new cells may move
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}

# trim the port clock tree on the extracted wires, where the level has one
if {[info procs trim_port_clock] ne ""} {
  trim_port_clock
}

set repeaters 0
foreach name $slew_nets {
  set net [$block findNet $name]
  # leave clock nets to the tree, whose skew a buffer would move
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: $name is a clock net, left to the tree"
    continue
  }

  # split the loads into those near the driver and those beyond repeater_distance
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set dx $x
      set dy $y
    } else {
      lappend loads [list $pin $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts "eco: $name has no placed driver or no load, left as it is"
    continue
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load pin x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($units) > $repeater_distance} {
      lappend far $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }

  # a repeater halfway to the far loads, which it alone drives, else a buffer beside the driver
  set driver_inst [[sta::sta_to_db_pin $driver] getInst]
  set held [$driver_inst isDoNotTouch]
  $driver_inst setDoNotTouch 0
  if {[llength $far]} {
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set at [list [expr {($dx + $cx) / 2.0 / $units}] [expr {($dy + $cy) / 2.0 / $units}]]
    puts [format "eco: %s, repeater halfway to %d of %d loads, %.1f um away" $name [llength $far] [llength $loads] \
      [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($units)}]]
    if {[llength $far] == [llength $loads]} {
      insert_buffer -net [get_nets $name] -buffer_cell $slew_buffer -location $at \
        -buffer_name eco_repeater -net_name eco_repeater_net
    } else {
      insert_buffer -load_pins $far -buffer_cell $slew_buffer -location $at \
        -buffer_name eco_repeater -net_name eco_repeater_net
    }
  } else {
    puts "eco: $name, [llength $loads] loads near the driver: buffer beside it"
    insert_buffer -net [get_nets $name] -buffer_cell $slew_buffer \
      -location [list [expr {$dx / double($units)}] [expr {$dy / double($units)}]] \
      -buffer_name eco_repeater -net_name eco_repeater_net
  }
  $driver_inst setDoNotTouch $held
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr repeaters
}
puts "eco: $repeaters repeaters and buffers"

# repair setup and hold on the extracted wires of the nets that keep their routing
# Trimming the port clock tree moves port registers' clocks by up to a few
# tens of ps, which the synchronous reset's paths to them can miss.
repair_timing -setup -setup_margin $setup_margin
if {[info procs repair_hold] ne ""} {
  repair_hold $eco_hold_margin
} else {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# legalize the new cells alone, then route what changed
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $fill_cells
connect_supplies
detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer

# report what remains on the extracted result
if {[info procs extract_signoff] ne ""} {
  write_def $build_dir/eco_routed.def
  extract_signoff $build_dir/eco_routed.def eco
} else {
  extract_wires eco
}
report_stage_timing eco
set left [eco_slew_nets $max_slew $build_dir/eco.slew.rpt]
puts "eco: [llength $left] nets over the slew limit after the round"
set_max_transition $max_slew [current_design]
report_clock_skew

write_stage eco
report_shift_timing eco
write_verilog $build_dir/eco.v

# stream the layout with the kit's cells and the partition's layout
stream_gds eco
