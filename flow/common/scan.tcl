# Scan insertion

# Swap every plain flop for its scan twin and tie its enable to scan_en.
# ASAP7's SDFH has only QN, like the DFFHQN that synthesis uses, so the data
# path keeps its polarity. Flops with an asynchronous reset have no twin and
# stay. The twin has more pins, so it replaces the flop under the same name.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}

# Return the flop that a synchronizer's first stage feeds: the flop of the
# same instance reached through at most two gates (the reset gate included)
proc scan_next_stage {inst} {
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  set nets [list [[$inst findITerm QN] getNet]]
  foreach hop {0 1 2} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} {
          continue
        }
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0} {
            return $load
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Collect the scan flops, and pair each synchronizer first stage (names
# matching first_stages) with the flop that it feeds
proc scan_flops {first_stages} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set follower [dict create]
  foreach inst $flops {
    foreach pattern $first_stages {
      if {[string match $pattern [$inst getName]] && ![dict exists $follower $inst]} {
        set next [scan_next_stage $inst]
        if {$next ne ""} {
          dict set follower $inst $next
        }
      }
    }
  }
  puts "scan: [llength $flops] scan flops, [dict size $follower] synchronizer pairs kept together"
  return [list $flops $follower]
}

# Order flops for a chain: bands from north to south, walked in turn east and
# west, each synchronizer first stage followed at once by its second stage
proc scan_walk {flops follower band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set followed [dict values $follower]
  set keyed {}
  foreach inst $flops {
    if {[lsearch -exact $followed $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {-int(floor($y / double($dbu) / $band))}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order {}
  foreach element [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $element 0]
    lappend order flop $inst
    if {[dict exists $follower $inst]} {
      lappend order flop [dict get $follower $inst]
    }
  }
  return $order
}

# Split flops into equal strips from west to east
proc scan_strips {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex [$inst getLocation] 0]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set strips {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set part {}
    foreach element [lrange $keyed [expr {$strip * [llength $keyed] / $count}] [expr {($strip + 1) * [llength $keyed] / $count - 1}]] {
      lappend part [lindex $element 0]
    }
    lappend strips $part
  }
  return $strips
}

# Stitch the partition's flops into chains: equal strips from west to east,
# each walked in bands
proc scan_stitch {chains first_stages {band 2.16}} {
  lassign [scan_flops $first_stages] flops follower
  set leaders {}
  foreach inst $flops {
    if {[lsearch -exact [dict values $follower] $inst] < 0} {
      lappend leaders $inst
    }
  }
  set chain 0
  foreach strip [scan_strips $leaders $chains] {
    scan_connect_chain $chain [scan_walk $strip $follower $band]
    incr chain
  }
}

# Return the clock port that drives a flop's clock pin, through buffers and gates
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

# Stitch the top's chains: chain k takes lane k's edge and bus registers and
# a strip of the band, the clk_sb flops first, then runs through the four
# chains of lane k's partition. A lockup latch on the launching clock stands
# wherever a chain passes from one clock tree to another.
# Each chain also starts and ends on a clk_core flop of its own beside its
# scan pins on the south edge. The band and the partitions lie up to 300 um
# from those pins, which the ports' 380 ps budget does not reach, and no
# scan port then meets a clk_sb flop.
proc scan_stitch_top {chains first_stages lanes {band 2.16}} {
  set block [ord::get_db_block]
  lassign [scan_flops $first_stages] flops follower
  set followed [dict values $follower]
  set own [dict create]
  set band_flops {}
  foreach inst $flops {
    if {[lsearch -exact $followed $inst] >= 0} {
      continue
    }
    set port [scan_clock_port $inst]
    if {[regexp {^u_(rx|tx|dec|spl)_\w+?(\d+)[./]} [$inst getName] -> kind lane]} {
      dict lappend own $lane,$port $inst
    } else {
      lappend band_flops [list $inst $port]
    }
  }
  set strips [scan_strips [lmap element $band_flops {lindex $element 0}] $chains]
  set ports [dict create]
  foreach element $band_flops {
    dict set ports [lindex $element 0] [lindex $element 1]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [list head clk_core]
    set last clk_core
    foreach clock {clk_sb clk_core} {
      set group [expr {[dict exists $own $chain,$clock] ? [dict get $own $chain,$clock] : {}}]
      foreach inst [lindex $strips $chain] {
        if {[dict get $ports $inst] eq $clock} {
          lappend group $inst
        }
      }
      if {![llength $group]} {
        continue
      }
      if {$last ne $clock} {
        lappend order lockup $last
      }
      lappend order {*}[scan_walk $group $follower $band]
      set last $clock
    }
    lappend order lockup $last
    lappend order block [dict get $lanes $chain]
    lappend order tail clk_core
    scan_connect_chain $chain $order
  }
}

# Wire one chain from scan_in[chain] to scan_out[chain] through its items:
# flop INST, lockup CLOCK_PORT (a latch on that clock), block INST (the
# four chains of a partition, one after the other), or head and tail
# CLOCK_PORT (a flop on that clock beside the chain's scan_in or scan_out)
proc scan_connect_chain {chain order} {
  set block [ord::get_db_block]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  unset -nocomplain output
  foreach {kind item} $order {
    switch $kind {
      flop {
        scan_drive [$item findITerm SI] $source
        set output [$item findITerm QN]
        incr flops
      }
      lockup {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_${chain}_[incr ::scan_lockups]]
        [$latch findITerm CLK] connect [[$block findBTerm $item] getNet]
        if {[info exists output]} {
          $latch setLocation {*}[[$output getInst] getLocation]
          $latch setPlacementStatus PLACED
        }
        scan_drive [$latch findITerm D] $source
        set output [$latch findITerm Q]
      }
      head -
      tail {
        # take the chain on both the data and the scan input, so the flop shifts in either mode
        set port [$block findBTerm [expr {$kind eq "head" ? "scan_in\[$chain\]" : "scan_out\[$chain\]"}]]
        set end [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] scan_${kind}_${chain}]
        [$end findITerm CLK] connect [[$block findBTerm $item] getNet]
        [$end findITerm SE] connect [[$block findBTerm scan_en] getNet]
        set pin [$port getBBox]
        set core [$block getCoreArea]
        $end setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2 * [$block getDbUnitsPerMicron])}] [expr {max([$pin yMin], [$core yMin])}]
        $end setPlacementStatus PLACED
        scan_drive [$end findITerm D] $source
        scan_drive [$end findITerm SI] $source
        set output [$end findITerm QN]
        incr flops
      }
      block {
        foreach part {0 1 2 3} {
          scan_drive [$item findITerm "scan_in\[$part\]"] $source
          set output [$item findITerm "scan_out\[$part\]"]
          if {$part < 3} {
            set source [scan_output_net $output $chain]
          }
        }
      }
    }
    set source [scan_output_net $output $chain]
  }

  # replace the RTL's constant on the scan output by the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $source
  scan_remove_ties $tied
  puts "scan: chain $chain holds $flops flops"
}

