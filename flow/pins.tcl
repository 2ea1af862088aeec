# Pin placement by interface and edge

source [file join [file dirname [info script]] load.tcl]
load_checkpoint macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Bus bits in ascending order, single ports as they are
proc bits {name} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set full [string map {\\ ""} [$term getName]]
        if {$full eq $name} {
            return [list $full]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $full -> index]} {
            lappend found [list $index $full]
        }
    }
    if {![llength $found]} {
        error "no port $name"
    }
    lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc channel {prefix names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[bits $prefix$name]
    }
    return $pins
}

set aw_names {awid awaddr awlen awsize awburst awlock awcache awprot awqos awvalid awready}
set w_names {wdata wstrb wlast wvalid wready}
set b_names {bid bresp bvalid bready}
set ar_names {arid araddr arlen arsize arburst arlock arcache arprot arqos arvalid arready}
set r_names {rid rdata rresp rlast rvalid rready}

# Nearest routing track of a layer, in um
proc on_track {layer value} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set index [expr {round(($value * $dbu - $origin) / $pitch)}]
    expr {double($origin + $index * $pitch) / $dbu}
}

set pin_order {}

# Spreads pins evenly from start to end along one edge, alternating layers
proc place_row {pins edge start end layers} {
    global die_width die_height pin_order
    set count [llength $pins]
    set step [expr {($end - $start) / $count}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track $layer [expr {$start + ($index + 0.5) * $step}]]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        lappend pin_order [list $pin $edge $layer]
        incr index
    }
}

set edge_margin 4.0

# Codec AXI slave, north edge, with clk and rst_n at its middle
set codec_pins [concat [channel s_axi_ $aw_names] [channel s_axi_ $w_names] [channel s_axi_ $b_names] \
    [channel s_axi_ $ar_names] [channel s_axi_ $r_names]]
set half [expr {[llength $codec_pins] / 2}]
set middle [expr {$die_width / 2}]
set clock_gap 2.0
place_row [lrange $codec_pins 0 [expr {$half - 1}]] north $edge_margin [expr {$middle - $clock_gap}] $pin_layers_vertical
place_row {clk rst_n} north [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}] [lindex $pin_layers_vertical end]
place_row [lrange $codec_pins $half end] north [expr {$middle + $clock_gap}] [expr {$die_width - $edge_margin}] $pin_layers_vertical

# NoC AXI master, south edge
set noc_pins [concat [channel m_axi_ $aw_names] [channel m_axi_ $w_names] [channel m_axi_ $b_names] \
    [channel m_axi_ $ar_names] [channel m_axi_ $r_names]]
place_row $noc_pins south $edge_margin [expr {$die_width - $edge_margin}] $pin_layers_vertical

# NoC link, west in and east out, across the link band at the stacks' middle
lassign [link_band] band_bottom band_top
place_row [lreverse [bits link_in_data]] west $band_bottom $band_top $pin_layers_horizontal
place_row [lreverse [bits link_out_data]] east $band_bottom $band_top $pin_layers_horizontal

# Register ring and test, west edge below the link band, ring_clk first
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bits ring_in_data] ring_out_valid [bits ring_out_data]]
set test_pins [concat scan_en test_mode [bits scan_in] [bits scan_out]]
set west_pins [lreverse [concat $ring_pins $test_pins]]
set west_pitch 0.5
set west_center [expr {$band_bottom / 2}]
set west_span [expr {[llength $west_pins] * $west_pitch}]
place_row $west_pins west [expr {$west_center - $west_span / 2}] [expr {$west_center + $west_span / 2}] $pin_layers_horizontal

# Every port placed exactly once
set placed [llength $pin_order]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "$placed pins placed for $ports ports"
}

set channel [open $results_dir/pin_order.txt w]
puts $channel "# pin edge layer x_um y_um"
foreach entry $pin_order {
    set box [[lindex [[$block findBTerm [lindex $entry 0]] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $channel [format "%s %.3f %.3f" [join $entry " "] $x $y]
}
close $channel

save_checkpoint pins
