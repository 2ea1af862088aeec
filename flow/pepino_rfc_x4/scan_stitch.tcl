# Scan chains stitched by location, the lanes' chains checked at their ports,
# and the scan_en buffer tree

source [file join [file dirname [info script]] load.tcl]
load_checkpoint global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(10.0 * $dbu)}]

# Clock port behind a clock pin, through clock gates and buffers. Results are
# kept by net, since one clock net reaches thousands of flops.
set clock_by_net {}
proc clock_source {iterm} {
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
                        set source [clock_source $next]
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

# A lane's place is that of its scan_en pin, on its spine edge
proc center {inst} {
    if {[[$inst getMaster] isBlock]} {
        lassign [[$inst findITerm scan_en] getAvgXY] found x y
        return [list $x $y]
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order: bands of 10 um from south to north, alternating direction
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$y / $::band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_source [$inst findITerm CLK]] {
        clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan flop [$inst getName] has no clock port behind it" }
    }
}

# Chains 16 to 30 share the top's clk flops in equal runs of the
# serpentine, and chain 31 takes the ring_clk domain alone.
set core_chains [expr {$ring_chain - $first_core_chain}]
set ordered [serpentine $core_flops]
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains [expr {$first_core_chain + $chain}] [lrange $ordered $first $last]
}
dict set chains $ring_chain [serpentine $ring_flops]

# Falling-edge flops shift first, so that no rising-edge flop feeds one
# within the same cycle.
dict for {chain flops} $chains {
    set falling [lsearch -all -inline -glob [lmap inst $flops { list [[$inst getMaster] getName] $inst }] {SDFL*}]
    if {[llength $falling]} {
        set falling [lmap item $falling { lindex $item 1 }]
        set rising [lmap inst $flops { expr {[lsearch -exact $falling $inst] < 0 ? $inst : [continue]} }]
        dict set chains $chain [concat $falling $rising]
    }
}

# Output net of a flop, made when nothing reads it yet
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    $term getNet
}

# Constants of the RTL
# Synthesis drives the tied scan_out ports through buffers from shared tie
# cells. A net left with no load goes, with the tie or buffer that drives it,
# down to the tie.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            drop_unloaded $upstream
        }
    }
    odb::dbNet_destroy $net
}

# The constant driver of a port's net goes, so that a chain can drive it
proc drop_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|INV)} $master]} {
            error "[$net getName] is driven by [$inst getName] ($master), not by a constant"
        }
        $iterm disconnect
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            drop_unloaded $upstream
        }
    }
}

# Chains
# SDFH has only QN, so every stage inverts. A chain of odd length ends in an
# inverter and one of even length in a buffer, so that scan_out repeats
# scan_in after as many shifts as the chain is long. The report gives each
# flop's polarity.
set report [open $results_dir/scan_chains.rpt w]
puts $report "# chain clock length end_cell"
set listing {}
dict for {chain flops} $chains {
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set previous [port_net "scan_in\[$chain\]"]
    set polarity 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        lappend listing [list $chain [string map {\\ ""} [$inst getName]] $polarity]
        set previous [output_net $inst]
        set polarity [expr {1 - $polarity}]
    }

    # The RTL ties scan_out low: the tie goes and the chain's end drives it
    set out_net [port_net "scan_out\[$chain\]"]
    drop_constant_driver $out_net
    set end_master [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set end [odb::dbInst_create $block [$db findMaster $end_master] "scan_out_driver_$chain"]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    lassign [center [lindex $flops end]] x y
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    puts $report "chain $chain $clock [llength $flops] $end_master"
}
puts $report "# chain flop polarity (1: holds the complement of the bit shifted in)"
foreach entry $listing {
    puts $report [join $entry " "]
}
close $report

# Lane chains
# Lane i carries chains 4i to 4i+3 on its own scan ports, stitched in the
# lane's layout and wired to the top's ports of the same numbers in the RTL.
# A lane pin on any other net stops the run.
set report [open $results_dir/scan_chains.rpt a]
puts $report "# chain clock lane lane_chain"
set lane 0
foreach block_inst [lane_blocks] {
    for {set lane_chain 0} {$lane_chain < $lane_chains} {incr lane_chain} {
        set chain [expr {$lane * $lane_chains + $lane_chain}]
        foreach {pin port} [list scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]"] {
            set iterm [$block_inst findITerm "$pin\[$lane_chain\]"]
            if {[$iterm getNet] ne [port_net $port]} {
                error "[plain_name $block_inst] $pin\[$lane_chain\] is not on the net of port $port"
            }
        }
        puts $report "lane_chain $chain clk [plain_name $block_inst] $lane_chain"
    }
    incr lane
}
close $report

# scan_en buffer tree
# Loads are grouped along the serpentine, each group behind one buffer at its
# centre, level by level until one buffer is left for the port to drive.
set scan_net [port_net scan_en]
set loads [$scan_net getITerms]
set level 0
set buffer_count 0
while {[llength $loads] > 1} {
    set by_inst {}
    foreach iterm $loads {
        dict set by_inst [$iterm getInst] $iterm
    }
    set ordered [serpentine [dict keys $by_inst]]
    set master_name [expr {[llength $loads] > $scan_enable_fanout ? $scan_buffer : $scan_root_buffer}]
    set master [$db findMaster $master_name]
    set next_loads {}
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
        set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
        set name "scan_enable_buffer_${level}_$first"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "scan_enable_${level}_$first"]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            set iterm [dict get $by_inst $inst]
            $iterm disconnect
            $iterm connect $net
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next_loads [$buffer findITerm A]
        incr buffer_count
    }
    set loads $next_loads
    incr level
}
global_connect
puts "scan chains: [dict size $chains] through the top's flops, [expr {$lanes * $lane_chains}] through the lanes, scan_en buffers: $buffer_count in $level levels"

save_checkpoint scan_stitch
