# usage: make pictures, or openroad -exit scripts/layout_picture.tcl with FLOW_DEF,
# FLOW_IMAGE and the variables that make exports
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib.tcl
source $flow_dir/[flow::env FLOW_BLOCK]/setup.tcl

foreach lef $design(lefs) {
  read_lef $lef
}
read_def [flow::env FLOW_DEF]

# cells, macros and pins, without the supply mesh
save_image -width [flow::env FLOW_IMAGE_WIDTH 1200] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [flow::env FLOW_IMAGE]
