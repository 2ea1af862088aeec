# Holds a placed pepino_rfc and the flow's settings to the floorplan and scan
# targets. Run by openroad; exits 1 on any failure.
# Environment: as the flow, plus SYNTH_NETLIST and PLACED_DEF

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# Settings
verdict settings_utilization [expr {$target_utilization == 0.62}] "target $target_utilization"
verdict settings_aspect [expr {$aspect_ratio == 1.6}] "aspect $aspect_ratio"
verdict settings_layers [regexp {^M[12]-M7$} $signal_layers] "signals on $signal_layers"
verdict settings_halo [expr {$macro_halo >= 2.0 && $pin_channel >= 10.0}] "halo $macro_halo um, pin channel $pin_channel um"
verdict settings_chains [expr {$scan_chains == 16 && $ring_chain == 15}] "$scan_chains chains, ring_clk on chain $ring_chain"

foreach lef $lef_files {
    read_lef $lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# Outline: synthesized cells and macros over the core
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set synth_area 0.0
set synth_cells 0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s+\($} $line -> cell] && [set master [$db findMaster $cell]] ne "NULL"} {
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr synth_cells
    }
}
close $netlist
set utilization [expr {$synth_area / ($core_width * $core_height)}]
verdict utilization [expr {$synth_cells > 0 && abs($utilization - 0.62) <= 0.01}] \
    [format "%.3f from %d synthesized cells and macros, core %.1f x %.1f um" $utilization $synth_cells $core_width $core_height]
verdict aspect [expr {abs($core_width / $core_height - 1.6) <= 0.02}] \
    [format "%.3f, long side east-west" [expr {$core_width / $core_height}]]

# Macros: orientation, halos, pin channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set lanes [llength [lsearch -all -regexp [lmap macro $macros { string map {\\ ""} [$macro getName] }] {u_write_staging\.u_macro$}]]
verdict macro_count [expr {$lanes >= 1 && $lanes <= 4 && [llength $macros] == 2 * $lanes + 8}] "[llength $macros] macros for $lanes lanes"
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($pin_channel * $dbu)}]
foreach macro $macros {
    set name [string map {\\ ""} [$macro getName]]
    set orientation [$macro getOrient]
    verdict orientation [expr {$orientation in {R0 MY}}] "$name $orientation"
    set box [$macro getBBox]

    # The pin edge faces west in R0 and east in MY
    if {$orientation eq "R0"} {
        set lane_box [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set lane_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    set channel_ok [expr {[lindex $lane_box 0] >= [$core xMin] && [lindex $lane_box 2] <= [$core xMax]}]
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [lindex $lane_box 2] && [$other_box xMax] > [lindex $lane_box 0] &&
            [$other_box yMin] < [lindex $lane_box 3] && [$other_box yMax] > [lindex $lane_box 1]} {
            set channel_ok 0
        }
        if {[$other_box xMin] < [$box xMax] + 2 * $halo && [$other_box xMax] > [$box xMin] - 2 * $halo &&
            [$other_box yMin] < [$box yMax] + 2 * $halo && [$other_box yMax] > [$box yMin] - 2 * $halo} {
            verdict macro_spacing 0 "$name is within two halos of [string map {\\ ""} [$other getName]]"
        }
    }
    verdict pin_channel $channel_ok "$name keeps [format %.1f $pin_channel] um free on its pin side"
    set manufacturing_grid [expr {round([[$db getTech] getManufacturingGrid])}]
    verdict macro_grid [expr {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0}] \
        "$name at [format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]]"
}

# Halos: no standard cell within them
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
            [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
            incr intruders
        }
    }
}
verdict halos [expr {$intruders == 0}] "$intruders cells inside the macro halos"

