set block [ord::get_db_block]

# group contents
set spare_kinds {
  inverter INVx1_ASAP7_75t_L 2
  buffer BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2 NOR2x1_ASAP7_75t_L 4
  andor AO21x1_ASAP7_75t_L 2
  orand OA21x2_ASAP7_75t_L 2
  flop SDFHx1_ASAP7_75t_R 2
  delay HB3xp67_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R

# places kept clear
# Centres stay 1 um beyond each macro's keep-out, 3 um beside and 2 um
# above or below each sliced register, and out of every bank channel.
set spare_clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [flow::dbu 1.0]
    lappend spare_clear [list [expr {[$box xMin] - [$halo xMin] - $margin}] [expr {[$box yMin] - [$halo yMin] - $margin}] \
      [expr {[$box xMax] + [$halo xMax] + $margin}] [expr {[$box yMax] + [$halo yMax] + $margin}]]
  }
}

set sliced {}
foreach expression {
  {^u_corner_turn\.rd_stage\[([0-9]+)\](?:\$|$)}
  {^u_broadcast\.bc_word\[([0-9]+)\](?:\$|$)}
  {^g_lane\[([0-9]+)\]\.u_lane\.acc_([iq])\[([0-9]+)\](?:\$|$)}
} {
  lappend sliced {*}[dict values [flow::find_indexed $expression]]
}
if {[llength $sliced] == 0} {
  flow::fail "no sliced registers found"
}
set side [flow::dbu 3.0]
set end [flow::dbu 2.0]
foreach inst $sliced {
  set box [$inst getBBox]
  lappend spare_clear [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $end}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $end}]]
}

foreach {key master name} $design(banks) {
  set banks($key) [flow::find_macro $master $name]
}
set channels {}
foreach {label west east} $design(bank_channels) {
  set west_box [$banks($west) getBBox]
  set east_box [$banks($east) getBBox]
  set channel [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  lappend channels $channel
  lappend spare_clear $channel
}

# grid groups
# Centres start on a 27 um grid about the middle of the core, of the columns
# and rows that design(spare_grid) gives (8 and 6 in the base). A centre that
# would move more than 13.5 um lies deep in a macro and is dropped.
set lines [spares::row_lines]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pitch [flow::dbu 27.0]
set centers {}
set dropped 0
lassign $design(spare_grid) grid_columns grid_rows
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {round($core_x + ($column - ($grid_columns - 1) / 2.0) * $pitch)}]
    set y [expr {round($core_y + ($row - ($grid_rows - 1) / 2.0) * $pitch)}]
    set point [spares::nearest $lines $x $y $spare_clear [flow::dbu 13.5]]
    if {$point eq {}} {
      incr dropped
      continue
    }
    lappend centers [list grid {*}$point]
  }
}

# channel groups
# Cells on the far side of a channel lie up to 30.6 um from the rows outside
# it in the base, and up to 48 um in the wide-bank derivative, so each channel
# holds three groups of its own, at one sixth, one half and five sixths of its
# height, 3.5 um east of the east column of read staging.
set stage_flops [dict values [flow::find_indexed {^u_corner_turn\.rd_stage\[([0-9]+)\](?:\$|$)}]]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set east_column {}
  foreach inst $stage_flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $x1 && $x < $x2 && ($east_column eq {} || $x > $east_column)} {
      set east_column $x
    }
  }
  if {$east_column eq {}} {
    flow::fail "no read staging flops in the channel at [flow::um $x1] um"
  }
  set x [expr {$east_column + [flow::dbu 3.5]}]
  foreach share {0.1667 0.5 0.8333} {
    lappend centers [list channel $x [expr {round($y1 + $share * ($y2 - $y1))}] 0.0]
  }
}

# flops on ring_clk
set ring_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [spares::clock_port [$inst findITerm CLK]] eq "ring_clk"} {
    set box [$inst getBBox]
    lappend ring_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $ring_flops] == 0} {
  flow::fail "no scan flops on ring_clk"
}

# insertion
# A group within 30 um of a flop on ring_clk holds a third flop, on ring_clk.
set clock_net [[$block findBTerm clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set enable [$block findNet $design(scan_enable)]
set ring_reach [flow::dbu 30.0]
set plan [open [file join [flow::stage_dir place] spares.tsv] w]
puts $plan "group\tkind\tx_um\ty_um\tmoved_um\tring_flop"
set inserted {}
set index 0
foreach center $centers {
  lassign $center kind x y moved
  set group [format spare_%02d $index]
  set cells {}
  foreach {name master count} $spare_kinds {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list ${group}_${name}_$k $master [expr {$name eq "flop" ? $clock_net : ""}]]
    }
  }
  set ring 0
  foreach flop $ring_flops {
    if {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y) <= $ring_reach} {
      set ring 1
      lappend cells [list ${group}_flop_2 SDFHx1_ASAP7_75t_R $ring_net]
      break
    }
  }
  lappend inserted {*}[spares::insert_group $lines $x $y $group $cells $spare_tie $enable]
  puts $plan [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $group $kind [flow::um $x] [flow::um $y] [flow::um $moved] \
    [expr {$ring ? "yes" : "no"}]]
  incr index
}
close $plan
global_connect

# The gates, ties and tie nets are kept from every repair from here on. The
# flops stay free until the clock tree is built, because the tree builder
# stops on a dont_touch sink.
foreach inst $inserted {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}
puts "spare plan: $index groups, $dropped grid centres dropped, [llength $inserted] cells"
