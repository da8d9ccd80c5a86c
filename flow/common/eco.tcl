# Timing ECO round

# Repairs the finished layout of a level on the parasitics of the last
# sign-off run where they exist (build/signoff/LEVEL/parasitics/CORNER.spef),
# else on the finish stage's, and routes only what changed.
read_stage finish
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set spef_dir [file join [file dirname $build_dir] signoff $level parasitics]

# read the parasitics of each corner
set read 0
foreach {corner name} {slow SS fast FF} {
  set files [glob -nocomplain $spef_dir/*$name*.spef]
  if {[llength $files]} {
    read_spef -corner $corner [lindex $files 0]
    puts "eco: $corner parasitics from [lindex $files 0]"
    incr read
  }
}
if {$read < 2} {
  puts "eco: no sign-off parasitics for both corners, taking the finish stage's"
  read_spef $build_dir/finish.spef
}
report_stage_timing eco_before

# repair with the fillers out of the way, then route the touched nets
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
connect_supplies
detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer

extract_wires eco
report_stage_timing eco
write_stage eco
