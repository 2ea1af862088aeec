# Utilization of a layout: (cell area + macro area) / core area
# Environment: as read_layout.tcl, plus UTILIZATION_TARGET and
# UTILIZATION_TOLERANCE (fractions; 0.62 and 0.01 unless set)

source [file join [file dirname [info script]] read_layout.tcl]

set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 0.62}]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 0.01}]

# Cell area counts every standard cell of the netlist, tie, clock and hold
# buffers included, and leaves out taps, fillers and decaps.
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_physical $master]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [um2 [expr {wide([$core dx]) * [$core dy]}]]

puts [format "core %.2f x %.2f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts [format "cells %d, %.1f um2; macros %.1f um2; taps, fillers and decaps %.1f um2" \
    $cells $cell_area $macro_area $physical_area]
set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0.0}]
puts [format "with taps, fillers and decaps: %.2f%%" [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area + $physical_area) / $core_area : 0.0}]]

verdict utilization [expr {$cells > 0 && abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%%, target %.0f%% +/- %.1f points" [expr {100.0 * $utilization}] [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]

finish "utilization check"
