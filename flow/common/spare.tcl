# Spare cell clusters on a routed level

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
set start_dir [env_or START_DIR build/$level]
set start     [env_or START eco]
set plan      [env_or PLAN $build_dir/plan.tcl]

# Margins below which the layout is not handed on: the setup slack of the
# routed layout less 5 ps, which make passes, and the hold margin of the ECO
# round
set spare_setup_margin [env_or SETUP_MARGIN 27]
set spare_hold_margin  [env_or HOLD_MARGIN 8]

# read the routed layout of the release
read_views
read_db $start_dir/$start.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Extract a DEF with OpenRCX, as sign-off does, and time the session with it
proc extract_signoff {def stage} {
  set spef $::build_dir/$stage.spef
  set block_lef [expr {$::level eq "kankan_frl" ? "$::block_dir/frl_lane.lef" : "$::platform_dir/lef/$::sram_master.lef"}]
  exec env DEF_IN=$def SPEF_OUT=$spef BLOCK_LEF=$block_lef PLATFORM_DIR=$::platform_dir \
    openroad -exit -no_init -threads $::threads [file join $::flow_dir kankan_frl rcx_extract.tcl] > $::build_dir/$stage.rcx.log 2>@ stderr
  read_spef $spef
  puts "spare: $stage timed on OpenRCX's extraction of $def"
}

# time the release's layout
extract_signoff $start_dir/$start.def spare_before
report_stage_timing spare_before
set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# read the plan
source $plan
puts "spare: [llength $spare_cells] spare cells, [llength $spare_nets] tie nets, [llength $spare_removed] fill and decap cells to remove, from $plan"

global_route -start_incremental

# take out the fill and decaps where the clusters go
foreach name $spare_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare: no fill cell $name in the layout"
  }
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    error "spare: $name is a [[$inst getMaster] getName], not fill or decap"
  }
  odb::dbInst_destroy $inst
}

# place the spare cells on the plan's sites
set orients {N R0 FS MX}
foreach entry $spare_cells {
  lassign $entry name master_name x y orient cluster
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spare: $name is in the layout already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# tie every spare input to its cluster's tie cell, on a net of the cluster, and hold the spares against repair
foreach entry $spare_nets {
  lassign $entry net_name tie pin loads
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  [[$block findInst $tie] findITerm $pin] connect $net
  foreach load $loads {
    lassign $load inst_name load_pin
    [[$block findInst $inst_name] findITerm $load_pin] connect $net
  }
}
connect_supplies
foreach entry $spare_cells {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
check_placement -verbose
puts "spare: [llength $spare_cells] spare cells placed and tied"

# route the tie nets and fill the rest of the opened rows
global_route -end_incremental
filler_placement -prefix FILL_1_4_ $fill_cells
connect_supplies
detailed_route -output_drc $build_dir/spare.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer

# route the nets of any violation again, with the rest held
for {set round 1} {$round <= 2 && [file size $build_dir/spare.drc.rpt] > 0} {incr round} {
  set nets {}
  set file [open $build_dir/spare.drc.rpt]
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
  puts "spare: round $round, the wires of [llength $nets] nets with violations routed again"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/spare.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
}
if {[file size $build_dir/spare.drc.rpt] > 0} {
  error "spare: the router left violations, see $build_dir/spare.drc.rpt"
}
puts "spare: [expr {[llength [$block getInsts]] - $cells_before}] cells and [expr {[llength [$block getNets]] - $nets_before}] nets more than the release"

# Time the result on sign-off's extraction
# Spares change no logic path, so a margin missed here comes from the moved
# wires. The stage then stops for a look at the paths rather than repairing.
write_stage spare
extract_signoff $build_dir/spare.def spare
report_stage_timing spare
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
if {$setup_wns < $spare_setup_margin || $hold_wns < $spare_hold_margin} {
  error [format "spare: setup %.1f ps or hold %.1f ps under the margins of %.1f and %.1f ps" \
    $setup_wns $hold_wns $spare_setup_margin $spare_hold_margin]
}
puts [format "spare: setup %.1f ps and hold %.1f ps hold the margins, no repair" $setup_wns $hold_wns]
report_clock_skew
check_power_grid -net VDD
check_power_grid -net VSS

# write the netlist, shift timing, views and layout
write_verilog $build_dir/spare.v
report_shift_timing spare
if {$level eq "frl_lane"} {
  write_block_views spare
}
stream_gds spare
