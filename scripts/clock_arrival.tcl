# Clock arrival at the port registers

set arrival_limit [setting ARRIVAL_LIMIT 30]
set reset_ports [setting RESET_PORTS "rst_core_n rst_sb_n"]
puts "clock_arrival: port registers of $level at $corner, each within $arrival_limit ps of its clock's mean"

# Take a clock pin's arrival midway between its early and late edge, or nothing if no clock reaches it
proc arrival_at {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Map each flip-flop to its clock pin and clock, and find each clock's mean over all its flip-flops
set register_pin {}
set register_clock {}
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_full_name [$pin instance]]
    dict set register_pin $instance $pin
    dict set register_clock $instance [get_name $clock]
    set arrival [arrival_at $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count} {
    record arrival_all [get_name $clock] $count [format %.1f [expr {$sum / $count}]]
    puts [format "clock_arrival: %s reaches %d flip-flops, mean %.1f ps" [get_name $clock] $count [expr {$sum / $count}]]
  }
}

# Return the flip-flops that pins reach forward, or are reached from backward, through logic alone
proc registers_after {pins} {
  set found {}
  if {[llength $pins]} {
    foreach end [get_fanout -from $pins -flat -endpoints_only] {
      set instance [get_full_name [$end instance]]
      if {[dict exists $::register_pin $instance]} {
        dict set found $instance 1
      }
    }
  }
  return [dict keys $found]
}
proc registers_before {pins} {
  set found {}
  if {[llength $pins]} {
    foreach start [get_fanin -to $pins -flat -startpoints_only] {
      set instance [get_full_name [$start instance]]
      if {[dict exists $::register_pin $instance] && [dict get $::register_pin $instance] eq $start} {
        dict set found $instance 1
      }
    }
  }
  return [dict keys $found]
}

# Tell whether a pin carries data: no clock, no constant and no reset.
# The synchronous reset reaches every register, so it would make every one a port register.
proc carries_data {pin name} {
  if {[lindex [split $name /] end] in $::reset_ports} {
    return 0
  }
  set leaves [connected $pin]
  if {![$pin is_hierarchical]} {
    lappend leaves $pin
  }
  foreach leaf $leaves {
    if {[sta::is_clock $leaf] || [sta::is_clock_src $leaf] || [sta::pin_sim_logic_value $leaf] in {0 1}} {
      return 0
    }
  }
  return 1
}

# Name a register's group: its partition copy, or the top's band
proc owner {instance} {
  foreach copy $::copy_names {
    if {[string match $copy/* $instance]} {
      return $copy
    }
  }
  return [expr {$::level eq "kankan_frl" ? "top band" : $::level}]
}

# Collect the registers at the level's own ports
set group {}
set top_ports [[sta::top_instance] pin_iterator]
set inputs {}
set outputs {}
while {[$top_ports has_next]} {
  set pin [$top_ports next]
  if {![carries_data $pin [get_full_name $pin]]} continue
  switch [get_property $pin direction] {
    input { lappend inputs $pin }
    output { lappend outputs $pin }
  }
}
$top_ports finish
foreach instance [concat [registers_after $inputs] [registers_before $outputs]] {
  set where [owner $instance]
  dict set group $instance [expr {$where eq "top band" ? "top ports" : $where}]
}
puts "clock_arrival: [dict size $group] registers at [llength $inputs] inputs and [llength $outputs] outputs"

# Collect the registers on both sides of every partition copy's pins, from the
# driver on the sending side and the loads on the receiving side
set after {}
set before {}
foreach copy $copies {
  set copy_name [get_full_name $copy]
  foreach pin [get_pins -of_objects $copy] {
    if {![carries_data $pin [get_full_name $pin]]} continue
    set direction [get_property $pin direction]
    foreach leaf [connected $pin] {
      set inside [string match $copy_name/* [get_full_name $leaf]]
      set receiving [expr {$inside == ($direction eq "input")}]
      if {$receiving && [$leaf is_load]} {
        lappend after $leaf
      } elseif {!$receiving && [$leaf is_driver]} {
        lappend before $leaf
      }
    }
  }
}
set boundary_registers [concat [registers_after $after] [registers_before $before]]
foreach instance $boundary_registers {
  if {![dict exists $group $instance]} {
    dict set group $instance [owner $instance]
  }
}
if {[llength $copies]} {
  puts "clock_arrival: [llength [lsort -unique $boundary_registers]] registers at [llength $after] loads and [llength $before] drivers of partition pins"
}
if {![dict size $group]} {
  miss "no port register found" arrival
}

# Show the top's own insertion delay to each partition copy's clock pin
foreach copy $copies {
  set copy_name [get_full_name $copy]
  foreach pin [get_pins -of_objects $copy] {
    foreach leaf [connected $pin] {
      if {[string match $copy_name/* [get_full_name $leaf]] && [$leaf is_load] && [sta::is_clock $leaf]} {
        set arrival [arrival_at $leaf]
        if {$arrival ne ""} {
          record clock_pin $copy_name [get_full_name $pin] [format %.1f $arrival]
          puts [format "clock_arrival: %s reaches %s at %.1f ps" $copy_name [get_full_name $pin] $arrival]
          break
        }
      }
    }
  }
}

# Take each register's arrival midway between its early and late clock
set table [open $report_dir/arrivals.tsv w]
set arrivals {}
dict for {instance where} $group {
  set clock [dict get $register_clock $instance]
  set arrival [arrival_at [dict get $register_pin $instance]]
  if {$arrival eq ""} {
    miss "$instance has no arrival of $clock" arrival
    continue
  }
  dict lappend arrivals $clock [list $arrival $where $instance]
  puts $table [join [list $clock $where $instance [format %.2f $arrival]] \t]
}
close $table

# Tabulate each clock's groups and hold every register to the clock's mean
dict for {clock rows} $arrivals {
  set values [lmap row $rows {lindex $row 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst_offset 0
  set outliers {}
  foreach row $rows {
    lassign $row arrival where instance
    set offset [expr {abs($arrival - $mean)}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    if {$offset > $arrival_limit} {
      lappend outliers [list $offset [format "%s (%s) at %.1f ps" $instance $where $arrival]]
    }
  }
  puts [format "clock_arrival: %s at %s, %d port registers, insertion delay (their mean arrival) %.1f ps" $clock $corner [llength $rows] $mean]
  puts [format "  %-12s %9s %8s %8s %8s %8s" group registers min mean max skew]
  set names [lsort -unique [lmap row $rows {lindex $row 1}]]
  foreach name [concat $names [list all]] {
    set times {}
    foreach row $rows {
      if {$name eq "all" || [lindex $row 1] eq $name} {
        lappend times [lindex $row 0]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-12s %9d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $low $average $high [expr {$high - $low}]]
    record arrival_group $clock $name [llength $times] [format %.1f $low] [format %.1f $average] [format %.1f $high]
  }
  record arrival $clock [llength $rows] [format %.1f $mean] [format %.1f $worst_offset] $arrival_limit [llength $outliers]
  puts [format "  furthest from the mean by %.1f ps (at most %s)" $worst_offset $arrival_limit]
  if {[llength $outliers]} {
    set furthest [lmap outlier [lrange [lsort -real -decreasing -index 0 $outliers] 0 4] {lindex $outlier 1}]
    miss "[llength $outliers] $clock port registers lie over $arrival_limit ps from the mean of [format %.1f $mean] ps, the furthest [join $furthest {, }]" arrival
  }
}
