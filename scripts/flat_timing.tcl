# Flat timing across the hierarchy

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL kankan_frl]
set mode [setting MODE func]
set corner [setting CORNER SS]
set report_dir [setting REPORT_DIR build/flat_timing/$level.$mode.$corner]
set started [clock seconds]
set_thread_count [setting THREADS 1]
file mkdir $report_dir
puts "flat_timing: $level, mode $mode, corner $corner, reports in $report_dir"

# Write the session's figures for the summary
set results [open $report_dir/results.tsv w]
proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}
record session $level $mode $corner

# Keep every miss with its kind (timing or arrival), so that the session ends with all of them listed
set misses {}
proc miss {text {kind timing}} {
  lappend ::misses $text
  record miss $kind $text
  puts "flat_timing: MISS $text"
}

# Stop at once on a corner without views or an input that can't be read
if {$corner ni {SS TT FF}} {
  puts "flat_timing: FAIL, corner $corner is none of SS, TT and FF"
  exit 1
}
set signoff_dir [setting SIGNOFF_DIR build/signoff]
set partition_netlist [setting PARTITION_NETLIST $signoff_dir/frl_lane/layout/final.v]
set partition_spef [setting PARTITION_SPEF $signoff_dir/frl_lane/parasitics/$corner.spef]
set top_netlist [setting TOP_NETLIST $signoff_dir/kankan_frl/layout/final.v]
set top_spef [setting TOP_SPEF $signoff_dir/kankan_frl/parasitics/$corner.spef]
set sdc [setting SDC constraints/$level.$mode.sdc]
set inputs [list $partition_netlist $partition_spef $sdc]
if {$level eq "kankan_frl"} {
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat_timing: FAIL, cannot read $file"
    exit 1
  }
  record input $file
}

# Read the kit's views of this corner alone, because clock latencies mix when several are loaded
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set vt_list [setting VT_LIST "RVT LVT"]
set lib_dir $platform_dir/lib/NLDM
set sram_master fakeregfile_128x64
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
foreach vt $vt_list {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $lib_dir/$sram_master.lib

# Link the level, every partition copy from the partition's own netlist
read_verilog $partition_netlist
if {$level eq "kankan_frl"} {
  read_verilog $top_netlist
}
link_design -hier $level
puts "flat_timing: linked $level in [expr {[clock seconds] - $started}] s"

# Find the partition copies among the top's children
set copies {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {![$child is_leaf]} {
    lappend copies $child
  }
}
$children finish
set copy_names [lmap copy $copies {get_full_name $copy}]
if {$level eq "kankan_frl"} {
  set expected [setting PARTITION_COPIES 8]
  if {[llength $copies] != $expected} {
    miss "[llength $copies] partition copies linked, $expected expected"
  }
  # Linking names each copy's module after the partition, once per copy
  foreach copy $copies {
    set master [get_property $copy ref_name]
    if {![string match frl_lane* $master]} {
      miss "[get_full_name $copy] is a $master, not a frl_lane"
    }
  }
}

# Count the leaf instances that have no timing view
set leaves 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  }
}
record link $leaves [llength $copies] [llength $unlinked]
puts "flat_timing: $leaves leaf instances, [llength $copies] partition copies ([join $copy_names {, }])"
if {[llength $unlinked]} {
  miss "[llength $unlinked] instances have no timing view, such as [join [lrange $unlinked 0 4] {, }]"
}

