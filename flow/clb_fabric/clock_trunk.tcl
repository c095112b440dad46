# fab_clk trunk, built before the tree builder runs
#
# The tiles stand in two columns of four rows, and each tile's clock pin is on its south edge,
# in the channel (or the south strip) below it. The trunk is an H-tree in the channels: from
# the port up the middle channel to the centre of the four channel levels, then north and
# south to two nodes, then to the four channel levels, then west and east along each channel
# to a node under each tile's clock pin. Every node is driven by one cell of the same kind,
# and the branches of each level are mirrored, so the eight end nodes arrive together.
#
# Each end node feeds three drivers beside it: the tile's clock pin, the registers of the
# tile's region and the clock gates of that region. A region is the tile with the half
# channels and strips around it. The tree builder then builds only the leaf nets under those
# drivers and below the clock gates (CTS_ARGS -clk_nets). clock_balance.tcl adds delay to each
# driver after the tree so that the groups arrive together.

source [file join [file dirname [info script]] repair.tcl]

namespace eval ::clock_trunk {
  variable master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  variable middle_x
  variable levels
}
if {$::clock_trunk::master eq "NULL"} { error "clock trunk: no BUFx12f_ASAP7_75t_L" }

proc ::clock_trunk::um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc ::clock_trunk::buffer {name x y} {
  variable master
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::clock_trunk::net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

proc ::clock_trunk::load {inst net} {
  [$inst findITerm A] connect $net
}

# the region of a point: the tile with the half channels and strips around it
proc ::clock_trunk::region {x y} {
  variable middle_x
  variable levels
  set column [expr {$x < $middle_x ? 0 : 1}]
  set row 0
  for {set level 1} {$level < 4} {incr level} {
    if {$y >= [lindex $levels $level]} { set row $level }
  }
  expr {4 * $column + $row}
}

set block [ord::get_db_block]

# tile rows and columns
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> index]} { error "clock trunk: unexpected block [$inst getName]" }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} { error "clock trunk: found [dict size $tiles] tiles, expected 8" }
set column_edges {}
set row_edges {}
dict for {index inst} $tiles {
  set box [$inst getBBox]
  dict set column_edges [$box xMin] [$box xMax]
  dict set row_edges [$box yMin] [$box yMax]
}
if {[dict size $column_edges] != 2 || [dict size $row_edges] != 4} { error "clock trunk: tiles are not in two columns of four rows" }
set column_lows [lsort -integer [dict keys $column_edges]]
set row_lows [lsort -integer [dict keys $row_edges]]

