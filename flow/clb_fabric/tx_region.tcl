# tx output registers beside the tx pins
# tx_ready arrives at 530 ps of the 1,176 ps period and reaches the load enable of all 256
# tx output registers in the same cycle (the architecture's stream ports). Left to itself the
# placer spread those registers over the whole west strip, from 17 to 382 um, following their
# entries, and the enable's buffer tree ran from the tx pins down to the stream control in the
# south strip and up again: -84.3 ps at placement with ideal clocks (top_place_8). The output
# registers, their data multiplexers and the buffer's control registers are therefore held in a
# box of the west strip over the tx pins; the entries stay free, since their paths into the
# output registers have the whole cycle.
#
# Sourced by scan_top.tcl after global placement, before the chains are stitched by location.
# The global placer cannot take the box as a region: it counts every fixed cell of the core,
# the tiles included, against a region's area, and diverged at once (GPL-0304 with a
# utilisation of -0.4%). So the members are moved into the box after global placement, in
# their placed order, the rest of the strip makes room for it (below), and the box becomes an
# inclusive region for the legaliser, which then keeps the members in and the rest out;
# adopt.tcl puts repair buffers that land in it into its group before each detailed
# placement.

set block [ord::get_db_block]
set tx_density 0.5
# levels of logic in front of the output registers, at most
set tx_cone_depth 16

# members: the output, valid, count and read pointer registers of the tx buffer
set members {}
foreach inst [$block getInsts] {
  # odb keeps the bit's brackets escaped in the flat names
  if {[regexp {^u_stream_tx\.(tx_data|tx_valid|count|read_pointer)(\\?\[|\$)} [$inst getName]]} {
    dict set members [$inst getName] $inst
  }
}
set registers [dict size $members]
if {$registers < 256 + 1 + 3 + 3} { error "tx region: found $registers tx buffer registers, expected at least 263" }

# and all the logic in front of the output registers' D pins, back to registers and ports:
# the multiplexers, the read pointer's selects and the load enable from tx_ready, which drives
# all of them. With only the last three levels in front of each D pin, the selects' first
# level stayed with the entries along the whole strip, and the enable's buffer tree still
# reached from 47 to 361 um (-200.7 ps at placement, scratch run top23a).
proc tx_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc tx_combinational {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
  return [expr {![string match ICG* [$master getName]]}]
}
set frontier {}
dict for {name inst} $members {
  if {![string match {u_stream_tx.tx_data*} $name]} continue
  set d [$inst findITerm D]
  if {$d eq "NULL"} { error "tx region: $name has no D pin" }
  set driver [tx_driver [$d getNet]]
  if {$driver ne "" && [tx_combinational $driver]} { lappend frontier $driver }
}
set cone 0
for {set level 0} {$level < $tx_cone_depth && [llength $frontier]} {incr level} {
  set next {}
  foreach inst $frontier {
    if {[dict exists $members [$inst getName]]} continue
    dict set members [$inst getName] $inst
    incr cone
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set driver [tx_driver [$iterm getNet]]
      if {$driver ne "" && [tx_combinational $driver]} { lappend next $driver }
    }
  }
  set frontier $next
}
if {[llength $frontier]} { error "tx region: the logic in front of the output registers is deeper than $tx_cone_depth levels" }
if {$cone < 256} { error "tx region: only $cone cells in front of the output registers' D pins" }

# the box: the west strip between the core's edge and the tiles' halo, centred on the tx pins,
# as tall as the members need at the given density, and never shorter than the pins' span
set area 0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set pin_low 1e12
set pin_high -1e12
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(data\[[0-9]+\]|valid|ready)$} [$bterm getName]]} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "tx region: [$bterm getName] is not placed yet" }
  set box [$bterm getBBox]
  set pin_low [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
}
if {$pin_low > $pin_high} { error "tx region: no tx pins" }
set core [$block getCoreArea]
# the west strip ends at the placement blockage that floorplan.tcl puts round each tile
set strip_east 1e12
foreach blockage [$block getBlockages] {
  set strip_east [expr {min($strip_east, [[$blockage getBBox] xMin])}]
}
if {$strip_east == 1e12} { error "tx region: no placement blockages round the tiles" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x0 [$core xMin]
set x1 $strip_east
set height [expr {max($pin_high - $pin_low, $area / ($x1 - $x0) / $tx_density)}]
set centre [expr {($pin_low + $pin_high) / 2}]
set y0 [expr {int(($centre - $height / 2) / $row_height) * $row_height}]
set y1 [expr {int(ceil(($centre + $height / 2) / double($row_height))) * $row_height}]

# Members come into the box in their placed order. The other cells of the strip beside the
# tiles make room: those below the box's centre are pressed into the part of the strip below
# it and those above into the part above, in their order, so that the strip grows denser by
# the box's share rather than at the box's ends.
set tile_low 1e12
set tile_high -1e12
foreach blockage [$block getBlockages] {
  set tile_low [expr {min($tile_low, [[$blockage getBBox] yMin])}]
  set tile_high [expr {max($tile_high, [[$blockage getBBox] yMax])}]
}
set moved_out 0
set moved_in 0
set member_low 1e12
set member_high -1e12
dict for {name inst} $members {
  lassign [$inst getLocation] x y
  set member_low [expr {min($member_low, $y)}]
  set member_high [expr {max($member_high, $y)}]
}
set span [expr {max(1, $member_high - $member_low)}]
set box_centre [expr {($y0 + $y1) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[dict exists $members [$inst getName]]} {
    set y [expr {$y0 + round(double($y - $member_low) / $span * ($y1 - $y0 - $row_height))}]
    set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    $inst setLocation $x $y
    incr moved_in
    continue
  }
  if {$x + [$master getWidth] / 2 >= $x1 || $y < $tile_low || $y >= $tile_high} continue
  if {$y < $box_centre} {
    set y [expr {$tile_low + round(double($y - $tile_low) * ($y0 - $row_height - $tile_low) / ($box_centre - $tile_low))}]
  } else {
    set y [expr {$y1 + round(double($y - $box_centre) * ($tile_high - $row_height - $y1) / ($tile_high - $box_centre))}]
  }
  $inst setLocation $x $y
  incr moved_out
}

set region [odb::dbRegion_create $block tx_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region tx_output]
dict for {name inst} $members { $group addInst $inst }
utl::info FLW 931 [format "tx region: %d registers and %d cells in front of them (%.1f um2) moved into %.2f x %.2f um at (%.2f, %.2f); %d other cells of the strip pressed above and below it." \
  $registers $cone [expr {$area / 1e6}] [expr {($x1 - $x0) / 1e3}] [expr {($y1 - $y0) / 1e3}] \
  [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] $moved_out]
if {$moved_in != [dict size $members]} { error "tx region: moved $moved_in of [dict size $members] members" }
