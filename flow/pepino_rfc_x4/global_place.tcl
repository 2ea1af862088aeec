# First global placement, which gives the scan stitching its locations. It is
# not timing driven, because that would already buffer scan_en.

source [file join [file dirname [info script]] load.tcl]
load_checkpoint scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set regions [floorplan_regions]
lassign [dict get $regions spine] spine_x0 spine_y0 spine_x1 spine_y1
lassign [dict get $regions channel] channel_x0 channel_y0 channel_x1 channel_y1
set gap [expr {round($lane_halo * $dbu)}]

# Registers whose plain name matches a pattern, and their area
proc registers {pattern} {
    set insts {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {^(DFF|SDF)} [$master getName]] && [regexp $pattern [plain_name $inst]]} {
            lappend insts $inst
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {![llength $insts]} {
        error "no registers match $pattern"
    }
    list $insts $area
}

proc fence {name insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%-14s %6d registers in %7.2f x %6.2f um at (%.2f, %.2f)" $name [llength $insts] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}]]
}

# AXI slice fences
# Each side's slices stand in its strip over the spine, as tall as the
# registers need at the fill below and never taller than the strip, so that
# port paths stay short and the buses meet the spine straight.
proc slice_fence {name pattern edge} {
    global regions spine_x0 spine_x1 slice_fill row_height gap
    lassign [registers $pattern] insts area
    lassign [dict get $regions $edge] x0 y0 x1 y1
    set rows [expr {int(ceil($area / $slice_fill / ($spine_x1 - $spine_x0) / $row_height))}]
    set height [expr {min($rows * $row_height, $y1 - $y0 - $gap)}]
    if {$edge eq "north"} {
        set y0 [expr {$y1 - $height}]
    } else {
        set y1 [expr {$y0 + $height}]
    }
    fence $name $insts $spine_x0 $y0 $spine_x1 $y1
}

slice_fence codec_slices {^u_rfc\.u_axi_slave\.u_(aw|w|b|ar|r)_slice\.} north
slice_fence noc_slices {^u_rfc\.u_axi_master\.u_(aw|w|b|ar)_slice\.} south

# NoC R slice
# Its output register drives dec_data and dec_data_valid into all four lanes
# in one cycle, and the lanes leave that crossing 250 ps. In the south strip
# it stood some 220 um from the north lanes' pins. It stands instead in a
# band across the spine at the middle between the lower and the upper lanes'
# dec_data pins, clear of the header rows, and the port side takes the
# longer wire within its 380 ps budget. The NoC side's reset register joins
# it, since it resets the slice and gates every NoC VALID and READY.
lassign [registers {^u_rfc\.(u_axi_master\.u_r_slice\.|noc_rst_q)}] r_insts r_area
set pin_rows {}
foreach lane [lane_blocks] {
    set low ""
    set high ""
    foreach iterm [$lane getITerms] {
        if {[string match {dec_data\[*} [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            set low [expr {$low eq "" ? $y : min($low, $y)}]
            set high [expr {$high eq "" ? $y : max($high, $y)}]
        }
    }
    lappend pin_rows [expr {($low + $high) / 2}]
}
set band_center [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]
set rows [expr {int(ceil($r_area / $slice_fill / ($spine_x1 - $spine_x0) / $row_height))}]
set band_height [expr {$rows * $row_height}]
set y0 [expr {$band_center - $band_height / 2}]
set y1 [expr {$y0 + $band_height}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $block_cell} {
        continue
    }
    set box [$inst getBBox]
    if {$y0 < [$box yMax] + $halo && $y1 > [$box yMin] - $halo} {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $band_height}]
    }
}
if {$y1 > $channel_y0} {
    error "the NoC R slice's band reaches into the link channel"
}
fence noc_r_slice $r_insts $spine_x0 $y0 $spine_x1 $y1

# Link stage fences
# Stage 1 stands in a column at the west end of the link channel and stage 2
# at the east end, so that the link crosses the core in the channel. A column
# is as wide as its registers need at the given fill. Stage 1's inputs need
# hold buffers, which the legalizer keeps out of a fence, so its column is
# filled more thinly and its fence is lifted before hold repair.
proc link_fence {name pattern edge fill} {
    global channel_x0 channel_y0 channel_x1 channel_y1 gap
    lassign [registers $pattern] insts area
    set y0 [expr {$channel_y0 + $gap}]
    set y1 [expr {$channel_y1 - $gap}]
    set width [expr {round(ceil($area / $fill / ($y1 - $y0)))}]
    if {$edge eq "west"} {
        set x0 $channel_x0
        set x1 [expr {$x0 + $width}]
    } else {
        set x1 $channel_x1
        set x0 [expr {$x1 - $width}]
    }
    fence $name $insts $x0 $y0 $x1 $y1
}

link_fence link_stage1 {^u_rfc\.u_link_pipe\.stage1_q} west $link_stage1_fill
link_fence link_stage2 {^u_rfc\.u_link_pipe\.stage2_q} east $slice_fill

# Strips and channel beside the lanes
# Every other cell of the top belongs in the spine, the ring node's included:
# its 1,680 descriptor bits go to the range table and could not cross the
# link channel, so only the ring's port wires run out to the west edge. Soft
# blockages keep the global placer out of the strips and the channel beside
# the lanes, and still let repair put buffers on the long wires there.
set stage1_x1 [[lindex [[$block findRegion link_stage1] getBoundaries] 0] xMax]
set stage2_x0 [[lindex [[$block findRegion link_stage2] getBoundaries] 0] xMin]
set core [$block getCoreArea]
foreach {x0 y0 x1 y1} [list \
    [$core xMin] [lindex [dict get $regions north] 1] $spine_x0 [$core yMax] \
    $spine_x1 [lindex [dict get $regions north] 1] [$core xMax] [$core yMax] \
    [$core xMin] [$core yMin] $spine_x0 [lindex [dict get $regions south] 3] \
    $spine_x1 [$core yMin] [$core xMax] [lindex [dict get $regions south] 3] \
    $stage1_x1 $channel_y0 $spine_x0 $channel_y1 \
    $spine_x1 $channel_y0 $stage2_x0 $channel_y1] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

global_placement -density $place_density

save_checkpoint global_place
