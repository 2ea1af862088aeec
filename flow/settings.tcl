# Flow settings for pepino_rfc, by stage (lengths in um)

set design_top pepino_rfc
set results_dir $::env(RESULTS_DIR)
set library_dir $::env(LIBRARY_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries and views
set slow_liberty [split [string trim [read [open $library_dir/liberty_SS.list]]] "\n"]
set fast_liberty [split [string trim [read [open $library_dir/liberty_FF.list]]] "\n"]
set lef_files [split [string trim [read [open $library_dir/lef.list]]] "\n"]
set macro_cells {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
# DFFHQx4 has no scan twin
set dont_use_cells {DFFHQx4_ASAP7_75t_*}
set func_sdc $::env(FUNC_SDC)

# Floorplan
set target_utilization 0.62
set aspect_ratio 1.6
# Core of the RTL freeze, from its synthesis at 62% and 1.6:1. A later RTL
# change keeps it, so that the macro rows and the grid stay where they were
# derived.
set frozen_core {241.164 151.200}
set core_margin 2.16
set site_name asap7sc7p5t
set north_strip 15.0
set south_strip 12.0
set macro_halo 2.0
set pin_channel 10.0
set header_pin_channel 10.0
set link_band_height 30.0
# Gap between the write and read staging of a lone lane, which the band crosses
set link_channel 22.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# Both M8 straps of a pitch lie in the gap between two M6 pairs, so that the
# stacks from M5 up to M8 never land on an M6 strap of the other net. The
# thin M5 straps bind the static drop, so a pair every 10.8 um keeps each
# run of M5 to a stack short, the north edge's included.
set m8_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.1}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}

# Routing layers
# M1 is left to the cells' own pins: router M1 beside a cell's V0 breaks
# V0.M1.AUX.3, so signals start on M2 and reach the pins through V1.
set signal_layers M2-M7
# The clock layers bind only the trunk, the nets that reach no register or
# macro; the leaves route as signals.
set clock_layers M6-M7
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}

# Scan
set scan_chains 16
set ring_chain 15
set scan_flop_map {
    DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_exclude {u_link_pipe.stage1_q* u_link_pipe.stage2_q* *sync_q0* *sync_q1*}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_root_buffer BUFx12f_ASAP7_75t_R
set scan_enable_fanout 24

# Placement
set place_density 0.70
set slice_fill 0.5
set link_stage1_fill 0.25
set setup_margin 0

# Clock tree
# LVT buffers only, since no SLVT cell may sit on a clock net
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 20
set trunk_ndr {width {M5:M7 *2} spacing {M5:M7 *2}}

# Hold
set hold_margin 10
# Extraction after detailed routing read up to 6 ps worse than the global
# route's estimate, so repair at global route aims 15 ps above zero.
set route_setup_margin 15

# Routing
# M6 carries all east-west wiring over the macros and the link band, where
# no pin needs access, so it keeps more of its tracks than the other layers.
set layer_adjustment {M2 0.35 M3 0.25 M4 0.25 M5 0.2 M6 0.1 M7 0.2}
# Each threshold has its own fillers, which the gaps beside its cells need
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
