# Detailed route and the antenna check

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
load_checkpoint global_route

detailed_route -output_drc $results_dir/detail_route_drc.rpt -verbose 1

# The kit has neither antenna rules nor a diode cell, so the check stands
# in for a repair and must find nothing
set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations"
}

save_checkpoint detail_route
