# Lane partition clock tree

source [file join [file dirname [info script]] setup.tcl]
read_stage place
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# take the SRAM clock pins off the tree until it is built
# The tree builder would give macros a tree of their own, clocked well before
# the registers that feed them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach term {rclk wclk} {
      set iterm [$inst findITerm $term]
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# build the tree on M5 estimates, with the router's own options from CTS_ARGS
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}$cts_args
set_propagated_clock [all_clocks]

# hang each SRAM clock pin on the nearest leaf of the ungated register tree
foreach iterm $sram_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set here [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $leaf
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# read the budgets again against the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_clock_skew

# repair setup at the slow corner and hold at both
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts

write_stage cts
report_shift_timing cts
