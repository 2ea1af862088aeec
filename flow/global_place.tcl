# First global placement, which gives the scan stitching its locations. It is
# not timing driven, because that would already buffer scan_en.

source [file join [file dirname [info script]] load.tcl]
load_checkpoint scan_swap

global_placement -density $place_density

save_checkpoint global_place
