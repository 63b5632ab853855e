source flow/lib/common.tcl
open_stage scan_swap

# wire length only, since the chains are not stitched yet
set keepouts [keepouts_on]
global_placement -density [place_density] -skip_routability
keepouts_off $keepouts

save_stage global_place
