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
# The members are found at the floorplan (floorplan.tcl sets ::tx_region_record), on the
# synthesised netlist, and written to tx_region_members.txt in the results: the timing-driven
# global placer keeps its buffering and then removes and inserts thousands of buffers, and
# the merged nets lost the kept read_data names that bound the search (0 of 256 found at that
# point in top_place_10's first attempt). After global placement, scan_top.tcl sources this
# file again to move them, before the chains are stitched by location.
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

set tx_members_file [file join $::env(RESULTS_DIR) tx_region_members.txt]
if {[info exists ::tx_region_record] && $::tx_region_record} {
  # members: the output, valid, count and read pointer registers of the tx buffer
  set members {}
  foreach inst [$block getInsts] {
    # odb keeps the bit's brackets escaped in the flat names
    if {[regexp {^u_stream_tx\.(tx_data|tx_valid|count|read_pointer|source_ready)(\\?\[|\$)} [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  set registers [dict size $members]
  if {$registers < 256 + 1 + 3 + 3 + 1} { error "tx region: found $registers tx buffer registers, expected at least 264" }

  # and the logic in front of their D pins: for the output registers, their enable
  # multiplexers and the load enable from tx_ready back to registers and ports, up to the kept
  # read_data nets of the RTL, behind which the entry multiplexers stay with the entries; for the
  # control registers and the ready source, the last eight levels. All the logic back to the entries, moved in with
  # synthesis folding the enable into the entry multiplexers, met the placement's bound
  # (-49.2 ps, top_place_9) but brought 1,536 entry nets into the box and left global routing
  # with 295,351 overflow against 10,755 (top route 23).
  set cone 0
  set boundary {}
  foreach {pattern depth} [list {u_stream_tx.tx_data*} $tx_cone_depth {u_stream_tx.[cr][oe]*} 8 {u_stream_tx.tx_valid*} 8 {u_stream_tx.source_ready*} 8] {
    set frontier {}
    dict for {name inst} $members {
      if {![string match $pattern $name] || ![[$inst getMaster] isSequential]} continue
      set d [$inst findITerm D]
      if {$d eq "NULL"} { error "tx region: $name has no D pin" }
      set driver [tx_driver [$d getNet]]
      if {$driver ne "" && [tx_combinational $driver]} { lappend frontier $driver }
    }
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
      set next {}
      foreach inst $frontier {
        if {[dict exists $members [$inst getName]]} continue
        dict set members [$inst getName] $inst
        incr cone
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          if {[regexp {^u_stream_tx\.read_data} [$net getName]]} {
            dict set boundary [$net getName] 1
            continue
          }
          set driver [tx_driver $net]
          if {$driver ne "" && [tx_combinational $driver]} { lappend next $driver }
        }
      }
      set frontier $next
    }
    if {$pattern eq {u_stream_tx.tx_data*} && [llength $frontier]} {
      error "tx region: the logic in front of the output registers is deeper than $depth levels"
    }
  }
  if {[dict size $boundary] != 256} {
    error "tx region: reached [dict size $boundary] of the 256 kept read_data nets in front of the output registers"
  }
  if {$cone < 256} { error "tx region: only $cone cells in front of the output registers' D pins" }
  set channel [open $tx_members_file w]
  dict for {name inst} $members { puts $channel $name }
  close $channel
  utl::info FLW 930 "tx region: $registers registers and $cone cells in front of them recorded in $tx_members_file."
  return
}

# after global placement: the recorded members that are still in the design
if {![file exists $tx_members_file]} { error "tx region: no $tx_members_file; the floorplan records it" }
set channel [open $tx_members_file]
set names [split [string trim [read $channel]] \n]
close $channel
set members {}
set registers 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  dict set members $name $inst
  if {[[$inst getMaster] isSequential]} { incr registers }
}
set cone [expr {[dict size $members] - $registers}]
if {[dict size $members] < 0.9 * [llength $names]} {
  error "tx region: only [dict size $members] of the [llength $names] recorded members are left after global placement"
}

# Buffers that the timing-driven global placer kept between members, or between the
# tx_ready port and the members, stand where the members were: the load enable's tree ran
# from the box out to y = 12 and 352 um and back (-540 ps, top_place_10's second attempt).
# They are removed, and the resize step's design repair buffers the nets again from the
# members' new places.
proc tx_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}
proc tx_source_ok {inst members} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "tx_ready"} { return 1 }
    }
    set driver [tx_driver $net]
    if {$driver eq ""} { return 0 }
    if {[dict exists $members [$driver getName]]} { return 1 }
    if {![tx_is_buffer $driver]} { return 0 }
    set inst $driver
  }
  return 0
}
proc tx_loads_ok {inst members depth} {
  if {$depth > 32} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set any 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set any 1
    if {[dict exists $members [$load getName]]} continue
    if {![tx_is_buffer $load] || ![tx_loads_ok $load $members [expr {$depth + 1}]]} { return 0 }
  }
  return $any
}
# The tx output ports' buffers join the members. Left out, they were pressed out of the box
# with the rest of the strip, most of them below it, and their nets ran back up to the pins:
# 139 of the 1,316 nets that crossed the strip vertically at the box's lower edge, where the
# global route of top run 29 overflowed (127 of its 144 strip overflow at y = 160 to 180 um).
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^tx_(data\[[0-9]+\]|valid)$} [$bterm getName]]} continue
  set driver [tx_driver [$bterm getNet]]
  if {$driver eq "" || [dict exists $members [$driver getName]]} continue
  if {![tx_is_buffer $driver]} continue
  dict set members [$driver getName] $driver
  incr port_buffers
}
utl::info FLW 933 "tx region: $port_buffers output port buffers join the members."