# Read parasitics, the top's own and each copy's at its instance path.
# The warnings are kept in the log and counted.
set spef_warnings 0
proc read_parasitics {file args} {
  puts "flat_timing: reading $file $args"
  if {[catch {with_output_to_variable text {read_spef {*}$args $file}} message]} {
    puts "flat_timing: FAIL, $file can't be read ($message)"
    exit 1
  }
  puts -nonewline $text
  incr ::spef_warnings [regexp -all -line {^\[WARNING} $text]
}
if {$level eq "kankan_frl"} {
  read_parasitics $top_spef
  foreach copy $copy_names {
    read_parasitics $partition_spef -path $copy
  }
} else {
  read_parasitics $partition_spef
}
puts "flat_timing: parasitics read with $spef_warnings warnings, [expr {[clock seconds] - $started}] s"

# Return the pins joined to a pin across the hierarchy
proc connected {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# Count the nets with loads that lack parasitics. A driver whose output
# has no load (an unused carry, say) is counted apart and passes.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set dangling 0
set listed 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+} $line]} {
    set listed 1
    continue
  }
  if {!$listed || $line eq ""} continue
  set pin [sta::find_pin $line]
  set loaded [expr {$pin eq "NULL"}]
  if {!$loaded} {
    foreach other [connected $pin] {
      if {[$other is_load]} {
        set loaded 1
      }
    }
  }
  if {$loaded} {
    lappend unannotated $line
  } else {
    incr dangling
  }
}
if {!$listed} {
  miss "the parasitic annotation report lists nothing"
}
set unannotated_limit [setting UNANNOTATED_LIMIT 5]
record parasitics $spef_warnings [llength $unannotated] $dangling $unannotated_limit
puts "flat_timing: [llength $unannotated] loaded nets without parasitics (at most $unannotated_limit), $dangling drivers without loads"
if {[llength $unannotated] > $unannotated_limit} {
  miss "[llength $unannotated] loaded nets have no parasitics, such as [join [lrange $unannotated 0 4] {, }]"
}

# Return the early and late mean arrival of a clock's rising edge at the level's own
# flip-flops, leaving out the partition copies, clock gates and macros
set mean_arrivals {}
proc mean_arrival {clock} {
  if {[dict exists $::mean_arrivals $clock]} {
    return [dict get $::mean_arrivals $clock]
  }
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $::copy_names} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($high) > 1e6} continue
    set early [expr {$early + $low}]
    set late [expr {$late + $high}]
    incr count
  }
  if {!$count} {
    puts "flat_timing: FAIL, no flip-flop of $::level has an arrival of $clock to count its port budgets from"
    exit 1
  }
  set early [expr {$early / $count}]
  set late [expr {$late / $count}]
  record mean_arrival $clock $count [format %.1f $early] [format %.1f [expr {($early + $late) / 2}]] [format %.1f $late]
  puts [format "flat_timing: %s reaches %d flip-flops of %s, mean arrival %.1f ps (early %.1f, late %.1f)" \
    $clock $count $::level [expr {($early + $late) / 2}] $early $late]
  dict set ::mean_arrivals $clock [list $early $late]
  return [list $early $late]
}

# Re-state a port delay given against a reference pin as a plain delay from the clock's edge,
# moved by the mean arrival: later at an input, earlier at an output. Max delays take the late
# mean and min delays the early mean, as sign-off times its reference register, because the
# router takes the opposite arrival at an output's reference pin.
set restated 0
proc restate {command sign arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [uplevel #0 [list $command {*}$arguments]]
  }
  set arguments [lreplace $arguments $at [expr {$at + 1}]]
  set clock_at [lsearch -exact $arguments -clock]
  if {$clock_at < 0 || "-clock_fall" in $arguments} {
    puts "flat_timing: FAIL, can't re-state a [string map {router_ {}} $command] without -clock or with -clock_fall against the mean arrival"
    exit 1
  }
  lassign [mean_arrival [lindex $arguments $clock_at+1]] early late

  # Find the delay, the first word that is no option and no option's value
  set delay_at -1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      set delay_at $index
      break
    }
  }
  set delay [lindex $arguments $delay_at]
  if {![string is double -strict $delay]} {
    puts "flat_timing: FAIL, a [string map {router_ {}} $command] of [lindex $arguments $clock_at+1] has no delay to re-state"
    exit 1
  }

  # Give each side its own mean
  set sides {}
  foreach side {max min} {
    if {"-$side" in $arguments} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set words [list -$side]
    set index 0
    foreach word $arguments {
      if {$index == $delay_at} {
        lappend words [expr {$delay + $sign * ($side eq "max" ? $late : $early)}]
      } elseif {$word ni {-max -min}} {
        lappend words $word
      }
      incr index
    }
    uplevel #0 [list $command {*}$words]
  }
  incr ::restated
}
# Pass the constraints' port delays through it
rename set_input_delay router_set_input_delay
rename set_output_delay router_set_output_delay
proc set_input_delay {args} {
  restate router_set_input_delay 1 $args
}
proc set_output_delay {args} {
  restate router_set_output_delay -1 $args
}

