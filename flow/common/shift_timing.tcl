# Shift mode timing

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(VIEW_STAGE)
puts "shift: $level from $stage"

# read the stage with the shift constraints
read_views
read_db $build_dir/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_shift
source $platform_dir/setRC.tcl
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  puts "shift: no extracted wires for $stage, timing on placement estimates"
  estimate_parasitics -placement
}

# report both corners
set report $build_dir/$stage.shift.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
puts [format "shift: %s timing: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $stage \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
puts "shift: wrote $report"
