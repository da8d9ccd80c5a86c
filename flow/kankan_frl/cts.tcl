# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
read_stage place
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock [$block findNet clk_core]

# find the port registers and the partitions' clock pins
# The port registers exchange data with a partition or a die edge, and the
# plan holds them within 30 ps of their mean arrival. They get a tree of
# their own below, and only registers on the ungated clk_core net qualify,
# since one behind a clock gate must stay behind it.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frl_lane"} {
    lappend partitions $inst
  }
}
set data_outputs {}
set data_inputs {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [regexp {^(clk_|rst_|scan_|cfg_)|^(VDD|VSS)$} $name]} {
      continue
    }
    set pin [get_pins [$partition getName]/[string map {[ \\[ ] \\]} $name]]
    if {[$iterm isOutputSignal]} {
      lappend data_outputs $pin
    } else {
      lappend data_inputs $pin
    }
  }
}
lappend data_outputs {*}[get_ports {rx_* scan_in*}]
lappend data_inputs {*}[get_ports {tx_* scan_out*}]

# The band's port registers stay on the stock tree with the logic that they
# feed, so that the paths between them share the tree down to its lower
# levels, where the two trees met only at the clk_core pin and each path
# carried the derate of about 600 ps of clock on both sides (run top-16).
set band_bottom 0
foreach partition $partitions {
  set band_bottom [expr {max($band_bottom, [[$partition getBBox] yMax])}]
}
set port_registers {}
proc take_register {pin} {
  if {[$pin is_top_level_port]} {
    return
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[lindex [$inst getLocation] 1] > $::band_bottom} {
    return
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq $::core_clock} {
    dict set ::port_registers [$inst getName] $inst
  }
}
foreach end [get_fanout -from $data_outputs -flat -endpoints_only] {
  take_register $end
}
foreach start [get_fanin -to $data_inputs -flat -startpoints_only] {
  take_register $start
}
puts "cts: [dict size $port_registers] port registers on clk_core, [llength $partitions] partitions"

# take them and the partitions' clock pins off clk_core until the stock tree is built
dict for {name inst} $port_registers {
  [$inst findITerm CLK] disconnect
}
foreach partition $partitions {
  [$partition findITerm clk_core] disconnect
}

# build the stock tree for the band's other registers and for clk_sb
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stock_roots {}
foreach iterm [$core_clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend stock_roots [$iterm getInst]
  }
}

# Return a pin's arrival in ps at the slow or the fast corner, without the derate
set late_derate 1.05
set early_derate 0.95
proc arrival {pin corner} {
  if {$corner eq "slow"} {
    return [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
  }
  return [expr {[get_property $pin arrival_min_rise] / $::early_derate}]
}

# Return the mean arrival of the registers that a clock reaches, at the slow corner
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && $time > 0 && $time < 1e6} {
      set sum [expr {$sum + $time / $::late_derate}]
      incr count
    }
  }
  return [list [expr {$sum / $count}] $count]
}

# take the band's mean arrival as the target of the port registers
lassign [register_mean] target count
puts [format "cts: the stock tree reaches %d band registers at %.1f ps on average (slow)" $count $target]

# Return the nearest point off the partitions for a buffer
# Rows end at the partitions' halo and none lie between the two columns, so
# a point inside a partition moves to the channel above or below it, or to
# the edge strip beside it.
proc legal_point {x y} {
  foreach partition $::partitions {
    set box [$partition getBBox]
    set margin [expr {round(2.5 * $::dbu)}]
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set choices [list [list [expr {$top - $y}] $x $top] [list [expr {$y - $bottom}] $x $bottom]]
      set die [$::block getDieArea]
      if {$left - [$die xMin] < 15 * $::dbu} {
        lappend choices [list [expr {$x - $left}] $left $y]
      }
      if {[$die xMax] - $right < 15 * $::dbu} {
        lappend choices [list [expr {$right - $x}] $right $y]
      }
      lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
    }
  }
  return [list $x $y]
}

# Add a clock buffer at a point, driving a new net, and return it
set buffer_count 0
proc add_buffer {master x y input} {
  set name port_clock_[incr ::buffer_count]
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# group the sinks into leaves
# Each partition clock pin is a leaf of its own, in the channel just above
# the pin. Port registers are cut into clusters of at most leaf_size, and of
# at most leaf_span um of width and height, by halving the longer side of
# their box, so that a leaf buffer sits beside registers of one lane bus or
# one strip segment.
set partition_leaves {}
foreach partition $partitions {
  set iterm [$partition findITerm clk_core]
  lassign [$iterm getAvgXY] found x y
  lappend partition_leaves [dict create name [$partition getName] sinks [list $iterm] \
    x $x y [expr {$y + round(4 * $dbu)}] insertion $partition_insertion]
}
set register_leaves {}
set leaf_span 40
proc cluster {registers} {
  set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
  set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $registers] <= $::leaf_size && $width + $height <= $::leaf_span * $::dbu} {
    set sinks [lmap inst $registers {$inst findITerm CLK}]
    lappend ::register_leaves [dict create name [[lindex $registers 0] getName] sinks $sinks \
      x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] insertion {slow 0 fast 0}]
    return
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_location $axis] $registers]
  set half [expr {[llength $sorted] / 2}]
  cluster [lrange $sorted 0 [expr {$half - 1}]]
  cluster [lrange $sorted $half end]
}
proc compare_location {axis a b} {
  return [expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}]
}
cluster [dict values $port_registers]
puts "cts: [llength $register_leaves] register leaves and [llength $partition_leaves] partition leaves"

