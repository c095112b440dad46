# repair and clock buffers in the tx region
# Buffers that repair and the tree add join no group, and the legaliser keeps ungrouped cells
# out of every region, so a buffer that lands in the tx region (tx_region.tcl) would be pushed
# out of the west strip's rows around the tx pins. Each ungrouped cell whose centre lies in
# the region joins its group before each detailed placement. The flow calls
# detailed_placement inside its own stage scripts, so the command is wrapped once per session.
proc ::fabric_adopt {} {
  set block [ord::get_db_block]
  set region [$block findRegion tx_output]
  if {$region eq "NULL"} { error "no tx_output region in the design" }
  set group [lindex [$region getGroups] 0]
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 932 "Added $adopted ungrouped cells to the tx region that holds them."
}
if {[info commands ::fabric_detailed_placement] eq ""} {
  rename ::detailed_placement ::fabric_detailed_placement
  proc ::detailed_placement {args} {
    ::fabric_adopt
    uplevel 1 [list ::fabric_detailed_placement {*}$args]
  }
}
