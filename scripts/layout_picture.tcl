# usage: make pictures, or openroad -exit scripts/layout_picture.tcl with FLOW_DEF,
# FLOW_IMAGE and the variables that make exports
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib.tcl
source $flow_dir/[flow::env FLOW_BLOCK]/setup.tcl

foreach lef $design(lefs) {
  read_lef $lef
}
read_def [flow::env FLOW_DEF]

# Draw the cell outlines (detailed view) on a layout without signal wires,
# because standard cells can't be told from the background without them.
# A routed layout keeps the plain view, in which the wires stay readable.
set routed false
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed true
    break
  }
}

# cells, macros and pins, without the supply mesh
save_image -width [flow::env FLOW_IMAGE_WIDTH 1200] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Misc/Detailed view" [expr {!$routed}]] \
  [flow::env FLOW_IMAGE]
