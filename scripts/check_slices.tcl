# usage: make check-slices, or openroad -exit scripts/check_slices.tcl with
# CHECK_DEF, CHECK_SITES and the variables that make exports
source [file join [file dirname [info script]] check_lib.tcl]

set block [read_layout [flow::env CHECK_DEF]]
set limit 1.0

# instances by plain name
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# scripted sites
set sites_file [flow::env CHECK_SITES]
if {![file exists $sites_file]} {
  check sites 0 "no site list $sites_file"
  finish
}
set handle [open $sites_file]
gets $handle header
set sites {}
while {[gets $handle line] >= 0} {
  if {[llength [split $line \t]] == 3} {
    lappend sites [split $line \t]
  }
}
close $handle
check sites [expr {[llength $sites] > 0 && $header eq "instance\tx_um\ty_um"}] \
  "[llength $sites] scripted sites in $sites_file"

set missing {}
set moved {}
set worst 0.0
foreach site $sites {
  lassign $site name x y
  if {![dict exists $instances $name]} {
    lappend missing $name
    continue
  }
  lassign [[dict get $instances $name] getLocation] left bottom
  set distance [expr {hypot([flow::um $left] - $x, [flow::um $bottom] - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    lappend moved [format "%s %.3f um" $name $distance]
  }
}
check "sliced registers present" [expr {[llength $missing] == 0}] \
  "[llength $missing] of [llength $sites] not in the layout[expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]"
check "sliced registers on site" [expr {[llength $moved] == 0}] \
  [format "%d beyond %.1f um, worst %.3f um%s" [llength $moved] $limit $worst \
     [expr {[llength $moved] ? ": [join [lrange $moved 0 4] {, }]" : ""}]]

finish
