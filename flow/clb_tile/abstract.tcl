source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(ABSTRACT_DB)] ? [file rootname $::env(ABSTRACT_DB)] : "3_place"}]
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set directory [file join $::env(WORK_HOME) abstract]
file mkdir $directory
set raw [file join $directory clb_tile.full.lef]
write_abstract_lef -bloat_occupied_layers $raw

lassign [list 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x0 die_y0 die_x1 die_y1
if {[[$block getDieArea] xMin] != 0 || [[$block getDieArea] yMin] != 0} { error "the abstract expects the die at the origin" }

# pin windows
# The writer covers every pin with its layer's obstruction, so a top wire that ends on a pin
# lies at no distance from the obstruction beside it (31 M4 and M5 spacing violations against
# the tiles at their pins in run clb_fabric_2). Each signal pin gets a window on its own
# layer: the pin, and on its three inner sides the layer's largest spacing (wide metal) plus
# one track, so that a wire on the pin's track or on either neighbour keeps its spacing.
proc clearance {layer} {
  expr {[$layer getSpacing 1000000 1000000] + [$layer getPitch]}
}

set windows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set gap [clearance $layer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 == $die_x0} {
        set side W; set window [list 0 [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
      } elseif {$x1 == $die_x1} {
        set side E; set window [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] $die_x1 [expr {$y1 + $gap}]]
      } elseif {$y0 == $die_y0} {
        set side S; set window [list [expr {$x0 - $gap}] 0 [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
      } elseif {$y1 == $die_y1} {
        set side N; set window [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] $die_y1]
      } else {
        error "pin [$bterm getName] does not touch the tile's outline"
      }
      dict lappend windows [$layer getName] [list $side $bterm $window]
    }
  }
}

# keep-out check
# A window may hold, with the layer's spacing, only wiring of the nets that own pins on that
# layer: such wiring runs on its pin's track, where no other net of the top can go. Internal
# nets and the grid must stay out. Only a routed tile can be checked.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc bloat {rect by} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

set margin 0
dict for {layer_name entries} $windows {
  set spacing [[$tech findLayer $layer_name] getSpacing 1000000 1000000]
  foreach entry $entries {
    lassign $entry side - window
    lassign $window x0 y0 x1 y1
    set depth [dict get [dict create W $x1 E [expr {$die_x1 - $x0}] S $y1 N [expr {$die_y1 - $y0}]] $side]
    set margin [expr {max($margin, $depth + $spacing)}]
  }
}
lassign [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]] ix0 iy0 ix1 iy1
proc near_edge {rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x0 < $::ix0 || $y0 < $::iy0 || $x1 > $::ix1 || $y1 > $::iy1}
}

set pin_nets {}
set pin_boxes {}
dict for {layer_name entries} $windows {
  foreach entry $entries {
    set bterm [lindex $entry 1]
    dict set pin_nets $layer_name [$bterm getNet] 1
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        dict lappend pin_boxes [list $layer_name [$bterm getNet]] [list [lindex $entry 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The pin nets' own wiring inside a window is covered too, since a top net that uses the window
# would meet it: on top run 33 the top climbed to M7 through the window of frm_rdata[67], and
# its M5 met that net's stub two tracks beside the pin (shorts in sign-off run clb_fabric_3).
# Along the pin's own track the cover starts one spacing past the pin, so that a top wire ending
# on the pin keeps its spacing.
proc own_part {rect pins spacing} {
  lassign $rect x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin side px0 py0 px1 py1
    switch $side {
      S { if {$x0 < $px1 && $px0 < $x1} { set y0 [expr {max($y0, $py1 + $spacing)}] } }
      N { if {$x0 < $px1 && $px0 < $x1} { set y1 [expr {min($y1, $py0 - $spacing)}] } }
      W { if {$y0 < $py1 && $py0 < $y1} { set x0 [expr {max($x0, $px1 + $spacing)}] } }
      E { if {$y0 < $py1 && $py0 < $y1} { set x1 [expr {min($x1, $px0 - $spacing)}] } }
    }
  }
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  list $x0 $y0 $x1 $y1
}
set window_cover {}
set foreign 0
set checked 0
foreach net [$block getNets] {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![near_edge $rect]} continue
        if {[$shape isVia]} {
          # a via is taken at its full extent on both its metal layers
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend shapes [list [[$via getBottomLayer] getName] $rect] [list [[$via getTopLayer] getName] $rect]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] $rect]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[near_edge $rect]} { lappend shapes [list [[$sbox getTechLayer] getName] $rect] }
    }
  }
  foreach item $shapes {
    lassign $item layer_name rect
    if {![dict exists $windows $layer_name]} continue
    incr checked
    set spacing [[$tech findLayer $layer_name] getSpacing 1000000 1000000]
    if {[dict exists $pin_nets $layer_name $net]} {
      set inside 0
      foreach entry [dict get $windows $layer_name] {
        if {[overlaps [bloat [lindex $entry 2] $spacing] $rect]} { set inside 1; break }
      }
      if {!$inside} continue
      set part [own_part $rect [dict get $pin_boxes [list $layer_name $net]] $spacing]
      if {$part ne ""} { dict lappend window_cover $layer_name $part }
      continue
    }
    foreach entry [dict get $windows $layer_name] {
      lassign $entry side bterm window
      if {[overlaps [bloat $window $spacing] $rect]} {
        puts "window of [$bterm getName] on $layer_name meets [$net getName] at $rect"
        incr foreign
      }
    }
  }
}
if {$foreign} { error "$foreign shapes of other nets lie in the pin windows" }
if {$checked == 0} {
  if {$stage eq "6_final"} { error "the pin windows were checked against no routed shape" }
  utl::warn FLW 908 "The pin windows were not checked: $stage.odb holds no routing."
} else {
  utl::info FLW 907 "Pin windows clear of the tile's internal nets and grid ($checked routed shapes on the pin layers near the edges)."
}

