# Lane partition settings with faults

set utilization   60
set top_layer     M7
set signal_layers M2-M7
set scan_chains   4
