# Lane partition settings

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# floorplan
set utilization   54
set aspect        2.29
set repair_margin 0.04
set core_margin   2.16
set sram_gap      14.0
set sram_halo     2.0
set pin_step      0.24

# taps: every cell within 30 um of a tap along both wells
set tap_distance 25

# power grid
set strap_pitch 4.32
set sram_strap_pitch  1.08
set sram_strap_offset 0.844

# routing: M7 and above stay free for the top
set signal_layers M2-M6
set clock_layers  M4-M6
set top_layer     M6

# scan: the partition has no synchronizer
set scan_chains  4
set first_stages {}

# placement
set place_density 0.62

# clock tree and repair, in ps
set clock_root    BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set setup_margin  10
set hold_margin   10

# routing
set layer_adjustment 0.25
