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

# tell whether a clock net is reached from the clock port through buffers
# alone, walking up the tree, since a gated clock has a tree of its own below
# its gate
proc ungated_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# give each SRAM a leaf of its own beside its clock pins
# The two clock pins load a leaf with 50 fF at the top of the macro, so hung
# on a register leaf they slowed its edges past the slew limit. A copy of the
# nearest leaf buffer of the ungated tree, on the same parent net, keeps the
# macro clocked with the registers that feed it. A leaf below a clock gate is
# passed over, since the macro would then see that gate's clock.
set srams {}
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  if {$sram ni $srams} {
    lappend srams $sram
  }
}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set halo [expr {round(($sram_halo + 0.5) * [$block getDbUnitsPerMicron])}]
foreach sram $srams {
  lassign [[$sram findITerm rclk] getAvgXY] found x y
  set best ""
  set distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![ungated_clock $clock_net]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set here [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$here < $distance} {
      set distance $here
      set best [$driver getInst]
    }
  }
  set name [string map {\\ "" \[ _ \] _ . _} [$sram getName]]_clock
  set leaf [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_leaf]
  $net setSigType CLOCK
  [$leaf findITerm A] connect [[$best findITerm A] getNet]
  [$leaf findITerm Y] connect $net
  foreach term {rclk wclk} {
    [$sram findITerm $term] connect $net
  }
  $leaf setLocation [expr {$x < $middle ? $x + $halo : $x - $halo}] $y
  $leaf setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked by [$leaf getName] ([[$leaf getMaster] getName]) beside [$best getName]"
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