# obstructions by layer
# Rectangles cover the outline less the windows. The tile keeps M6 only outside the bands
# reserved for the top.
proc gaps {low high taken} {
  set result {}
  set at $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$a > $at} { lappend result [list $at [expr {min($a, $high)}]] }
    set at [expr {max($at, $b)}]
  }
  if {$at < $high} { lappend result [list $at $high] }
  return $result
}

proc cover {layer_windows x1 y1} {
  array set depth {W 0 E 0 S 0 N 0}
  array set spans {W {} E {} S {} N {}}
  foreach entry $layer_windows {
    lassign $entry side - window
    lassign $window wx0 wy0 wx1 wy1
    switch $side {
      W { set depth(W) [expr {max($depth(W), $wx1)}]; lappend spans(W) [list $wy0 $wy1] }
      E { set depth(E) [expr {max($depth(E), $x1 - $wx0)}]; lappend spans(E) [list $wy0 $wy1] }
      S { set depth(S) [expr {max($depth(S), $wy1)}]; lappend spans(S) [list $wx0 $wx1] }
      N { set depth(N) [expr {max($depth(N), $y1 - $wy0)}]; lappend spans(N) [list $wx0 $wx1] }
    }
  }
  set left $depth(W)
  set right [expr {$x1 - $depth(E)}]
  set bottom $depth(S)
  set top [expr {$y1 - $depth(N)}]
  set rects [list [list $left $bottom $right $top]]
  foreach span [gaps 0 $y1 $spans(W)] { lassign $span a b; if {$left > 0} { lappend rects [list 0 $a $left $b] } }
  foreach span [gaps 0 $y1 $spans(E)] { lassign $span a b; if {$right < $x1} { lappend rects [list $right $a $x1 $b] } }
  foreach span [gaps $left $right $spans(S)] { lassign $span a b; if {$bottom > 0} { lappend rects [list $a 0 $b $bottom] } }
  foreach span [gaps $left $right $spans(N)] { lassign $span a b; if {$top < $y1} { lappend rects [list $a $top $b $y1] } }
  return $rects
}

set obstructions {}
foreach layer_name [dict keys $windows] {
  set rects [cover [dict get $windows $layer_name] $die_x1 $die_y1]
  if {[dict exists $window_cover $layer_name]} { lappend rects {*}[lsort -unique [dict get $window_cover $layer_name]] }
  dict set obstructions $layer_name $rects
}
set covered [lmap layer_name [lsort [dict keys $window_cover]] { format "%s %d" $layer_name [llength [lsort -unique [dict get $window_cover $layer_name]]] }]
utl::info FLW 909 "Pin nets' own wiring covered inside the windows: [expr {[llength $covered] ? [join $covered {, }] : "none"}]."

set dbu [$block getDbUnitsPerMicron]
set bottom $die_y0
set m6_parts {}
foreach band [::tile_plan::m6_bands] {
  lassign [lmap value $band { expr {round($value * $dbu)} }] band_bottom band_top
  if {$band_bottom > $bottom} { lappend m6_parts [list $die_x0 $bottom $die_x1 $band_bottom] }
  set bottom [expr {max($bottom, $band_top)}]
}
if {$bottom < $die_y1} { lappend m6_parts [list $die_x0 $bottom $die_x1 $die_y1] }
dict set obstructions M6 $m6_parts

# rewrite the writer's obstructions
set input [open $raw]
set lines [split [read $input] \n]
close $input
set result {}
set in_obs 0
set replacing 0
set replaced {}
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^LAYER (\S+) ;} $words -> layer_name]} {
    set replacing [dict exists $obstructions $layer_name]
    lappend result $line
    if {$replacing} {
      foreach rect [dict get $obstructions $layer_name] {
        lappend result "     RECT  [join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }] { }] ;"
      }
      lappend replaced $layer_name
    }
    continue
  }
  if {$in_obs && [string match "END*" $words]} { set in_obs 0; set replacing 0 }
  if {$replacing && [string match "RECT*" $words]} continue
  lappend result $line
}
if {[lsort $replaced] ne [lsort [dict keys $obstructions]]} {
  error "the abstract has obstructions on [lsort $replaced], expected [lsort [dict keys $obstructions]]"
}

set output [open [file join $directory clb_tile.lef] w]
puts -nonewline $output [join $result \n]
close $output
file delete $raw
set counts [lmap layer_name [lsort [dict keys $windows]] { format "%s %d" $layer_name [llength [dict get $windows $layer_name]] }]
utl::info FLW 906 "Wrote [file join $directory clb_tile.lef] with [llength [::tile_plan::m6_bands]] open M6 bands and pin windows on [join $counts {, }]."
