# After global placement

set hooks [file dirname [info script]]
source $hooks/scan_stitch.tcl
source $hooks/clock_mux.tcl
