# sizes in nm, shared by the floorplan, the grid and the bump generator

namespace eval fabric {
  variable strip 15000
  # The west strip holds the stream units, their buffers and the sink switches, whose 256-bit
  # buses run north and south along it: at 15 um its M3 and M5 overflowed by 8,000 at global
  # route (top_route_25g).
  variable west_strip 30000
  variable core_inset 1080
  variable bump_pitch 45000
  variable pitch_clearance 500
  variable channel_nominal 10000
  variable channel_range {7000 10000}

  # tile origins stay on the site grid and the M3 and M5 tracks in x, and on the rows and the
  # M4 tracks in y, so that the tile's own tracks line up with the top's
  variable grid_x 432
  variable grid_y 2160
  variable site_width 54
  variable row_height 270

  # supply bands under the bump columns (M9) and rows (M8): four VDD and VSS pairs that
  # alternate every 2.55 um and span 19.35 um, under the 20 um landing. Straps of 1 um and
  # more need 1 um of spacing on M8 and M9.
  variable landing 20000
  variable band_pairs 4
  variable band_strap 1500
  variable band_step 2550
}

proc fabric::snap_up {value quantum} {
  expr {(($value + $quantum - 1) / $quantum) * $quantum}
}

proc fabric::snap_down {value quantum} {
  expr {($value / $quantum) * $quantum}
}

# Pitch of the tile array along one axis: the pitch on the grid whose channel is nearest the
# nominal width while the pitch stays clear of every multiple of the bump pitch. A tie goes to
# the wider channel.
proc fabric::pitch {tile quantum} {
  variable bump_pitch
  variable pitch_clearance
  variable channel_nominal
  variable channel_range
  lassign $channel_range narrowest widest

  set best {}
  for {set pitch [snap_up [expr {$tile + $narrowest}] $quantum]} \
      {$pitch <= $tile + $widest} {incr pitch $quantum} {
    set remainder [expr {$pitch % $bump_pitch}]
    if {min($remainder, $bump_pitch - $remainder) < $pitch_clearance} continue
    set channel [expr {$pitch - $tile}]
    set key [list [expr {abs($channel - $channel_nominal)}] [expr {-$channel}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best [concat $key $pitch]
    }
  }
  if {$best eq ""} {
    error "no channel between $narrowest and $widest nm keeps a $tile nm tile's pitch clear of the bump pitch"
  }
  return [lindex $best 2]
}

# Die, core and tile origins from the tile's size. Tile t sits in column t / 4 and row t % 4.
proc fabric::geometry {tile_width tile_height} {
  variable strip
  variable west_strip
  variable core_inset
  variable grid_x
  variable grid_y
  variable site_width
  variable row_height

  set pitch_x [pitch $tile_width $grid_x]
  set pitch_y [pitch $tile_height $grid_y]
  set west [snap_up $west_strip $grid_x]
  set south [snap_up $strip $grid_y]
  set width [expr {$west + 2 * $pitch_x}]
  set height [expr {$south + 4 * $pitch_y}]

  set core_x [snap_up $core_inset $site_width]
  set core_y [snap_up $core_inset $row_height]
  set core_right [expr {$core_x + [snap_down [expr {$width - $core_inset - $core_x}] $site_width]}]
  set core_top [expr {$core_y + [snap_down [expr {$height - $core_inset - $core_y}] $row_height]}]

  set origins {}
  for {set tile 0} {$tile < 8} {incr tile} {
    lappend origins [list [expr {$west + ($tile / 4) * $pitch_x}] [expr {$south + ($tile % 4) * $pitch_y}]]
  }

  dict create \
    tile [list $tile_width $tile_height] \
    pitch [list $pitch_x $pitch_y] \
    channel [list [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]] \
    strip [list $west $south] \
    die [list 0 0 $width $height] \
    core [list $core_x $core_y $core_right $core_top] \
    origins $origins
}

# bumps over the die as {i j x y net}, centred at (45 i, 45 j) um from the south-west corner
proc fabric::bumps {width height} {
  variable bump_pitch
  set found {}
  for {set i 0} {$i * $bump_pitch <= $width} {incr i} {
    for {set j 0} {$j * $bump_pitch <= $height} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend found [list $i $j [expr {$i * $bump_pitch}] [expr {$j * $bump_pitch}] $net]
    }
  }
  return $found
}

# straps of the band centred on one bump column or row as {net low high}, low to high
proc fabric::band_straps {centre} {
  variable band_pairs
  variable band_strap
  variable band_step
  set first [expr {$centre - ((2 * $band_pairs - 1) * $band_step + $band_strap) / 2}]
  set straps {}
  for {set strap 0} {$strap < 2 * $band_pairs} {incr strap} {
    set low [expr {$first + $strap * $band_step}]
    lappend straps [list [expr {$strap % 2 == 0 ? "VDD" : "VSS"}] $low [expr {$low + $band_strap}]]
  }
  return $straps
}

# straps of one band that lie between low and high, in whole pairs
# A band clipped by the core edge loses its outer straps, and then the strap left without its
# pair on the clipped side.
proc fabric::band {centre low high} {
  set kept {}
  foreach strap [band_straps $centre] {
    lassign $strap net bottom top
    if {$bottom >= $low && $top <= $high} { lappend kept $strap }
  }
  if {[llength $kept] % 2} {
    if {[lindex $kept 0 1] > [lindex [band_straps $centre] 0 1]} {
      set kept [lrange $kept 1 end]
    } else {
      set kept [lrange $kept 0 end-1]
    }
  }
  return $kept
}

# SIZE of a macro in a LEF file, in nm
proc fabric::lef_size {path macro} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "MACRO\\s+$macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
    error "$path has no SIZE for $macro"
  }
  list [expr {round($width * 1000)}] [expr {round($height * 1000)}]
}

proc fabric::microns {values} {
  lmap value $values { format %.3f [expr {$value / 1000.0}] }
}

# die and core areas for the flow's configuration: tclsh geometry.tcl die|core LEF
if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  lassign $argv what lef
  set plan [fabric::geometry {*}[fabric::lef_size $lef clb_tile]]
  puts [join [fabric::microns [dict get $plan $what]] " "]
}