# Pins: edge and layer by interface
set die [$block getDieArea]
set wrong_edges 0
set wrong_layers 0
set pins 0
foreach term [$block getBTerms] {
    set name [string map {\\ ""} [$term getName]]
    switch -glob $name {
        s_axi_* - clk - rst_n { set edge north }
        m_axi_* { set edge south }
        link_in_data* - ring_* - scan_* - test_mode { set edge west }
        link_out_data* { set edge east }
        VDD - VSS { continue }
        default { set edge unknown }
    }
    set bpins [$term getBPins]
    if {![llength $bpins]} {
        verdict pin_placed 0 "$name has no pin shape"
        continue
    }
    foreach bpin $bpins {
        foreach pin_box [$bpin getBoxes] {
            incr pins
            set layer [[$pin_box getTechLayer] getName]
            switch $edge {
                north { set ok [expr {[$pin_box yMax] == [$die yMax]}]; set layers $pin_layers_vertical }
                south { set ok [expr {[$pin_box yMin] == [$die yMin]}]; set layers $pin_layers_vertical }
                west { set ok [expr {[$pin_box xMin] == [$die xMin]}]; set layers $pin_layers_horizontal }
                east { set ok [expr {[$pin_box xMax] == [$die xMax]}]; set layers $pin_layers_horizontal }
                default { set ok 0; set layers {} }
            }
            if {!$ok} {
                incr wrong_edges
                puts "  $name is not on the $edge edge"
            }
            if {$layer ni $layers} {
                incr wrong_layers
                puts "  $name is on $layer"
            }
            if {$name in {clk rst_n}} {
                set middle [expr {([$die xMin] + [$die xMax]) / 2}]
                set offset [um [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $middle)}]]
                verdict clock_pin [expr {$offset <= 5.0}] "$name [format %.2f $offset] um from the middle of the north edge"
            }
        }
    }
}
verdict pin_edges [expr {$pins > 0 && $wrong_edges == 0}] "$wrong_edges of $pins pins off their interface's edge"
verdict pin_layers [expr {$pins > 0 && $wrong_layers == 0}] "$wrong_layers of $pins pins off M4 and M6 (east-west) or M5 and M7 (north-south)"

# Signal wiring: nothing above M7
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                incr high_wires
            }
        }
    }
}
verdict signal_layers [expr {$high_wires == 0}] "$high_wires signal shapes above M7"

# Scan chains, traced from each scan_in through SI and QN to its scan_out
set clock_by_net {}
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[dict exists $::clock_by_net $net]} {
        return [dict get $::clock_by_net $net]
    }
    set source ""
    foreach term [$net getBTerms] {
        set source [$term getName]
    }
    if {$source eq ""} {
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                foreach pin {CLK A} {
                    if {[set next [$inst findITerm $pin]] ne "NULL"} {
                        set source [clock_port $next]
                        break
                    }
                }
                break
            }
        }
    }
    dict set ::clock_by_net $net $source
    return $source
}

# Loads behind a net, through the buffers and inverters that repair adds:
# the scan inputs and output ports reached, and the inverters passed
proc reached {net} {
    set scan_inputs {}
    set ports {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend ports [list [string map {\\ ""} [$term getName]] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs [list $iterm $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master kind] && [set out [$inst findITerm Y]] ne "NULL" && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] [expr {$inversions + [string match *INV $kind]}]]
            }
        }
    }
    list $scan_inputs $ports
}

set chained 0
set chains_found 0
for {set chain 0} {$chain < 16} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} {
        verdict chain_$chain 0 "no port scan_in\[$chain\]"
        continue
    }
    set net [$term getNet]
    set length 0
    set inversions 0
    set clocks {}
    set problem ""
    set end ""
    while {$length < 100000} {
        lassign [reached $net] scan_inputs ports
        set scan_outs [lsearch -all -inline -index 0 -glob $ports {scan_out*}]
        if {[llength $scan_inputs] > 1} {
            set problem "forks after $length flops"
            break
        }
        if {[llength $scan_inputs] == 1} {
            lassign [lindex $scan_inputs 0] iterm passed
            set flop [$iterm getInst]
            dict incr clocks [clock_port [$flop findITerm CLK]]
            set net [[$flop findITerm QN] getNet]
            incr inversions [expr {$passed + 1}]
            incr length
            if {$net eq "NULL"} {
                set problem "open after $length flops"
                break
            }
            continue
        }
        if {[llength $scan_outs] != 1} {
            set problem "reaches [llength $scan_outs] scan outputs"
            break
        }
        lassign [lindex $scan_outs 0] end passed
        incr inversions $passed
        break
    }
    set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set ok [expr {$problem eq "" && $length > 0 && [dict keys $clocks] eq $expected && $end eq "scan_out\[$chain\]" && $inversions % 2 == 0}]
    verdict chain_$chain $ok "$length flops on [dict keys $clocks], to $end, $inversions inversions $problem"
    incr chained $length
    if {$ok} {
        incr chains_found
    }
}
verdict chain_count [expr {$chains_found == 16}] "$chains_found of 16 chains whole"

# Every flop but the link stages and the synchronizers is on a chain
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
    } elseif {[string match DFF* $master]} {
        set name [string map {\\ ""} [$inst getName]]
        set allowed [expr {[string match DFFASRHQN* $master]}]
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            incr plain
            if {$plain <= 5} {
                puts "  $name is not a scan flop"
            }
        }
    }
}
verdict scan_flops [expr {$plain == 0 && $scan == $chained}] "$scan scan flops, $chained on chains, $plain other flops not excused"

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
exit 0
