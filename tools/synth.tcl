# Synthesis of one level

set level $::env(LEVEL)
set top $::env(TOP)
set build $::env(BUILD_DIR)
puts "synth: $level (top $top) at the slow corner"

# Read the sources of the list
set rtl_list [open $::env(RTL_LIST)]
set files {}
set options [list -top $top]
foreach line [split [read $rtl_list] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "+incdir+*" $line]} {
        lappend options -include [string range $line 8 end]
    } else {
        lappend files $line
    }
}
close $rtl_list
foreach box $::env(BLACKBOXES) {
    puts "synth: $box stays a black box"
    lappend options -blackbox $box
}

# Read the cells at SS, RVT first for the units, then LVT
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Read the SRAMs of the memory list that the sources name, last, because their Liberty is in ns and pF
set text ""
foreach file $files {
    set source [open $file]
    append text [read $source]
    close $source
}
set list [open $::env(MEMORY_LIST)]
foreach line [split [read $list] \n] {
    if {[string match "#*" $line] || [llength $line] != 5} continue
    lassign $line name words bits lef lib
    if {![regexp "\\m$name\\M" $text]} continue
    puts "synth: SRAM $name, $words x $bits"
    read_liberty $lib
}
close $list

# Bar cells that scan or the release rules out
# DFFHQx4 and the falling-edge flops have no scan twin, SDF* belong to the scan step, and the 256x64 SRAM is withdrawn.
set_dont_use -quiet {DFFHQx4_ASAP7_75t_* DFFLQ* SDF* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *256x64*}

# Keep every register as written, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Elaborate
read_rtl {*}$options {*}$files
set_reset_inputs $::env(RESETS)

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Synthesize
set_thread_count $::env(THREADS)
file mkdir $build/stages
synthesize -stages $build/stages

# Write the netlist and the reports
report_results
report_results > $build/synth.results
report_cell_usage -flat > $build/synth.stat
report_checks -path_count 4 > $build/synth.paths
report_checks -path_count 20000 -format end > $build/synth.ends
write_netlist $build/synth.v
puts "synth: wrote $build/synth.v"

# Count the cells by threshold flavour
set stat [open $build/synth.stat]
array set count {R 0 L 0 SL 0}
set cells 0
foreach line [split [read $stat] \n] {
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> total]} { set cells $total }
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> number vt]} { incr count($vt) $number }
}
close $stat
set logic [expr {max(1, $count(R) + $count(L) + $count(SL))}]
set summary [open $build/synth.summary w]
puts $summary "level $level"
puts $summary "cells $cells"
puts $summary "wns_ps [format %.1f [expr {min(0.0, [worst_slack -max])}]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $count(SL) / $logic}]]"
puts $summary "lvt_pct [format %.1f [expr {100.0 * $count(L) / $logic}]]"
close $summary
puts "synth: $cells cells, [format %.1f [expr {100.0 * $count(L) / $logic}]]% LVT, [format %.1f [expr {100.0 * $count(SL) / $logic}]]% SLVT"
