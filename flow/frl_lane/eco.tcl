# Lane partition functional ECO

source [file join [file dirname [info script]] setup.tcl]
set start_dir [env_or START_DIR build/frl_lane]
set cones     [env_or CONES $build_dir/cones.tcl]

# read the routed partition of the release
read_views
read_db $start_dir/finish.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Extract a DEF with OpenRCX, as sign-off does, and time the session with it
proc extract_signoff {def stage} {
  set spef $::build_dir/$stage.spef
  exec env DEF_IN=$def SPEF_OUT=$spef BLOCK_LEF=$::start_dir/frl_lane.lef PLATFORM_DIR=$::platform_dir \
    openroad -exit -no_init -threads $::threads [file join $::flow_dir kankan_frl rcx_extract.tcl] > $::build_dir/$stage.rcx.log 2>@ stderr
  read_spef $spef
  puts "eco: $stage timed on OpenRCX's extraction of $def"
}

# time the release's layout
extract_signoff $start_dir/finish.def eco_before
report_stage_timing eco_before

# Remember a net whose connections change, so that its wires are routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Record every cell and its size ahead of a round
proc record_cells {} {
  set ::before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before [$inst getName] [[$inst getMaster] getName]
  }
}

# Return a database name as the netlist reader stores it, with its brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find a cell by its synthesis name
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# Return the database flop of a scan twin for a plain flop of synthesis
proc scan_master {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco: no scan twin for $master"
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

remove_fillers
global_route -start_incremental

# the cells that stand before the ECO; only new cells may move
set standing_names {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing_names [$inst getName]
  }
}
puts "eco: [llength $standing_names] cells stand before the ECO"
record_cells

# read the cones of the changed registers from the new netlist
source $cones
puts "eco: [llength $eco_cells] gates, [llength $eco_added] added registers, [llength $eco_sinks] register inputs from $cones"

# add the new registers as scan flops under their synthesis names
set added_insts {}
foreach entry $eco_added {
  lassign $entry name master
  set inst [odb::dbInst_create $block [scan_master $master] [db_name $name]]
  set net [odb::dbNet_create $block "eco_register_net_[llength $added_insts]"]
  [$inst findITerm QN] connect $net
  lappend added_insts $inst
}

# find the nets that the cones take from the layout
set nets [dict create]
foreach entry $eco_leaves {
  lassign $entry key kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name in the layout"
    }
    set net [$bterm getNet]

    # take an input behind its port buffer, as the old logic did
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  } else {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_leaf_net_$key"]
      $iterm connect $net
    }
  }
  dict set nets $key $net
  touch $net
}

# create the cones' gates and their own nets
set new_insts $added_insts
foreach entry $eco_cells {
  lassign $entry name master source
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  lappend new_insts [odb::dbInst_create $block $cell $name]
}
foreach entry $eco_connections {
  lassign $entry name pin key
  if {![dict exists $nets $key]} {
    dict set nets $key [odb::dbNet_create $block $key]
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne [dict get $nets $key]} {
    $iterm connect [dict get $nets $key]
  }
}

# move each changed register input onto its new cone
set old_nets {}
foreach entry $eco_sinks {
  lassign $entry name pin key
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $key]
  touch $old
  lappend old_nets $old
}

# Return 1 for a cell whose outputs drive nothing
proc is_dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# remove the old gates that now drive nothing, back from the register inputs
# Removed cells and nets are kept by name, so that no stale handle is used.
set sequential {^(DFF|SDF|ICG|DLL|DHL|fakeregfile)}
set work [lmap net $old_nets {$net getName}]
set removed_names {}
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp $sequential [[$inst getMaster] getName]] || ![is_dead $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$pin_net getName]
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  foreach name $outputs {
    set output [$block findNet $name]
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched $name
      odb::dbNet_destroy $output
    }
  }
  foreach name $inputs {
    dict set touched $name 1
    lappend work $name
  }
}
set removed_set [dict create]
foreach name $removed_names {
  dict set removed_set $name 1
}
set standing [lmap name $standing_names {
  if {[dict exists $removed_set $name]} {
    continue
  }
  $block findInst $name
}]
set original $standing
puts "eco: removed [llength $removed_names] gates that drove nothing, [llength $standing] cells stand"

# Chain the added registers ahead of an anchor flop of the queue, on its clock and scan enable
# The data character flags sit beside the window registers that the owed count steers.
set eco_anchor [env_or ECO_ANCHOR {u_splice_queue.data_character[0]$_SDFF_PP0_}]
set anchor [find_inst $eco_anchor]
if {$anchor eq "NULL"} {
  error "eco: no anchor flop $eco_anchor"
}
set scan_net [[$anchor findITerm SI] getNet]
[$anchor findITerm SI] disconnect
touch $scan_net
foreach inst $added_insts {
  [$inst findITerm CLK] connect [[$anchor findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
  [$inst findITerm SI] connect $scan_net
  set scan_net [[$inst findITerm QN] getNet]
}
[$anchor findITerm SI] connect $scan_net
touch [[$anchor findITerm CLK] getNet]
touch [[$anchor findITerm SE] getNet]
puts "eco: [llength $added_insts] added registers chained ahead of $eco_anchor"

# Place each new cell at the middle of the placed cells that it connects to
# Cells that connect only to other new cells take their place in a later
# pass, once those have one.
set placed [dict create]
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour getPlacementStatus] in {PLACED FIRM LOCKED} || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0 && ($count >= 2 || $pass > 2)} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
set unplaced 0
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr unplaced
  }
}
puts "eco: [llength $new_insts] new cells placed beside their neighbours, $unplaced beside the anchor"

