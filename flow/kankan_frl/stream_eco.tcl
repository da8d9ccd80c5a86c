# Top layout with the ECO'd partition

source [file join [file dirname [info script]] setup.tcl]

# copy the release's routed top, unchanged, for its layout and timing views
set start_dir [env_or START_DIR build/kankan_frl]
foreach file {eco.def eco.odb eco.spef} {
  file copy -force $start_dir/$file $build_dir/$file
}

# stream it with the partition's new layout
stream_gds eco