set stale {}
foreach inst [$block getInsts] {
  if {[dict exists $members [$inst getName]] || ![tx_is_buffer $inst] || [$inst isFixed]} continue
  if {[tx_source_ok $inst $members] && [tx_loads_ok $inst $members 0]} { lappend stale [$inst getName] }
}
if {[llength $stale]} {
  remove_buffers {*}$stale
}
set kept 0
foreach name $stale {
  if {[$block findInst $name] ne "NULL"} { incr kept }
}
utl::info FLW 929 "tx region: [llength $stale] buffers between members or from tx_ready to them, [expr {[llength $stale] - $kept}] removed, $kept kept by the resizer."

# the box: against the core's west edge, centred on the tx pins, never shorter than the pins'
# span, and as wide as the members need at the given density. A box across the whole strip
# (top runs 27 to 29) held its members at 11% over 56 um of the strip's height and pressed the
# strip's other 16,968 cells above and below it, and the vertical layers overflowed at its
# edges (top run 29: 228 of 290 global-route overflow in the west strip).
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
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set x0 [$core xMin]
set height [expr {max($pin_high - $pin_low, $area / ($strip_east - $x0) / $tx_density)}]
set centre [expr {($pin_low + $pin_high) / 2}]
set y0 [expr {int(($centre - $height / 2) / $row_height) * $row_height}]
set y1 [expr {int(ceil(($centre + $height / 2) / double($row_height))) * $row_height}]
set width [expr {max(4000.0, $area / double($y1 - $y0) / $tx_density)}]
set x1 [expr {min($strip_east, $x0 + int(ceil($width / $site_width)) * $site_width)}]

# Members come into the box in their placed order. The other cells of the strip beside the
# box's rows make room: they are pressed east, into the strip between the box and the tiles,
# in their order. The rest of the strip stays as placed.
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
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x_scale [expr {double($x - $x0) / ($strip_east - $x0)}]
  if {[dict exists $members [$inst getName]]} {
    set y [expr {$y0 + round(double($y - $member_low) / $span * ($y1 - $y0 - $row_height))}]
    set x [expr {$x0 + round(min(max($x_scale, 0.0), 1.0) * ($x1 - $x0 - [$master getWidth]))}]
    $inst setLocation $x $y
    incr moved_in
    continue
  }
  if {$x + [$master getWidth] / 2 >= $strip_east || $y + $row_height <= $y0 || $y >= $y1} continue
  set x [expr {$x1 + round(min(max($x_scale, 0.0), 1.0) * ($strip_east - $x1 - [$master getWidth]))}]
  $inst setLocation $x $y
  incr moved_out
}

set region [odb::dbRegion_create $block tx_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region tx_output]
dict for {name inst} $members { $group addInst $inst }
utl::info FLW 931 [format "tx region: %d registers and %d cells in front of them (%.1f um2) moved into %.2f x %.2f um at (%.2f, %.2f); %d other cells of the strip pressed east beside it." \
  $registers $cone [expr {$area / 1e6}] [expr {($x1 - $x0) / 1e3}] [expr {($y1 - $y0) / 1e3}] \
  [expr {$x0 / 1e3}] [expr {$y0 / 1e3}] $moved_out]
if {$moved_in != [dict size $members]} { error "tx region: moved $moved_in of [dict size $members] members" }
