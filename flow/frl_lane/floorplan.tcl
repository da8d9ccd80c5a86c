# Lane partition floorplan

source [file join [file dirname [info script]] setup.tcl]

# read the netlist
read_views
read_verilog $netlist
link_design frl_lane
read_sdc $sdc_func
source $platform_dir/setRC.tcl

# add up cell, scan and SRAM area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
if {[llength $srams] != 2} {
  error "floorplan: expected two $sram_master, found [llength $srams]"
}
puts [format "floorplan: cells %.0f um2, scan flops add %.0f um2, SRAMs %.0f um2" $cell_area $scan_area $sram_area]

# size the core for the target utilization with taps and repair buffers,
# and the die for the outline ratio
set row_height 0.27
set site_width 0.054
set repair_area [expr {$repair_margin * $cell_area}]
set need [expr {($cell_area + $scan_area + $repair_area + $sram_area) / ($utilization / 100.0)}]
set margin [expr {2 * $core_margin}]

# solve (w + margin) / (h + margin) = aspect with w h = need, then again with the taps
foreach pass {estimate taps} {
  set height [expr {(-$margin * ($aspect - 1) + sqrt(pow($margin * ($aspect - 1), 2) + 4 * $aspect * $need)) / (2 * $aspect)}]
  set core_height [expr {2 * $row_height * round($height / (2 * $row_height))}]
  set core_width [expr {$site_width * ceil($need / $core_height / $site_width)}]
  set taps [expr {($core_height / $row_height) * (ceil($core_width / $tap_distance) + 2)}]
  set need [expr {($cell_area + $scan_area + $repair_area + $sram_area + $taps * 0.108 * $row_height) / ($utilization / 100.0)}]
}
puts [format "floorplan: %.3f x %.3f um of core would hold the cells at %d%%" $core_width $core_height $utilization]

set die_width [expr {$core_width + $margin}]
set die_height [expr {$core_height + $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, ratio %.2f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# place the SRAMs on the south edge, pins facing across the gap
# The west SRAM is mirrored so that its pins, on the left edge in the LEF, face east.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set middle [expr {$core_margin + $core_width / 2.0}]
set sram_y [expr {0.048 * ceil($core_margin / 0.048)}]
set west_x [expr {0.048 * round(($middle - $sram_gap / 2.0 - $sram_width) / 0.048)}]
# Set the east SRAM 16 nm off the M5 tracks, so that its pins, on its west
# edge, have a track 4 nm outside it and the next one 44 nm inside, as the
# west SRAM's pins have. On the tracks, the router reached them over the
# macro's M4 supply pins and left about 300 shorts and spacing faults.
set east_x [expr {0.048 * round(($middle + $sram_gap / 2.0) / 0.048) + 0.016}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $west_x $sram_y] -orientation MY -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $east_x $sram_y] -orientation R0 -exact

# keep cells out of a halo around each SRAM
foreach sram $srams {
  set_macro_halo -macro_name [$sram getName] -halo [list $sram_halo $sram_halo]
  set box [$sram getBBox]
  create_blockage -region [list \
    [expr {max($core_margin, [$box xMin] / double($dbu) - $sram_halo)}] \
    [expr {max($core_margin, [$box yMin] / double($dbu) - $sram_halo)}] \
    [expr {[$box xMax] / double($dbu) + $sram_halo}] \
    [expr {[$box yMax] / double($dbu) + $sram_halo}]]
  $sram setPlacementStatus FIRM
  puts "floorplan: [$sram getName] at [$sram getOrient] ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
}

# cut rows at the halos and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# receive pins west, transmit pins east
set_io_pin_constraint -pin_names [get_ports rx_*] -region left:*
set_io_pin_constraint -pin_names [get_ports tx_*] -region right:*

# link, clock and scan pins near the middle of the north edge
set north [get_ports {dec_* spl_* sts_* cfg_* clk_core rst_core_n scan_*}]
set span [expr {[llength $north] * $pin_step}]
set_io_pin_constraint -pin_names $north \
  -region top:[expr {$middle - $span / 2.0}]-[expr {$middle + $span / 2.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# swap in the scan flops
scan_swap

write_stage floorplan
