# Partition timing view

# Runs in a session of its own for each corner (VIEW_CORNER: SS, TT or FF) on
# the database of VIEW_STAGE, because with several corners loaded every view
# takes the slow corner's clock-to-output.
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
puts "view: $level $corner from $stage"

# read one corner only
read_lef $tech_lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[flavour $vt]_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
set ::timing_view 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  puts "view: no extracted wires for $stage, timing on placement estimates"
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "view: wrote $build_dir/${level}_$corner.lib"

