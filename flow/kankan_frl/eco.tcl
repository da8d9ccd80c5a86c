# Top timing ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common eco.tcl]