# Read the mode's constraints on the built tree, with every port budget counted from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc
rename set_input_delay {}
rename set_output_delay {}
rename router_set_input_delay set_input_delay
rename router_set_output_delay set_output_delay
puts "flat_timing: $restated port delays re-stated against the mean clock arrival"
record restated $restated
if {!$restated} {
  miss "no port delay of $sdc counts from a reference pin, so none was re-stated against the mean arrival"
}

# Derate the SRAMs by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]

# Propagate every clock, and time recovery, removal and clock gating too
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "flat_timing: constraints read, [expr {[clock seconds] - $started}] s"

# Report slack in both directions
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/$check.rpt
  if {abs($worst) > 1e9} {
    miss "no $check path is timed"
    continue
  }
  record slack $check [format %.1f $worst] [format %.1f $total] $failing
  puts [format "flat_timing: %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $total $failing]
  if {$worst < 0} {
    miss [format "%s slack %.1f ps on %d endpoints, paths in %s" $check $worst $failing $report_dir/$check.rpt]
  }
}

# Return the worst path ends of a search as {slack start end}
proc worst_paths {args} {
  set rows {}
  foreach end [find_timing_paths {*}$args -sort_by_slack] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}

# Report the worst paths across the partition boundaries
if {[llength $copies]} {
  set boundary {}
  foreach copy $copies {
    lappend boundary {*}[get_pins -of_objects $copy]
  }
  foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/crossing_$check.rpt
    set rows [worst_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1]
    if {![llength $rows]} {
      miss "no $check path crosses a partition boundary"
      continue
    }
    puts "flat_timing: worst $check paths across a partition boundary"
    foreach row [lrange $rows 0 4] {
      lassign $row slack start end
      record crossing $check [format %.1f $slack] $start $end
      puts [format "  %8.1f ps  %s -> %s" $slack $start $end]
    }
  }
}

# Report the worst paths at the lane ports and at every port, against their budgets
foreach {direction ports} {from rx_* to tx_* from inputs to outputs} {
  switch $ports {
    inputs { set pins [all_inputs -no_clocks] }
    outputs { set pins [all_outputs] }
    default { set pins [get_ports -quiet $ports] }
  }
  if {![llength $pins]} {
    continue
  }
  foreach {side check} {max setup min hold} {
    set rows [worst_paths -path_delay $side -$direction $pins -group_path_count 1]
    if {![llength $rows]} {
      miss "no $check path $direction $ports"
      continue
    }
    lassign [lindex $rows 0] slack start end
    record ports $ports $check [format %.1f $slack] $start $end
    report_checks -path_delay $side -$direction $pins -format full_clock_expanded -digits 1 > $report_dir/ports_[string trimright $ports _*]_$check.rpt
    puts [format "flat_timing: %s %s worst %s %.1f ps, %s -> %s" $direction $ports $check $slack $start $end]
  }
}

# Report the worst paths inside each partition copy, or inside the partition alone
set scopes [expr {[llength $copies] ? $copy_names : [list $level]}]
foreach scope $scopes {
  set cells [get_cells [expr {$scope eq $level ? "*" : "$scope/*"}]]
  set worst {}
  foreach {side check} {max setup min hold} {
    set rows [worst_paths -path_delay $side -from $cells -to $cells -group_path_count 1]
    if {![llength $rows]} {
      miss "no $check path inside $scope"
      continue
    }
    lassign [lindex $rows 0] slack start end
    record internal $scope $check [format %.1f $slack] $start $end
    lappend worst [format "%s %.1f ps" $check $slack]
  }
  puts "flat_timing: inside $scope, [join $worst {, }]"
}

# Measure the clock arrival at the port registers in the functional mode
if {[setting ARRIVALS [expr {$mode eq "func"}]]} {
  source [file join [file dirname [info script]] clock_arrival.tcl]
}

# Close the session with its run time, peak memory and verdict
set peak 0
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
  regexp {^VmHWM:\s+(\d+)} $line -> peak
}
close $status
set elapsed [expr {[clock seconds] - $started}]
record resources $elapsed [expr {$peak / 1024}]
puts "flat_timing: $elapsed s, peak memory [expr {$peak / 1024}] MB"
if {[llength $misses]} {
  record verdict FAIL [llength $misses]
  close $results
  puts "flat_timing: FAIL, [llength $misses] misses in $level $mode $corner"
  exit 1
}
record verdict PASS 0
close $results
puts "flat_timing: PASS, $level $mode $corner"
