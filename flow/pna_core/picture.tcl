# ----------------------------------------------------------------------------
# picture.tcl : pna_core layout picture from the final DEF
# ----------------------------------------------------------------------------

source flow/common.tcl
read_libraries
read_lef $slice_lef
read_def $stage_dir/final.def

save_image -width $picture_width $stage_dir/$design.png
