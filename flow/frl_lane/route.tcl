# Lane partition routing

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# fill the rows before the wires are drawn, decaps where they fit
filler_placement $fill_cells
global_connect

# route in detail
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer

# route the nets of any violation left again, with the rest of the wiring held
# With release 1.2's error table the router ended with 7 violations at the
# SRAM pins, where more nets than tracks met on M5 (run lane-13). Routed
# again alone, those nets found other ways in.
set block [ord::get_db_block]
for {set round 1} {$round <= 2 && [file size $build_dir/route.drc.rpt] > 0} {incr round} {
  set nets {}
  set file [open $build_dir/route.drc.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach word $sources {
        if {[regsub {^net:} $word {} name]} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  set nets [lsort -unique $nets]
  puts "route: round $round, the wires of [llength $nets] nets with violations routed again"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
}
check_power_grid -net VDD
check_power_grid -net VSS

# time the extracted wires
extract_wires route
report_stage_timing route

write_stage route
report_shift_timing route
