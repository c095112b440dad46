source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

# scan flops
# Swapped before placement, so that the placer and the utilisation see their area.
::scan::swap

# slot regions
# Each slot's module, crossbar and frames are held to their own rows of the cluster column.
# The regions are inclusive, so repair and clock buffers may still be placed inside them.
set slots [::tile_plan::slots]
set groups {}
foreach c {0 1} {
  for {set s 0} {$s < $slots} {incr s} {
    set region [odb::dbRegion_create $block slot_${c}_$s]
    $region setRegionType INCLUSIVE
    lassign [::tile_plan::slot_box $c $s] x0 y0 x1 y1
    odb::dbBox_create $region [::tile_plan::dbu $x0] [::tile_plan::dbu $y0] \
      [::tile_plan::dbu $x1] [::tile_plan::dbu $y1]
    dict set groups $c,$s [odb::dbGroup_create $region slot_${c}_$s]
  }
}
set members {}
foreach inst [$block getInsts] {
  set place [::tile_plan::slot_of [$inst getName]]
  if {![llength $place]} continue
  [dict get $groups [join $place ,]] addInst $inst
  dict incr members [join $place ,]
}
if {[dict size $members] != 2 * $slots} { error "only [dict size $members] of [expr {2 * $slots}] slots have instances" }
utl::info FLW 905 "Grouped [tcl::mathop::+ {*}[dict values $members]] instances into [dict size $members] slot regions."

# m6 bands left to the top
# The tile keeps two more tracks clear on each side of a band than the abstract shows, so that
# the top's wires on a band's outer tracks have end-of-line room from the tile's own M6 (322
# M6 end-of-line violations at the band edges in run clb_fabric_2).
set m6 [[ord::get_db_tech] findLayer M6]
lassign [::tile_plan::die] die_x0 die_y0 die_x1 die_y1
lassign [::tile_plan::m6_grid] - m6_pitch
set guard [expr {2 * $m6_pitch}]
foreach band [::tile_plan::m6_bands] {
  lassign $band bottom top
  set bottom [expr {max($die_y0, $bottom - $guard)}]
  set top [expr {min($die_y1, $top + $guard)}]
  odb::dbObstruction_create $block $m6 [::tile_plan::dbu $die_x0] [::tile_plan::dbu $bottom] \
    [::tile_plan::dbu $die_x1] [::tile_plan::dbu $top]
}
utl::info FLW 904 "Reserved [llength [::tile_plan::m6_bands]] M6 bands for the top."
