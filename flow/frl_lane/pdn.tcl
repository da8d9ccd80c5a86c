# Lane partition power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

# tie every supply pin to its net
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.2

# add a pair of M5 straps in the gap rows beside each SRAM's pin edge
# Those rows stop at the SRAM halo, and their ends were fed over long M1 and
# M2 rails from the nearest core strap, which left the worst drop at the SRAM
# clock buffers there. The pair stands about 1.35 um inside the rows, so that
# the M5 tracks beside the pins stay free for their wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $middle} {
    set x [expr {[$box xMax] / double($dbu) + $sram_halo + 1.4}]
  } else {
    set x [expr {[$box xMin] / double($dbu) - $sram_halo - 1.6}]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$x - $core_x}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4, joined by fine M5 straps to the M6 straps
# The SRAMs draw most of the partition's current through thin M4 pin stripes,
# so the straps over them are four times as dense as the core's to keep the
# static drop under the partition's share.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# check that every supply net reaches its pins
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
