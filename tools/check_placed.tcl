# Placed database check

set build $::env(BUILD_DIR)
set sdc $::env(SDC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "check_placed: $::env(LEVEL), $build/place.odb with $sdc"

# Read the database and the slow corner
read_db $build/place.odb
foreach vt {RVT LVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_sdc $sdc
set faults 0

# Report constraint gaps; the wrapper fails on any
check_setup -verbose

# Check macros: inside the die, on the grid, turned as allowed and apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "check_placed: macro $name lies outside the die"
        incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check_placed: macro $name is off the manufacturing grid"
        incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        puts "check_placed: macro $name is not placed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        puts "check_placed: macro $name is turned [$inst getOrient]"
        incr faults
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "check_placed: macros [$first getName] and [$second getName] overlap"
            incr faults
        }
    }
}
puts "check_placed: [llength $macros] macros checked"

# Check the placement is legal
if {[catch {check_placement -verbose} message]} {
    puts "check_placed: illegal placement: $message"
    incr faults
}

# Check every supply pin is on a net, and every supply net is in one piece
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open < 10} { puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
            incr open
        }
    }
}
if {$open} {
    puts "check_placed: $open supply pins unconnected"
    incr faults
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "check_placed: supply $net: $message"
        incr faults
    }
}

if {$faults} {
    puts "check_placed: FAIL, $faults faults"
    exit 1
}
puts "check_placed: macros and supplies PASS"
