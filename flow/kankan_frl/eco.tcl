# Top timing ECO

source [file join [file dirname [info script]] setup.tcl]

# Weight of a partition leaf in the port registers' mean: its port registers
# (flat timing of the partition)
set partition_port_registers 195

# Extract a DEF with OpenRCX, as sign-off does, and time the session with it
# The router's own extraction read the clock leaves in the edge strips up
# to 19 ps earlier at FF than sign-off's extraction (run top-12), and setup
# 11.8 ps worse after the round (run top-16: -7.6 ps against sign-off's
# +4.2 ps), so the round measures, repairs and reports on OpenRCX's.
proc extract_signoff {def stage} {
  set spef $::build_dir/$stage.spef
  exec env DEF_IN=$def SPEF_OUT=$spef BLOCK_LEF=$::block_dir/frl_lane.lef PLATFORM_DIR=$::platform_dir \
    openroad -exit -no_init -threads $::threads [file join $::flow_dir kankan_frl rcx_extract.tcl] > $::build_dir/$stage.rcx.log 2>@ stderr
  read_spef $spef
  puts "eco: $stage timed on OpenRCX's extraction of $def"
}

# Return a pin's arrival in ps at the slow or the fast corner, without the derate
proc arrival {pin corner} {
  if {$corner eq "slow"} {
    return [expr {[get_property $pin arrival_max_rise] / 1.05}]
  }
  return [expr {[get_property $pin arrival_min_rise] / 0.95}]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Tell a delay buffer of the port clock tree: one that drives one other buffer of the tree
proc is_pad {inst master} {
  if {[$inst getMaster] ne $master || ![string match port_clock_* [$inst getName]]} {
    return 0
  }
  set iterms [[output_net $inst] getITerms]
  if {[llength $iterms] != 2} {
    return 0
  }
  foreach iterm $iterms {
    if {[$iterm isInputSignal] && ![string match port_clock_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# Return each leaf's mean arrival at its sinks at both corners, with a partition's own insertion delay
proc measure_leaves {leaves} {
  set result {}
  foreach leaf $leaves {
    lassign $leaf inst sinks
    set slow 0.0
    set fast 0.0
    foreach sink $sinks {
      set slow [expr {$slow + [arrival [sta_pin $sink] slow]}]
      set fast [expr {$fast + [arrival [sta_pin $sink] fast]}]
    }
    set slow [expr {$slow / [llength $sinks]}]
    set fast [expr {$fast / [llength $sinks]}]
    if {[[[[lindex $sinks 0] getInst] getMaster] getName] eq "frl_lane"} {
      set slow [expr {$slow + [dict get $::partition_insertion slow]}]
      set fast [expr {$fast + [dict get $::partition_insertion fast]}]
    }
    lappend result [list $slow $fast]
  }
  return $result
}

# Bring each leaf of the port clock tree to the port registers' mean on the extracted wires
# The clock tree stage trims the leaves on placement estimates, which put
# the routed arrivals up to 50 ps away from each other. Here each leaf
# gains or loses delay buffers ahead of it, by the delay that a buffer adds
# at each corner, measured on the layout.
proc trim_port_clock {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_buffer]

  # find the leaves, the tree's buffers that drive register clock pins or partition clock pins
  # The delay buffers ahead of the stock tree's root also carry the tree's
  # name, and are no leaves.
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match port_clock_* [$inst getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk_core}} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $inst $sinks]
    }
  }

  # measure each leaf, and the weighted mean that the port registers' check takes
  set measured [measure_leaves $leaves]
  set rows {}
  set row_weights {}
  set sum_slow 0.0
  set sum_fast 0.0
  set weights 0
  foreach leaf $leaves times $measured {
    lassign $leaf inst sinks
    lassign $times slow fast
    if {[[[[lindex $sinks 0] getInst] getMaster] getName] eq "frl_lane"} {
      set weight $::partition_port_registers
    } else {
      set weight [llength $sinks]
    }
    set sum_slow [expr {$sum_slow + $weight * $slow}]
    set sum_fast [expr {$sum_fast + $weight * $fast}]
    incr weights $weight
    lappend rows [list $inst $slow $fast]
    lappend row_weights $weight
  }
  set port_slow [expr {$sum_slow / $weights}]
  set port_fast [expr {$sum_fast / $weights}]

  # take the mean over all the top's registers, from which sign-off counts the port skew
  set sum_slow 0.0
  set sum_fast 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"] {
    set slow [get_property $pin arrival_max_rise]
    if {[string is double -strict $slow] && $slow > 0 && $slow < 1e6} {
      set sum_slow [expr {$sum_slow + [arrival $pin slow]}]
      set sum_fast [expr {$sum_fast + [arrival $pin fast]}]
      incr count
    }
  }
  set mean_slow [expr {$sum_slow / $count}]
  set mean_fast [expr {$sum_fast / $count}]
  puts [format "eco: port registers at %.1f ps (slow) and %.1f ps (fast) on average, all %d registers at %.1f and %.1f ps" \
    $port_slow $port_fast $count $mean_slow $mean_fast]

  # measure what one delay buffer adds at each corner
  set step_slow 0.0
  set step_fast 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[is_pad $inst $master] && $count < 50} {
      set in [sta_pin [$inst findITerm A]]
      set out [sta_pin [$inst findITerm Y]]
      set step_slow [expr {$step_slow + [arrival $out slow] - [arrival $in slow]}]
      set step_fast [expr {$step_fast + [arrival $out fast] - [arrival $in fast]}]
      incr count
    }
  }
  set step_slow [expr {$step_slow / $count}]
  set step_fast [expr {$step_fast / $count}]
  puts [format "eco: %d port clock leaves, mean %.1f ps (slow) and %.1f ps (fast), a delay buffer adds %.1f and %.1f ps" \
    [llength $rows] $mean_slow $mean_fast $step_slow $step_fast]

  # measure each leaf at every size, on the leaf alone
  # Each size is measured before any buffer is added, so that every net
  # keeps its extracted wires.
  set options {}
  set chains {}
  foreach row $rows leaf $leaves {
    lassign $row inst slow fast
    set chain {}
    set pin [$inst findITerm A]
    while {1} {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_pad [$driver getInst] $master]} {
        break
      }
      lappend chain [$driver getInst]
      set pin [[$driver getInst] findITerm A]
    }
    lappend chains $chain
    set current [[$inst getMaster] getName]
    set choices {}
    foreach size $::trim_sizes {
      if {$size eq $current} {
        lappend choices [list $size $slow $fast]
      } else {
        $inst swapMaster [[ord::get_db] findMaster $size]
        lappend choices [list $size {*}[lindex [measure_leaves [list $leaf]] 0]]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $current]
    lappend options $choices
  }

  # choose the targets at both corners that leave the port registers closest to their own means
  # Wire delay does not scale between the corners while cell delay does, so a
  # leaf behind long wires comes late at FF when it is on time at SS. Each
  # pair of targets gives each leaf the size and number of delay buffers
  # nearest it at both corners, and the pair kept is the one whose leaves
  # stray least from the port registers' mean, while every leaf stays within
  # register_margin ps of the mean of all the registers.
  set best_spread 1e9
  for {set offset_slow -30.0} {$offset_slow <= 10.0} {set offset_slow [expr {$offset_slow + 2.5}]} {
    for {set offset_fast -10.0} {$offset_fast <= 10.0} {set offset_fast [expr {$offset_fast + 2.5}]} {
      set target_slow [expr {$mean_slow + $offset_slow}]
      set target_fast [expr {$mean_fast + $offset_fast}]
      set picks {}
      set sum_slow 0.0
      set sum_fast 0.0
      set total 0
      set register_spread 0.0
      foreach choices $options chain $chains weight $row_weights {
        set pick_cost 1e9
        foreach choice $choices {
          lassign $choice size size_slow size_fast
          for {set change [expr {-[llength $chain]}]} {$change <= 12} {incr change} {
            set after_slow [expr {$size_slow + $change * $step_slow}]
            set after_fast [expr {$size_fast + $change * $step_fast}]
            set cost [expr {max(abs($after_slow - $target_slow), abs($after_fast - $target_fast))}]
            if {$cost < $pick_cost} {
              set pick_cost $cost
              set pick [list $size $change $after_slow $after_fast]
            }
          }
        }
        lappend picks $pick
        set sum_slow [expr {$sum_slow + $weight * [lindex $pick 2]}]
        set sum_fast [expr {$sum_fast + $weight * [lindex $pick 3]}]
        incr total $weight
        set register_spread [expr {max($register_spread, abs([lindex $pick 2] - $mean_slow), abs([lindex $pick 3] - $mean_fast))}]
      }
      set port_slow_after [expr {$sum_slow / $total}]
      set port_fast_after [expr {$sum_fast / $total}]
      set spread 0.0
      foreach pick $picks {
        set spread [expr {max($spread, abs([lindex $pick 2] - $port_slow_after), abs([lindex $pick 3] - $port_fast_after))}]
      }
      if {$register_spread <= $::register_margin && $spread < $best_spread} {
        set best_spread $spread
        set best_picks $picks
        set best_targets [list $target_slow $target_fast $port_slow_after $port_fast_after]
      }
    }
  }
  if {![info exists best_picks]} {
    puts "eco: no targets keep every port clock leaf within $::register_margin ps of the registers' mean, leaves left as they are"
    return
  }
  lassign $best_targets target_slow target_fast port_slow_after port_fast_after
  puts [format "eco: port clock targets %.1f ps (slow) and %.1f ps (fast), port registers expected at %.1f and %.1f ps, each leaf within %.1f ps" \
    $target_slow $target_fast $port_slow_after $port_fast_after $best_spread]

  # apply the sizes and record the changes
  set worst_before 0.0
  set worst_after $best_spread
  set changes {}
  set report [open $::build_dir/eco.port_tree.rpt w]
  puts $report [format "%-40s %8s %8s %-20s %6s %8s %8s" leaf slow fast size change slow fast]
  foreach row $rows pick $best_picks chain $chains {
    lassign $row inst slow fast
    lassign $pick size change after_slow after_fast
    $inst swapMaster [[ord::get_db] findMaster $size]
    lappend changes [list $inst $change $chain]
    puts $report [format "%-40s %8.1f %8.1f %-20s %6d %8.1f %8.1f" [$inst getName] $slow $fast $size $change $after_slow $after_fast]
    set worst_before [expr {max($worst_before, abs($slow - $port_slow), abs($fast - $port_fast))}]
  }
  close $report

  # add delay buffers ahead of each leaf, or take out those nearest to it
  set added 0
  set removed 0
  foreach entry $changes {
    lassign $entry inst change chain
    for {set step 0} {$step < $change} {incr step} {
      set parent [[$inst findITerm A] getNet]
      lassign [$inst getLocation] x y
      set name port_clock_trim_[incr ::trim_count]
      set new [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm A] disconnect
      [$new findITerm A] connect $parent
      [$new findITerm Y] connect $net
      [$inst findITerm A] connect $net
      $new setLocation [expr {$x - round(1.5 * [$block getDbUnitsPerMicron])}] $y
      $new setPlacementStatus PLACED
      destroy_wire $parent
      incr added
    }
    for {set step 0} {$step < -$change} {incr step} {
      set pad [lindex $chain $step]
      set parent [[$pad findITerm A] getNet]
      foreach iterm [[output_net $pad] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $parent
        }
      }
      odb::dbNet_destroy [output_net $pad]
      set ::standing [lsearch -all -inline -not -exact $::standing $pad]
      odb::dbInst_destroy $pad
      destroy_wire $parent
      incr removed
    }
  }
  puts [format "eco: port clock trim added %d and removed %d delay buffers, furthest leaf from the port registers' mean %.1f ps before, %.1f ps expected after" \
    $added $removed $worst_before $worst_after]
}
set trim_count 0

# Leaf sizes for the trim
# The smallest size left five pins of a transmit edge leaf at 60.1 ps of
# clock slew at TT, over sign-off's 60 ps.
set trim_sizes [lrange $leaf_sizes 1 end]

# Distance in ps that a port clock leaf may keep from the mean of all the
# top's registers: sign-off's 5% of the period, less a margin
set register_margin 37

# Destroy a net's routing so that the router takes it again
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

source [file join $flow_dir common eco.tcl]