# Return the net on an output pin, made if the pin drives nothing
proc scan_output_net {output chain} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_[incr ::scan_nets]"]
    $output connect $net
  }
  return $net
}

# Drive an input pin from a net, dropping a constant that the RTL left on it
proc scan_drive {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_remove_ties $old
  }
  $iterm connect $net
}

# Remove a tie cell's net, and the cell, once nothing reads the net
proc scan_remove_ties {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[regexp {^TIE} [[$driver getMaster] getName]] && [scan_unloaded $driver]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# Tell whether an instance drives nothing any more
proc scan_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Build one level of the scan_en tree: group the loads of net by location
# into clusters of at most fanout and drive each cluster from a new buffer
proc scan_enable_level {net master fanout prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set columns [expr {max(1, int(ceil(sqrt($count))))}]
  set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
  set buffers {}
  set index 0
  set loads [lsort -integer -index 1 $loads]
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 2 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
      set cluster [lrange $strip $start [expr {$start + $fanout - 1}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
      set branch [odb::dbNet_create $block ${prefix}_net_$index]
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      lappend buffers $buffer
      incr index
    }
  }
  puts "scan: $prefix drives [llength $loads] loads from [llength $buffers] buffers"
  return $buffers
}

# Build the scan_en tree from the port: leaves of at most 32 enables, then
# trunk levels until the port drives no more than ten buffers
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set buffers [scan_enable_level $enable BUFx4_ASAP7_75t_R 32 scan_en_leaf]
  set level 0
  while {[llength [$enable getITerms]] > 10} {
    lappend buffers {*}[scan_enable_level $enable BUFx8_ASAP7_75t_R 10 scan_en_trunk${level}]
    incr level
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}
