# Top settings

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# floorplan, in um: edge strips, channels and the band along the north edge
set core_margin      2.16
set edge_strip       8.64
set column_gap       10.8
set row_gap          8.1
set partition_halo   1.0
set band_height      72.36
set pin_places       tests/cases/pins_1.1/kankan_frl.pins

# taps
set tap_distance 25

# power grid: M7 to M9 straps, bumps of each rail on a 50 um pitch
set strap_pitch 4.32
set m7_pitch    10.8
set bump_pitch  50.0
# M8 and M9 straps at the kit's widest (2 um); under each 16 um bump pad three
# M9 straps of a rail, 6 um apart, share the bump's current, since a single
# strap at 0.4 ohm a square read 5% of drop. The grid generator leaves out a
# strap nearer than about 4 um to the next one of the same rail.
set m8_width    2.0
set m9_width    2.0
set m9_band     {-6.0 0.0 6.0}

# routing: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7

# scan: one chain a lane, through its partition and a share of the band
set scan_chains  8
set first_stages {*sync.stage*}

# placement: above the band's utilization, so that the band keeps its cells
set place_density 0.75

# clock tree and repair, in ps
# The trees use the LVT buffers. With the RVT ones the stock tree reached the
# band's 18,800 registers through up to 15 stages behind six delay buffers,
# about 600 ps at SS, so paths inside the band that parted near its root
# carried the derate on most of that (run top-22: -34.0 ps at the finish
# stage, +44.8 ps with LVT in run top-24).
set clock_root    BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin  10

# Hold is repaired to 15 ps on the global route's estimates, to 5 ps once
# extracted in the finish stage, and to 10 ps on sign-off's extraction in the
# sign-off ECO round. Each round repairs every path under its margin, so a
# margin of 15 ps at every stage strung buffers onto paths that the next
# estimate moved by a few ps (7,800 more in the finish stage).
set hold_margin        15
set finish_hold_margin 5

# Repair hold with the kit's delay cells as well as buffers
# The platform bars the HB cells with its *xp* pattern, so hold repair
# strung up to eleven BUFx2 on a path (24,500 in all, 2,200 um2, 1,340 um2
# of them in the band). An HB4xp67 gives 35 ps at FF in 0.10 um2, where a
# BUFx2 gives 14 ps in 0.073 um2. They are barred again after the repair,
# so that setup repair never picks a slow cell.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# port clock tree: registers a leaf, buffers, and the delay step in ps that a
# delay buffer adds at the slow corner
set leaf_size      24
set leaf_buffer    BUFx8_ASAP7_75t_L
set leaf_sizes     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set node_buffer    BUFx12f_ASAP7_75t_L
set delay_buffer   BUFx4_ASAP7_75t_R
set delay_step     28
# The partition's port registers follow its clock pin by their mean
# arrival inside it, in ps at each corner, as flat timing of the top
# measured it behind a leaf of the port tree (run top-10). The partition
# alone, from its input driver, reads 179.1 and 95.2.
set partition_insertion {slow 165.9 fast 88.4}

# routing, and the slew limit in ps with the margin in percent that the finish stage keeps under it
set layer_adjustment 0.25
set max_slew         320
set slew_margin      10
set slew_buffer      BUFx6f_ASAP7_75t_R

# sign-off ECO: the slew margin in percent that it restores, the distance in
# um between a driver and its loads beyond which a repeater goes halfway, and
# the hold margin in ps that it repairs to on extracted wires
set eco_slew_margin   15
set repeater_distance 40
set eco_hold_margin   10
