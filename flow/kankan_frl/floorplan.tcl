# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

# read the netlist
read_views
read_verilog $netlist
link_design kankan_frl
read_sdc $sdc_func
source $platform_dir/setRC.tcl

# add up the top's own cell and scan area, and find the partitions
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "frl_lane"} {
    regexp {(\d+)$} [$inst getName] -> lane
    dict set lanes $lane $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected partitions of lanes 0 to 7, found [dict keys $lanes]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
puts [format "floorplan: top cells with scan %.0f um2, partition %.3f x %.3f um" $cell_area $lane_width $lane_height]

# lay out columns and rows: strips west and east, a channel below every row,
# and the band above row 0 for the top's own cells, since the strips and
# channels mostly hold edge registers, bus registers and buffers
# The band's height and the strips are set, not derived, so that the outline
# and the pins stay put from run to run, and the band's planned utilization
# is reported instead.
set row_height 0.27
set site_width 0.054
set core_width [expr {$site_width * ceil((2 * $edge_strip + 2 * $lane_width + $column_gap) / $site_width)}]
set band $band_height
set array_height [expr {4 * ($lane_height + $row_gap)}]
set core_height [expr {$row_height * round(($array_height + $band) / $row_height)}]
puts [format "floorplan: band %.2f um, planned at %.1f%% utilization by the top's cells with scan" \
  $band [expr {100.0 * $cell_area / ($band * $core_width)}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, band %.1f um, die %.3f x %.3f um, ratio %.2f" \
  $core_width $core_height $band $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# place lane 2r west and 2r+1 east in row r, row 0 northmost, all R0
set west_x [expr {$core_margin + $edge_strip}]
set east_x [expr {$west_x + $lane_width + $column_gap}]
dict for {lane inst} $lanes {
  set row [expr {$lane / 2}]
  set x [expr {$lane % 2 ? $east_x : $west_x}]
  set y [expr {$core_margin + (3 - $row) * ($lane_height + $row_gap) + $row_gap}]
  set x [expr {0.048 * round($x / 0.048)}]
  set y [expr {0.048 * round($y / 0.048)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set spans $lane [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $partition_halo}] [expr {[$box yMin] / double($dbu) - $partition_halo}] \
    [expr {[$box xMax] / double($dbu) + $partition_halo}] [expr {[$box yMax] / double($dbu) + $partition_halo}]]
  puts "floorplan: [$inst getName] in row $row at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
}

# keep the band's logic out of the row channels, which hold the lane buses
# and their buffers, and leave them to repair and legalization
set core_right [expr {$core_margin + $core_width}]
for {set row 0} {$row < 4} {incr row} {
  set bottom [expr {$core_margin + (3 - $row) * ($lane_height + $row_gap)}]
  create_blockage -region [list $west_x $bottom [expr {$east_x + $lane_width}] [expr {$bottom + $row_gap}]] -soft
}

# cut rows at the partitions and add taps
# The rows between the two columns are cut away whole, so that no repair
# buffer lands there and pins the buses of rows 1 to 3 into that channel,
# where global routing overflowed. Those buses cross the partitions on M7.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$column_gap / 2 + 0.1}] -halo_width_y $partition_halo

# receive pins west and transmit pins east, each lane beside its partition
# In row r, lane 2r takes the upper half of both edges and lane 2r+1 the lower
# half, so both edges keep lane order from north to south. Lane 2r+1's
# receive bus crosses the die in the channel below its row, and lane 2r's
# transmit bus in the channel above it (the band for row 0), since M7 runs
# north to south and cannot carry a bus east over the east partition.
dict for {lane span} $spans {
  lassign $span bottom top
  set middle [expr {($bottom + $top) / 2.0}]
  set half [expr {$lane % 2 ? "$bottom-$middle" : "$middle-$top"}]
  set_io_pin_constraint -pin_names [get_ports rx_lane${lane}_*] -region left:$half
  set_io_pin_constraint -pin_names [get_ports tx_lane${lane}_*] -region right:$half
  dict set pin_spans rx$lane [split $half -]
  dict set pin_spans tx$lane [split $half -]
}

# sideband and clocks north, scan and test south
set north [get_ports {sb_* clk_sb clk_core rst_core_n rst_sb_n}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# put every signal pin where release 1.1's abstract has it along its edge
# The pin placer follows the netlist, and release 1.2's moved 647 pins within
# their regions, so each pin now takes its shape from the list of release
# 1.1's pins, and a port that the list lacks stops the floorplan. Pins on the
# north and east edges move with those edges where the outline has grown.
set listed {}
set file [open $pin_places]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "MACRO"} {
    set listed_width [lindex $line 3]
    set listed_height [lindex $line 5]
    set shift_x [expr {$die_width - $listed_width}]
    set shift_y [expr {$die_height - $listed_height}]
    puts [format "floorplan: pins listed for a %.3f x %.3f um die, east pins move %.3f um, north pins %.3f um" \
      $listed_width $listed_height $shift_x $shift_y]
    continue
  }
  if {[lindex $line 0] ne "PIN" || [lindex $line 1] in {VDD VSS}} {
    continue
  }
  lassign $line - name direction layer - left bottom right top
  if {abs($right - $listed_width) < 0.01} {
    set left [expr {$left + $shift_x}]
    set right [expr {$right + $shift_x}]
  }
  if {abs($top - $listed_height) < 0.01} {
    set bottom [expr {$bottom + $shift_y}]
    set top [expr {$top + $shift_y}]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] \
    -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
  lappend listed $name
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    error "floorplan: port [$bterm getName] has no place in $pin_places"
  }
}
puts "floorplan: [llength $listed] pins placed as in $pin_places"

# swap in the scan flops, before the fences, since a swapped flop is a new instance
scan_swap

# fence the edge registers into the strips beside their pins
foreach lane [dict keys $lanes] {
  foreach {side left right} [list rx $core_margin [expr {$core_margin + $edge_strip}] \
                                  tx [expr {$core_right - $edge_strip}] $core_right] {
    lassign [dict get $pin_spans $side$lane] bottom top
    set region [odb::dbRegion_create $block ${side}_edge$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region ${side}_edge$lane]
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp "^u_${side}_edge${lane}\[./\]" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "floorplan: u_%s_edge%d, %d cells, fenced at x %.2f to %.2f, y %.2f to %.2f" \
      $side $lane $members $left $right $bottom $top]
  }
}

write_stage floorplan