# the middle channel, and a channel level under each tile row
set ::clock_trunk::middle_x [expr {([dict get $column_edges [lindex $column_lows 0]] + [lindex $column_lows 1]) / 2}]
set middle_x $::clock_trunk::middle_x
set row_pitch [expr {[lindex $row_lows 1] - [lindex $row_lows 0]}]
set channel_gap [expr {[lindex $row_lows 1] - [dict get $row_edges [lindex $row_lows 0]]}]
set levels {}
for {set row 0} {$row < 4} {incr row} {
  if {[lindex $row_lows $row] - [lindex $row_lows 0] != $row * $row_pitch} { error "clock trunk: tile rows are not evenly spaced" }
  lappend levels [expr {[lindex $row_lows $row] - $channel_gap / 2}]
}
set ::clock_trunk::levels $levels
set south_y [expr {([lindex $levels 0] + [lindex $levels 1]) / 2}]
set north_y [expr {([lindex $levels 2] + [lindex $levels 3]) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]

# the port's sinks, which the trunk's drivers take over
set root [[$block findBTerm fab_clk] getNet]
set sinks [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
foreach iterm $sinks { $iterm disconnect }

# from the port up the middle channel to the centre
set port_box [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_buffer [::clock_trunk::buffer clock_trunk_port $port_x [[$block getCoreArea] yMin]]
::clock_trunk::load $port_buffer $root
set rise [::clock_trunk::buffer clock_trunk_rise $middle_x [expr {$centre_y / 2}]]
::clock_trunk::load $rise [::clock_trunk::net clock_trunk_port $port_buffer]
set centre [::clock_trunk::buffer clock_trunk_centre $middle_x $centre_y]
::clock_trunk::load $centre [::clock_trunk::net clock_trunk_rise $rise]

# centre to the south and north nodes, each to two channel levels
set centre_net [::clock_trunk::net clock_trunk_centre $centre]
set level_buffers {}
foreach {half node_y rows} [list south $south_y {0 1} north $north_y {2 3}] {
  set node [::clock_trunk::buffer clock_trunk_$half $middle_x $node_y]
  ::clock_trunk::load $node $centre_net
  set node_net [::clock_trunk::net clock_trunk_$half $node]
  foreach row $rows {
    set level [::clock_trunk::buffer clock_trunk_level_$row $middle_x [lindex $levels $row]]
    ::clock_trunk::load $level $node_net
    dict set level_buffers $row $level
  }
}

# west and east along each channel to the end nodes, under the tiles' clock pins
set ends {}
dict for {row level} $level_buffers {
  set level_net [::clock_trunk::net clock_trunk_level_$row $level]
  foreach column {0 1} {
    set index [expr {4 * $column + $row}]
    set box [[[dict get $tiles $index] findITerm fab_clk] getBBox]
    set end [::clock_trunk::buffer clock_trunk_end_$index [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $levels $row]]
    ::clock_trunk::load $end $level_net
    dict set ends $index $end
  }
}

# end node nets
dict for {index end} $ends { ::clock_trunk::net clock_trunk_end_$index $end }

# leaf clusters and branches
# Sinks are split in halves across the longer side of their box until a cluster holds at
# most leaf_size of them within leaf_span um. Each cluster gets a leaf buffer at its centre,
# and the leaves are grouped the same way under branch buffers, which hang on the end node.
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set leaf_size 16
set leaf_span 40.0
set branch_size 6
set branch_span 70.0

proc ::clock_trunk::bisect {items size span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $items] <= $size && $width + $height <= $limit} { return [list $items] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -index 2 $items]]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] [bisect [lrange $sorted $half end] $size $span]
}

proc ::clock_trunk::centre {items} {
  set count [llength $items]
  list [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($count))}]
}

proc ::clock_trunk::sink {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
}

# a driver net to a set of clusters, each with a buffer of the given master at its centre
proc ::clock_trunk::fan {prefix master clusters} {
  set loads {}
  foreach cluster $clusters {
    set index [incr ::clock_trunk::count($prefix)]
    lassign [centre $cluster] x y
    set inst [odb::dbInst_create [ord::get_db_block] $master ${prefix}_$index]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach item $cluster { [lindex $item 3] connect $net }
    lappend loads [list $x $y ${prefix}_$index/A [$inst findITerm A]]
  }
  return $loads
}
# a load joined to a driver's net, through repeaters every repeat_span um if it is far away
set ::clock_trunk::repeat_span 45.0
proc ::clock_trunk::attach {load driver_net driver_xy prefix} {
  variable master
  lassign $load x y - iterm
  lassign $driver_xy dx dy
  set step [expr {$::clock_trunk::repeat_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set stages [expr {int((abs($x - $dx) + abs($y - $dy)) / $step)}]
  set net $driver_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set name ${prefix}_[incr ::clock_trunk::count($prefix)]
    set repeater [buffer $name [expr {round($dx + ($x - $dx) * $fraction)}] [expr {round($dy + ($y - $dy) * $fraction)}]]
    load $repeater $net
    set net [::clock_trunk::net $name $repeater]
  }
  $iterm connect $net
}

array set ::clock_trunk::count {clock_leaf 0 clock_branch 0 clock_gate_leaf 0 clock_gate_branch 0 clock_gated_leaf 0 clock_gated_branch 0 clock_repeater 0}

# the tile's clock pin on a driver of its own, and the region's sinks on leaves and branches
set counts {tile 0 registers 0 gates 0}
set region_sinks {}
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    regexp {^u_tile_([0-7])$} [$inst getName] -> index
    # The tile's driver hangs on the level net beside its end node, one stage ahead of the
    # region's leaves, since the tile's registers come its view's insertion delay after its pin.
    set end [dict get $ends $index]
    lassign [$end getLocation] x y
    set driver [::clock_trunk::buffer clock_tile_$index [expr {$x + [$::clock_trunk::master getWidth] / 2}] $y]
    ::clock_trunk::load $driver [[$end findITerm A] getNet]
    $iterm connect [::clock_trunk::net clock_tile_$index $driver]
    dict incr counts tile
    continue
  }
  lassign [::clock_trunk::sink $iterm] x y
  set index [::clock_trunk::region $x $y]
  if {[string match ICG* [$master getName]]} {
    dict incr counts gates
    lappend gates $inst
  } else {
    dict incr counts registers
    dict lappend region_sinks $index,register [::clock_trunk::sink $iterm]
  }
}
if {[dict get $counts tile] != 8} { error "clock trunk: [dict get $counts tile] tile clock pins, expected 8" }