# Legalize the new cells alone, with every standing cell held
# A standing cell that repair gave another size may move too.
proc legalize_new {} {
  set held {}
  foreach inst $::standing {
    if {[[$inst getMaster] getName] eq [dict get $::standing_masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: [llength $held] cells held, [expr {[llength $::standing] - [llength $held]}] resized"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Keep repair off the standing cells, which may neither move nor change size
# Resized, 64 of them had to move in legalization, against the frozen placement.
proc hold_standing {on} {
  foreach inst $::original {
    $inst setDoNotTouch $on
  }
}

# Record the size of every standing cell
proc record_masters {} {
  set ::standing_masters [dict create]
  foreach inst $::standing {
    dict set ::standing_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Spread the new cells over the free room around their neighbours, every standing cell held
# Placed at their neighbours' middle alone, they heaped where the window
# registers meet the storage and left the router 1,000 violations that it
# did not clear.
record_masters
connect_supplies
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -density $place_density
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# repair the new nets on placement estimates, then legalize
estimate_parasitics -placement
hold_standing 1
repair_design
hold_standing 0
legalize_new

# Route again every touched net and every net of a new or resized cell
proc route_changes {stage} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set destroyed 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $stage routes [dict size $::touched] touched nets again, $destroyed of them had wires"
  global_route -end_incremental
  filler_placement $::fill_cells
  connect_supplies
  detailed_route -output_drc $::build_dir/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer $::top_layer

  # route the nets of any violation again, with the rest held
  for {set round 1} {$round <= 2 && [file size $::build_dir/$stage.drc.rpt] > 0} {incr round} {
    set nets {}
    set file [open $::build_dir/$stage.drc.rpt]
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
    puts "eco: $stage round $round, the wires of [llength $nets] nets with violations routed again"
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $::build_dir/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer $::top_layer
  }
}
route_changes eco_first

# Repair setup and hold on sign-off's extraction of the routed ECO, then route the repairs
# The setup margin is the release's slack at sign-off, so that the ECO keeps
# it. The hold margin stays under the release's 9.3 ps, since repair at 10
# ps resized hold buffers on the release's own reset paths and cost them
# 15 ps of setup.
set eco_setup_margin 35
set eco_hold_margin  8
proc repair_round {stage} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  set ::standing [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set inst
  }]
  record_masters
  record_cells
  set ::touched [dict create]
  hold_standing 1
  repair_timing -setup -setup_margin $::eco_setup_margin
  # Hold is repaired only where it reads under the margin. With every
  # endpoint above it, the repair still pads endpoints that it judges narrow,
  # untouched ones too: in the first trial it put a buffer behind scan_in[0],
  # which cost the top 29 ps of setup on the scan path into the partition.
  set hold_worst [sta::worst_slack -min -corner fast]
  if {$hold_worst < $::eco_hold_margin} {
    repair_timing -hold -hold_margin $::eco_hold_margin
  } else {
    puts [format "eco: %s hold WNS %.1f ps holds the %.1f ps margin, no hold repair" $stage $hold_worst $::eco_hold_margin]
  }
  hold_standing 0
  legalize_new
  route_changes $stage
  write_def $::build_dir/${stage}_routed.def
  extract_signoff $::build_dir/${stage}_routed.def $stage
  report_stage_timing $stage
}

# repair in rounds until setup holds the margin, at most three
write_def $build_dir/eco_first.def
extract_signoff $build_dir/eco_first.def eco_first
report_stage_timing eco_first
set round 0
while {$round < 3 && [sta::worst_slack -max -corner slow] < $eco_setup_margin - 5} {
  incr round
  repair_round eco_repair$round
}

# keep the last extraction as the ECO's own
set last [expr {$round ? "eco_repair$round" : "eco_first"}]
file copy -force $build_dir/$last.spef $build_dir/eco.spef
puts "eco: $round repair rounds, the layout of $last kept"
report_stage_timing eco
report_clock_skew
check_power_grid -net VDD
check_power_grid -net VSS

write_stage eco
report_shift_timing eco
write_verilog $build_dir/eco.v
set file [open $build_dir/eco.removed w]
puts $file [join $removed_names \n]
close $file

# hand-off views for the top
write_block_views eco

# stream the layout with the kit's cells
stream_gds eco
