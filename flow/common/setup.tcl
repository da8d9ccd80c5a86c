# Layout setup

# Environment that every stage reads (defaults in brackets):
#   LEVEL         frl_lane or kankan_frl
#   BUILD_DIR     folder of the level's databases [build/$LEVEL]
#   NETLIST       synthesized netlist, read by the floorplan [$BUILD_DIR/synth.v]
#   SDC_FUNC      functional constraints [constraints/$LEVEL.func.sdc]
#   SDC_SHIFT     scan shift constraints [constraints/$LEVEL.shift.sdc]
#   THREADS       threads of the layout tool [8]
#   PLATFORM_DIR  ASAP7 platform [$FLOW_HOME/platforms/asap7]
#   VT_LIST       threshold flavours that synthesis used and repair may use [RVT LVT]
#   BLOCK_DIR     partition views for the top: frl_lane.lef, frl_lane_{SS,TT,FF}.lib, frl_lane.gds [build/frl_lane]
#   CTS_ARGS      the router's own options for the clock tree, such as a skew bound []
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level        [env_or LEVEL frl_lane]
set build_dir    [env_or BUILD_DIR build/$level]
set netlist      [env_or NETLIST $build_dir/synth.v]
set sdc_func     [env_or SDC_FUNC constraints/$level.func.sdc]
set sdc_shift    [env_or SDC_SHIFT constraints/$level.shift.sdc]
set threads      [env_or THREADS 8]
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set vt_list      [env_or VT_LIST "RVT LVT"]
set block_dir    [env_or BLOCK_DIR build/frl_lane]
set cts_args     [env_or CTS_ARGS ""]
set flow_dir     [file normalize [file join [file dirname [info script]] ..]]

set_thread_count $threads
file mkdir $build_dir
puts "flow: level $level, $threads threads, build $build_dir"

# Kit views
set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir     $platform_dir/lib/NLDM
set sram_master fakeregfile_128x64
set site        asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R

# Return the kit's short name of a flavour: R, L or SL
proc flavour {vt} {
  return [string map {VT ""} $vt]
}

# Return the kit's Liberty files of one corner (SS or FF) for the chosen flavours
proc corner_libs {corner} {
  set libs {}
  foreach vt $::vt_list {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  lappend libs $::lib_dir/$::sram_master.lib
  if {$::level eq "kankan_frl"} {
    lappend libs $::block_dir/frl_lane_$corner.lib
  }
  return $libs
}

# Read the kit's LEFs, the partition abstract at the top, and the slow and fast corners
proc read_views {} {
  read_lef $::tech_lef
  foreach vt $::vt_list {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_[flavour $vt]_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/$::sram_master.lef
  if {$::level eq "kankan_frl"} {
    read_lef $::block_dir/frl_lane.lef
  }
  define_corners slow fast
  foreach lib [corner_libs SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [corner_libs FF] {
    read_liberty -corner fast $lib
  }
}

# Read the previous stage's database and the functional constraints. Behind
# the clock tree the constraints are read with the tree built, so port budgets
# count from the mean clock arrival, and scan_en is left free so that repair
# also holds the shift paths.
proc read_stage {previous} {
  read_views
  read_db $::build_dir/$previous.odb
  if {$previous in {cts route finish}} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_func
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
  }
  source $::platform_dir/setRC.tcl
}

# Tie the supply pins of every cell, new buffers too, to VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Write the stage's database and DEF, with every supply pin connected
proc write_stage {stage} {
  connect_supplies
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "flow: wrote $::build_dir/$stage.odb and .def"
}

# Decaps and fillers of every flavour in use, since each fills its own implant
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[flavour $vt]
  }
}

# Cells that repair and the tree may not use
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}
}

# Report setup and hold slack, the worst paths and the area after a stage
proc report_stage_timing {stage} {
  set report $::build_dir/$stage.timing.rpt
  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $report
  report_design_area >> $report
  puts [format "flow: %s timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    $stage $setup_wns $setup_tns $hold_wns]
  report_design_area
  puts "flow: wrote $report"
}

# Extract the routed wires, keep them as the stage's SPEF and time with them.
# Extraction refuses a layout with shorts, so the stage then reports its
# timing on global-route estimates and says so, and still writes its
# database for the diagnosis.
proc extract_wires {stage} {
  if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} message]} {
    puts "flow: $stage extraction failed ($message), timing on global-route estimates"
    estimate_parasitics -global_routing
    return
  }
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
}

# Report the shift mode of a stage in a session of its own, since a session
# holds the constraints of one mode
proc report_shift_timing {stage} {
  set ::env(VIEW_STAGE) $stage
  exec [info nameofexecutable] -exit $::flow_dir/common/shift_timing.tcl >@ stdout 2>@ stderr
}

# Write the partition's abstract and one timing view a corner from a stage
proc write_block_views {stage} {
  write_abstract_lef -bloat_occupied_layers $::build_dir/$::level.lef
  puts "flow: wrote $::build_dir/$::level.lef"
  set ::env(VIEW_STAGE) $stage
  foreach corner {SS TT FF} {
    set ::env(VIEW_CORNER) $corner
    exec [info nameofexecutable] -exit $::flow_dir/common/timing_view.tcl >@ stdout 2>@ stderr
  }
}

# Stream the stage's DEF to GDS with the kit's cell layouts and, at the top, the partition's
proc stream_gds {stage} {
  set lefs [list $::tech_lef $::platform_dir/lef/$::sram_master.lef]
  set cells {}
  foreach vt $::vt_list {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_[flavour $vt]_1x_220121a.lef
    lappend cells $::platform_dir/gds/asap7sc7p5t_28_[flavour $vt]_220121a.gds
  }
  if {$::level eq "kankan_frl"} {
    lappend lefs $::block_dir/frl_lane.lef
    lappend cells $::block_dir/frl_lane.gds
  }
  exec klayout -zz -rd design=$::level -rd def_file=$::build_dir/$stage.def \
    -rd gds_file=$::build_dir/$::level.gds -rd lyt=$::platform_dir/KLayout/asap7.lyt \
    -rd lefs=[join $lefs] -rd cell_gds=[join $cells] \
    -r $::flow_dir/common/stream_gds.py >@ stdout 2>@ stderr
}