# Below each clock gate the gated registers are put on leaves, and the leaves in groups as
# for the regions. Each group gets a copy of the gate of its own beside it, so the gated
# registers arrive one gate delay after the free ones: with one gate driving its whole
# spread, they came 300 to 450 ps after them (first trunk trials on top_place_10).
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} { error "clock trunk: [$gate getName] drives no net" }
  set items [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { ::clock_trunk::sink $iterm } else continue }]
  foreach item $items { [lindex $item 3] disconnect }
  set leaves [::clock_trunk::fan clock_gated_leaf $leaf_master [::clock_trunk::bisect $items $leaf_size $leaf_span]]
  set groups [::clock_trunk::bisect $leaves $branch_size $branch_span]
  $gate swapMaster $gate_master
  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set inst $gate
      set net $gated
    } else {
      set inst [odb::dbInst_create $block $gate_master [$gate getName]_copy_$copy]
      foreach pin {ENA SE} { [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block [$gated getName]_copy_$copy]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      incr clones
    }
    lassign [::clock_trunk::centre $group] x y
    $inst setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    foreach leaf $group { [lindex $leaf 3] connect $net }
    set iterm [$inst findITerm CLK]
    dict lappend region_sinks [::clock_trunk::region $x $y],gate [list $x $y [$inst getName]/CLK $iterm]
    incr copy
  }
}

# Clock gates get leaves and branches of their own, apart from the registers, since the
# balance delays the registers' branches and the gates must not wait with them.
dict for {key items} $region_sinks {
  lassign [::split $key ,] index kind
  set prefix [dict get {register clock gate clock_gate} $kind]
  set leaves [::clock_trunk::fan ${prefix}_leaf $leaf_master [::clock_trunk::bisect $items $leaf_size $leaf_span]]
  set branches [::clock_trunk::fan ${prefix}_branch $::clock_trunk::master [::clock_trunk::bisect $leaves $branch_size $branch_span]]
  set end [dict get $ends $index]
  set end_net [[$end findITerm Y] getNet]
  set end_xy [::clock_trunk::sink [$end findITerm Y]]
  foreach branch $branches { ::clock_trunk::attach $branch $end_net $end_xy clock_repeater }
}

# the trunk keeps its cells and wires through timing repair
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[regexp {^clock_trunk_(port|rise|centre|south|north)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# the tree builder only for pclk, since it would buffer the trunk again
set pclk [[$block findBTerm pclk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [$pclk getName]]
utl::info FLW 940 [format "clock trunk: end nodes at %s um; %d registers on %d leaves under %d branches; %d clock gates and %d copies; %d gated leaves; %d repeaters" \
  [join [lmap level $levels { format %.2f [::clock_trunk::um $level] }] /] [dict get $counts registers] \
  $::clock_trunk::count(clock_leaf) $::clock_trunk::count(clock_branch) [dict get $counts gates] $clones \
  $::clock_trunk::count(clock_gated_leaf) $::clock_trunk::count(clock_repeater)]
