# Outline and supply pins of a layout

source [file join [file dirname [info script]] read_layout.tcl]

# Outline: the core at 1.6:1, long side east-west
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height > 0 ? $core_width / $core_height : 0.0}]
puts [format "die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / max([$die dy], 1)}] $core_width $core_height]
verdict aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "core %.3f:1, target 1.6:1" $aspect]
verdict long_side [expr {$core_width > $core_height}] "long side [expr {$core_width > $core_height ? {east-west} : {north-south}}]"

# Supply: block pins on M9 alone, and the mesh on M8 and M9
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        verdict supply_$net_name 0 "no net $net_name"
        continue
    }
    set pin_layers {}
    foreach term [$net getBTerms] {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set mesh_layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr mesh_layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict pins_$net_name [expr {[dict keys $pin_layers] eq "M9"}] \
        "[tcl::mathop::+ 0 {*}[dict values $pin_layers]] pin shapes on [expr {[dict size $pin_layers] ? [join [dict keys $pin_layers] {, }] : {no layer}}]"
    verdict mesh_$net_name [expr {[dict exists $mesh_layers M8] && [dict exists $mesh_layers M9]}] \
        "straps on [join [lsort [dict keys $mesh_layers]] {, }]"
}

finish "outline check"
