# Clock insertion delay and skew at one corner, and no SLVT cell on a clock net
# Environment: as read_layout.tcl, plus CORNER (SS, TT or FF) and, for a
# routed layout, SPEF_FILE when the flow's own extraction is to be used

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set corner_list $library_dir/liberty_$corner.list
if {![file exists $corner_list]} {
    puts "FAIL corner: no Liberty list $corner_list"
    exit 1
}
foreach lib [split [string trim [read [open $corner_list]]] "\n"] {
    read_liberty $lib
}
foreach cell $macro_cells {
    read_liberty $platform_dir/lib/NLDM/$cell.lib
}

source [file join [file dirname [info script]] read_layout.tcl]

# Insertion delay is given without the OCV derates of the SDC.
read_sdc $func_sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# Parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "read from [file tail $::env(SPEF_FILE)]"
} elseif {$routed} {
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # The timer sees an extraction only through a SPEF file
    close [file tempfile spef_path clocks.spef]
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
    set parasitics "extracted from the routed wires"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "corner $corner, parasitics $parasitics"

# Clock network from each clock port: every instance with a pin on it, and
# the cells whose outputs carry the clock on
proc clock_network {port} {
    set on_net {}
    set tree {}
    set queue [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [$pin instance]
            dict set on_net [get_full_name $inst] [get_property $inst ref_name]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $out] && [set next [get_nets -quiet -of_objects $out]] ne ""} {
                    dict set tree [get_full_name $inst] [get_property $inst ref_name]
                    lappend queue $next
                }
            }
        }
    }
    list $on_net $tree
}

# Latest arrival of the rising edge at each register clock pin, in ps, flops
# and macros apart; every flop of the netlist takes the rising edge.
proc latencies {clock} {
    set flops {}
    set macros {}
    set missing 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr missing
            continue
        }
        if {[get_property [$pin instance] ref_name] in $::macro_cells} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    list $flops $macros $missing
}

proc spread {values} {
    if {![llength $values]} {
        return "none"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%d pins, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" [llength $values] $low $high $mean [expr {$high - $low}]
}

set slvt {}
foreach clock {clk ring_clk} {
    lassign [clock_network $clock] on_net tree
    dict for {inst cell} $on_net {
        if {[string match *_ASAP7_75t_SL $cell]} {
            dict set slvt $inst $cell
        }
    }
    set buffers 0
    set inverters 0
    set others 0
    dict for {inst cell} $tree {
        switch -glob $cell {
            BUF* - HB* { incr buffers }
            INV* - CKINV* { incr inverters }
            default { incr others }
        }
    }
    lassign [latencies $clock] flops macros missing
    puts "$clock: tree of $buffers buffers, $inverters inverters and $others other cells; [dict size $on_net] instances on its nets"
    puts "$clock registers: [spread $flops]"
    puts "$clock macros:    [spread $macros]"
    if {$clock eq "clk"} {
        verdict clk_tree [expr {[dict size $tree] > 0}] "[dict size $tree] cells drive clk nets"
        verdict clk_arrivals [expr {[llength $flops] > 0 && $missing == 0}] "[llength $flops] registers timed, $missing clock pins without an arrival"
    }
}

set count 0
dict for {inst cell} $slvt {
    if {[incr count] <= 10} {
        puts "  SLVT on a clock net: $inst $cell"
    }
}
verdict clock_slvt [expr {[dict size $slvt] == 0}] "[dict size $slvt] SLVT cells on clock nets"

finish "clock check at $corner"