# build a tree over leaves, each node at the middle of up to four groups
# The box is halved along its longer side twice, so that the tree is half
# as deep as a binary one, since each buffer stage costs about 45 ps at SS.
proc split_nodes {nodes} {
  set xs [lmap node $nodes {dict get $node x}]
  set ys [lmap node $nodes {dict get $node y}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
  set sorted [lsort -command [list compare_node $axis] $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc build_tree {nodes} {
  if {[llength $nodes] == 1} {
    return [lindex $nodes 0]
  }
  if {[llength $nodes] <= 4} {
    set groups [lmap node $nodes {list $node}]
  } else {
    set groups {}
    foreach half [split_nodes $nodes] {
      lappend groups {*}[split_nodes $half]
    }
  }
  set children [lmap group $groups {build_tree $group}]
  set xs [lmap child $children {dict get $child x}]
  set ys [lmap child $children {dict get $child y}]
  return [dict create children $children \
    x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
proc compare_node {axis a b} {
  set difference [expr {[dict get $a $axis] - [dict get $b $axis]}]
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

# Feed a node from its parent's net, with a repeater every repeater_span um on the way
# Wire delay does not scale between the corners as cell delay does, so a
# branch behind long unbuffered wires came late at FF while on time at SS:
# the transmit edge registers of lane 7, behind about 400 um of wire in
# four buffer stages, lay 30 ps after the port registers' mean at FF and
# 7.5 ps before it at SS (run top-13). With repeaters, every branch's delay
# is mostly cell delay, and one trim serves both corners.
set repeater_span 60
proc feed {input from x y} {
  lassign $from from_x from_y
  set distance [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($::dbu)}]
  set count [expr {int(ceil($distance / $::repeater_span)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set repeater [add_buffer $::node_buffer [expr {$from_x + $share * ($x - $from_x)}] \
      [expr {$from_y + $share * ($y - $from_y)}] $input]
    set input [output_net $repeater]
    incr ::repeater_count
  }
  return $input
}
set repeater_count 0

# Place a tree's buffers from the root down, each node's on its parent's net, and return its root
set leaf_buffers {}
proc place_tree {node input from} {
  set input [feed $input $from [dict get $node x] [dict get $node y]]
  if {[dict exists $node sinks]} {
    set buffer [add_buffer $::leaf_buffer [dict get $node x] [dict get $node y] $input]
    foreach sink [dict get $node sinks] {
      $sink connect [output_net $buffer]
    }
    lappend ::leaf_buffers [list $buffer [dict get $node sinks] [dict get $node insertion] [dict get $node name]]
    return $buffer
  }
  set buffer [add_buffer $::node_buffer [dict get $node x] [dict get $node y] $input]
  foreach child [dict get $node children] {
    place_tree $child [output_net $buffer] [$buffer getLocation]
  }
  return $buffer
}

# feed both trees from a trunk buffer beside the clk_core pin
# The partitions' tree is shallow, since their own tree adds its insertion
# delay behind each pin. A delay line between the trunk and each tree's root
# brings that tree's latest leaf to the target, and delay buffers ahead of
# each earlier leaf bring it to within a step of the target.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y [expr {[$pin_box yMin] - round(3 * $dbu)}]
set trunk [add_buffer $node_buffer $trunk_x $trunk_y $core_clock]
set roots {}
foreach name {partitions registers} leaves [list $partition_leaves $register_leaves] {
  set first [expr {[llength $leaf_buffers]}]
  set root [place_tree [build_tree $leaves] [output_net $trunk] [$trunk getLocation]]
  dict set roots $name [list $root $first [expr {[llength $leaf_buffers] - 1}]]
}
puts "cts: port clock trees of $buffer_count buffers, $repeater_count of them repeaters on the way to a node"

# legalize the trees' buffers before measuring them
# Points in the channel between the columns have no rows, and legalization
# moved such buffers far enough to add about 30 ps to the partitions' leaves.
detailed_placement

# Measure each leaf's mean arrival at its sinks, with a partition's own insertion delay added
proc leaf_arrivals {corner} {
  set result {}
  foreach leaf $::leaf_buffers {
    lassign $leaf buffer sinks insertion name
    set sum 0.0
    foreach sink $sinks {
      set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      set sum [expr {$sum + [arrival $pin $corner]}]
    }
    lappend result [expr {$sum / [llength $sinks] + [dict get $insertion $corner]}]
  }
  return $result
}

# Insert a delay buffer ahead of an instance's input, beside it
proc delay_ahead {inst} {
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set pad [add_buffer $::delay_buffer [expr {$x - round(1.5 * $::dbu)}] $y $input]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [output_net $pad]
  return $pad
}

# take the target from the stock tree, or from the latest leaf if that is later
estimate_parasitics -placement
set arrivals [leaf_arrivals slow]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "cts: port tree leaves at %.1f to %.1f ps before the delay lines, stock tree at %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] $latest $target]
set natural $arrivals

# delay the stock tree as well when the port tree's latest leaf comes later
# Sign-off holds the port registers within 5% of the period of the mean
# arrival at all the top's registers, so both trees must reach one target.
set stock_pads 0
while {$target < $latest - $delay_step / 2.0 && $stock_pads < 10} {
  set stock_roots [lmap root $stock_roots {delay_ahead $root}]
  incr stock_pads
  estimate_parasitics -placement
  lassign [register_mean] target count
}
puts [format "cts: %d delay buffers ahead of the stock tree, its registers at %.1f ps on average" $stock_pads $target]
set target [expr {max($target, $latest)}]

# Take a delay buffer out again
proc remove_delay {pad} {
  set input [[$pad findITerm A] getNet]
  foreach iterm [[output_net $pad] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbNet_destroy [output_net $pad]
  odb::dbInst_destroy $pad
}

# add a delay line beside each root until its tree's latest leaf is within a
# step of the target, and take back a buffer that overshoots
dict for {name entry} $roots {
  lassign $entry head first last
  set count 0
  set latest [tcl::mathfunc::max {*}[lrange $arrivals $first $last]]
  while {$count < 40 && $latest < $target - $delay_step} {
    set head [delay_ahead $head]
    incr count
    estimate_parasitics -placement
    set arrivals [leaf_arrivals slow]
    set latest [tcl::mathfunc::max {*}[lrange $arrivals $first $last]]
    if {$latest > $target + $delay_step / 2.0} {
      remove_delay $head
      incr count -1
      estimate_parasitics -placement
      set arrivals [leaf_arrivals slow]
      set latest [tcl::mathfunc::max {*}[lrange $arrivals $first $last]]
      break
    }
  }
  puts [format "cts: %d delay buffers ahead of the %s tree, its latest leaf at %.1f ps" $count $name $latest]
}

# trim each leaf with delay buffers, legalize and measure again
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  foreach leaf $leaf_buffers time $arrivals {
    set steps [expr {int(floor(($target - $time) / $delay_step + ($round == 1 ? 0.0 : 0.5)))}]
    for {set index 0} {$index < $steps} {incr index} {
      delay_ahead [lindex $leaf 0]
      incr added
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [leaf_arrivals slow]
  puts [format "cts: trim round %d, %d delay buffers, leaves at %.1f to %.1f ps (slow), target %.1f ps" \
    $round $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
  if {!$added && $round > 1} {
    break
  }
}

# size each leaf buffer for the least distance from the middle at both corners
# A leaf's size moves its arrival by a few ps, finer than a delay buffer.
# Each size is measured on every leaf at once, and each leaf then takes the
# size that comes nearest at both corners.
set fast [leaf_arrivals fast]
set middle_fast [lindex [lsort -real $fast] [expr {[llength $fast] / 2}]]
set trials {}
foreach master $leaf_sizes {
  foreach leaf $leaf_buffers {
    [lindex $leaf 0] swapMaster [[ord::get_db] findMaster $master]
  }
  dict set trials $master [list [leaf_arrivals slow] [leaf_arrivals fast]]
}
set index 0
foreach leaf $leaf_buffers {
  set best ""
  set best_cost 1e9
  dict for {master times} $trials {
    set slow_time [lindex $times 0 $index]
    set fast_time [lindex $times 1 $index]
    set cost [expr {abs($slow_time - $target) / $target + abs($fast_time - $middle_fast) / $middle_fast}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $master
    }
  }
  [lindex $leaf 0] swapMaster [[ord::get_db] findMaster $best]
  incr index
}
detailed_placement
estimate_parasitics -placement

# report each leaf at both corners
set report [open $build_dir/cts.port_tree.rpt w]
puts $report [format "%-48s %5s %8s %8s %8s" leaf sinks untrimmed slow fast]
set slow [leaf_arrivals slow]
set fast [leaf_arrivals fast]
foreach leaf $leaf_buffers before $natural slow_time $slow fast_time $fast {
  puts $report [format "%-48s %5d %8.1f %8.1f %8.1f" [lindex $leaf 3] [llength [lindex $leaf 1]] $before $slow_time $fast_time]
}
close $report
puts [format "cts: port tree of %d buffers, leaves at %.1f to %.1f ps (slow), %.1f to %.1f ps (fast), report in %s" \
  $buffer_count [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
  [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $build_dir/cts.port_tree.rpt]

# read the budgets again against the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_clock_skew

# repair setup at the slow corner, and leave hold to the routed stages
# Hold repaired here on placement estimates put 11,100 buffers in, and the
# global route's estimates then found 2,300 endpoints short again by up to
# 21 ps, so the buffers of both rounds stood, most of them in the band.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts

write_stage cts
report_shift_timing cts
